// Per-channel enable, prefix and roll-off registers with their value checks.
module config_registers (
    input  wire        clk_ctl,
    input  wire        ctl_reset,
    input  wire        write,
    input  wire [1:0]  channel,
    input  wire [15:0] address,
    input  wire [63:0] value,
    output reg         value_ok,
    output wire [3:0]  cfg_enable,
    output wire [39:0] cfg_cp_len,
    output wire [31:0] cfg_rolloff
);

    reg [3:0]  enable;
    reg [39:0] cp_len;              // 10 bits a channel
    reg [31:0] rolloff;             // 8 bits a channel

    // VALUE CHECK
    reg [9:0] channel_cp_len;
    reg [7:0] channel_rolloff;

    always @(*) begin
        case (channel)
            2'd0:    channel_cp_len = cp_len[9:0];
            2'd1:    channel_cp_len = cp_len[19:10];
            2'd2:    channel_cp_len = cp_len[29:20];
            default: channel_cp_len = cp_len[39:30];
        endcase
    end

    always @(*) begin
        case (channel)
            2'd0:    channel_rolloff = rolloff[7:0];
            2'd1:    channel_rolloff = rolloff[15:8];
            2'd2:    channel_rolloff = rolloff[23:16];
            default: channel_rolloff = rolloff[31:24];
        endcase
    end

    always @(*) begin
        case (address)
            16'd0:   value_ok = (value[63:1] == 63'd0);
            16'd1:   value_ok = (value[63:10] == 54'd0) &
                                (value[9:0] >= 10'd96) & (value[9:0] <= 10'd640) &
                                (value[9:0] > {2'b00, channel_rolloff});
            16'd2:   value_ok = (value[63:8] == 56'd0) & (value[4:0] == 5'd0) &
                                (value[7:0] <= 8'd224) &
                                ({2'b00, value[7:0]} < channel_cp_len);
            default: value_ok = 1'b0;
        endcase
    end

    // REGISTERS
    wire accept = write & value_ok;

    always @(posedge clk_ctl) begin
        if (ctl_reset) begin
            enable  <= 4'd0;
            cp_len  <= {4{10'd96}};
            rolloff <= 32'd0;
        end else if (accept) begin
            case ({address[1:0], channel})
                4'b01_00: cp_len[9:0]     <= value[9:0];
                4'b01_01: cp_len[19:10]   <= value[9:0];
                4'b01_10: cp_len[29:20]   <= value[9:0];
                4'b01_11: cp_len[39:30]   <= value[9:0];
                4'b10_00: rolloff[7:0]    <= value[7:0];
                4'b10_01: rolloff[15:8]   <= value[7:0];
                4'b10_10: rolloff[23:16]  <= value[7:0];
                4'b10_11: rolloff[31:24]  <= value[7:0];
                default:  enable[channel] <= value[0];
            endcase
        end
    end

    assign cfg_enable  = enable;
    assign cfg_cp_len  = cp_len;
    assign cfg_rolloff = rolloff;

endmodule

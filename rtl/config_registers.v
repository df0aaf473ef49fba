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
    wire [9:0] channel_cp_len  = cp_len[10*channel +: 10];
    wire [7:0] channel_rolloff = rolloff[8*channel +: 8];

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
            case (address[1:0])
                2'd0:    enable[channel]          <= value[0];
                2'd1:    cp_len[10*channel +: 10] <= value[9:0];
                default: rolloff[8*channel +: 8]  <= value[7:0];
            endcase
        end
    end

    assign cfg_enable  = enable;
    assign cfg_cp_len  = cp_len;
    assign cfg_rolloff = rolloff;

endmodule

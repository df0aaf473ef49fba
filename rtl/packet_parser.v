// Request header checks and data word count, one packet at a time.
module packet_parser (
    input  wire        clk_ctl,
    input  wire        ctl_reset,

    // REQUEST WORDS
    input  wire        head_valid,
    input  wire [63:0] head_data,
    input  wire        head_last,
    output wire        pop,

    // DATA WORDS
    output wire        data_valid,
    output wire [2:0]  data_index,
    output wire [63:0] data_word,

    // CHECKED REQUEST
    output wire        request_valid,
    output reg  [3:0]  opcode,
    output reg  [1:0]  channel,
    output reg  [15:0] address,
    output wire [2:0]  table_words,
    output reg  [7:0]  tag,
    output reg  [2:0]  frame_status,
    input  wire        request_done
);

    localparam [1:0] STATE_HEADER  = 2'd0;
    localparam [1:0] STATE_DATA    = 2'd1;
    localparam [1:0] STATE_CLOSE   = 2'd2;
    localparam [1:0] STATE_EXECUTE = 2'd3;

    localparam [2:0] STATUS_OK         = 3'd0;
    localparam [2:0] STATUS_BAD_HEADER = 3'd1;
    localparam [2:0] STATUS_BAD_LENGTH = 3'd2;
    localparam [2:0] STATUS_BAD_OPCODE = 3'd3;

    reg [1:0]  state;
    reg [15:0] length;
    reg        header_bad;
    reg [16:0] words;               // data words so far, stops at 2^16

    assign pop = head_valid & ((state == STATE_HEADER) | (state == STATE_DATA));

    // DATA WORDS TO THE EXECUTOR
    assign data_valid = pop & (state == STATE_DATA) & (words[16:3] == 14'd0);
    assign data_index = words[2:0];
    assign data_word  = head_data;

    // HEADER CHECK
    wire head_parity   = ^head_data;
    wire head_reserved = (head_data[57:56] != 2'b00) | (head_data[15:1] != 15'd0);

    always @(posedge clk_ctl) begin
        if (ctl_reset) begin
            opcode     <= 4'd0;
            channel    <= 2'd0;
            address    <= 16'd0;
            length     <= 16'd0;
            tag        <= 8'd0;
            header_bad <= 1'b0;
        end else if (state == STATE_HEADER && head_valid) begin
            opcode     <= head_data[63:60];
            channel    <= head_data[59:58];
            address    <= head_data[55:40];
            length     <= head_data[39:24];
            tag        <= head_data[23:16];
            header_bad <= head_parity | head_reserved;
        end
    end

    // LENGTH CHECK
    reg length_allowed;
    reg opcode_known;

    always @(*) begin
        opcode_known = 1'b1;
        case (opcode)
            4'd1, 4'd3, 4'd5: length_allowed = (length == 16'd1);
            4'd2:             length_allowed = (length[15:4] == 12'd0) & ~length[0] &
                                               (length[3:0] != 4'd0) & (length[3:0] <= 4'd8);
            4'd4, 4'd6, 4'd7: length_allowed = (length == 16'd0);
            default: begin
                length_allowed = 1'b1;
                opcode_known   = 1'b0;
            end
        endcase
    end

    wire length_match = (words == {1'b0, length});

    // SEQUENCE
    always @(posedge clk_ctl) begin
        if (ctl_reset) begin
            state        <= STATE_HEADER;
            words        <= 17'd0;
            frame_status <= STATUS_OK;
        end else begin
            case (state)
                STATE_HEADER: begin
                    words <= 17'd0;
                    if (head_valid)
                        state <= head_last ? STATE_CLOSE : STATE_DATA;
                end
                STATE_DATA: begin
                    if (head_valid) begin
                        if (~words[16])
                            words <= words + 17'd1;
                        if (head_last)
                            state <= STATE_CLOSE;
                    end
                end
                STATE_CLOSE: begin
                    if (header_bad)
                        frame_status <= STATUS_BAD_HEADER;
                    else if (~length_allowed | ~length_match)
                        frame_status <= STATUS_BAD_LENGTH;
                    else if (~opcode_known)
                        frame_status <= STATUS_BAD_OPCODE;
                    else
                        frame_status <= STATUS_OK;
                    state <= STATE_EXECUTE;
                end
                default: begin
                    if (request_done)
                        state <= STATE_HEADER;
                end
            endcase
        end
    end

    assign request_valid = (state == STATE_EXECUTE);
    assign table_words   = length[3:1];

endmodule

// Carries out one checked request at a time and queues its response words.
module request_executor (
    input  wire          clk_ctl,
    input  wire          ctl_reset,
    input  wire          dsp_reset,
    input  wire          est_reset,

    // CHECKED REQUEST
    input  wire          request_valid,
    input  wire [3:0]    opcode,
    input  wire [1:0]    channel,
    input  wire [15:0]   address,
    input  wire [2:0]    table_words,
    input  wire [7:0]    tag,
    input  wire [2:0]    frame_status,
    output wire          request_done,
    input  wire          data_valid,
    input  wire [2:0]    data_index,
    input  wire [63:0]   data_word,

    // CONFIGURATION
    output wire [3:0]    cfg_enable,
    output wire [39:0]   cfg_cp_len,
    output wire [31:0]   cfg_rolloff,

    // STATUS SOURCES
    input  wire          capture_idle,
    input  wire          engine_idle,
    input  wire [63:0]   drop_count,
    input  wire [63:0]   symbol_count,
    input  wire [31:0]   probe_status,
    input  wire [63:0]   offset_status,

    // TWIDDLE WRITES
    output reg           tw_wr_toggle,
    output reg  [7:0]    tw_wr_addr,
    output wire [127:0]  tw_wr_data,
    input  wire          tw_wr_ack,

    // ESTIMATOR
    output reg           arm_toggle,
    output wire [1:0]    arm_chan,
    output wire [6:0]    arm_symbol,
    output wire [7:0]    arm_count,
    output wire [15:0]   arm_seed,
    output wire [2:0]    arm_shift,
    input  wire          arm_ack,
    output reg           update_toggle,
    input  wire          update_ack,
    input  wire [2:0]    update_result,
    output reg           coef_rd_toggle,
    output reg  [10:0]   coef_rd_pair,
    input  wire          coef_rd_ack,
    input  wire [63:0]   coef_rd_data,

    // RESPONSE
    output wire          push,
    output reg  [63:0]   push_data,
    output reg           push_last,
    input  wire          room
);

    localparam [3:0] OP_CONFIG  = 4'd1;
    localparam [3:0] OP_TWIDDLE = 4'd2;
    localparam [3:0] OP_ARM     = 4'd3;
    localparam [3:0] OP_UPDATE  = 4'd4;
    localparam [3:0] OP_COEF    = 4'd5;
    localparam [3:0] OP_OFFSET  = 4'd6;
    localparam [3:0] OP_STATUS  = 4'd7;

    localparam [2:0] STATUS_OK         = 3'd0;
    localparam [2:0] STATUS_BAD_OPCODE = 3'd3;
    localparam [2:0] STATUS_BAD_VALUE  = 3'd4;
    localparam [2:0] STATUS_BUSY       = 3'd5;
    localparam [2:0] STATUS_NO_DATA    = 3'd6;
    localparam [2:0] STATUS_ABORTED    = 3'd7;

    localparam [3:0] STATE_IDLE       = 4'd0;
    localparam [3:0] STATE_CHECK      = 4'd1;
    localparam [3:0] STATE_TW_ISSUE   = 4'd2;
    localparam [3:0] STATE_TW_WAIT    = 4'd3;
    localparam [3:0] STATE_EST_ISSUE  = 4'd4;
    localparam [3:0] STATE_EST_WAIT   = 4'd5;
    localparam [3:0] STATE_HEADER     = 4'd6;
    localparam [3:0] STATE_WORDS      = 4'd7;
    localparam [3:0] STATE_COEF_ISSUE = 4'd8;
    localparam [3:0] STATE_COEF_WAIT  = 4'd9;
    localparam [3:0] STATE_ABORT      = 4'd10;

    // opcode 15, status ABORTED, length 0, even parity
    localparam [63:0] ABORT_WORD = 64'hF000_0000_0000_0701;

    reg  [3:0]  state;
    reg  [2:0]  status;
    reg  [11:0] response_length;
    reg  [11:0] remaining;          // twiddle words or coefficient pairs still to go
    reg  [1:0]  word_select;        // status response word
    reg         is_update;

    // REQUEST DATA
    // Data words 0 to 7 land here for every opcode, and word 0 doubles as the
    // value of a configuration write, arm or coefficient read. Table words
    // shift down as they are written, so tw_wr_data is always entry 0.
    reg  [127:0] table_word0;
    reg  [127:0] table_word1;
    reg  [127:0] table_word2;
    reg  [127:0] table_word3;
    wire         shift_table;

    always @(posedge clk_ctl) begin
        if (data_valid) begin
            case (data_index)
                3'd0: table_word0[63:0]   <= data_word;
                3'd1: table_word0[127:64] <= data_word;
                3'd2: table_word1[63:0]   <= data_word;
                3'd3: table_word1[127:64] <= data_word;
                3'd4: table_word2[63:0]   <= data_word;
                3'd5: table_word2[127:64] <= data_word;
                3'd6: table_word3[63:0]   <= data_word;
                default: table_word3[127:64] <= data_word;
            endcase
        end else if (shift_table) begin
            table_word0 <= table_word1;
            table_word1 <= table_word2;
            table_word2 <= table_word3;
        end
    end

    wire [63:0] value = table_word0[63:0];

    assign tw_wr_data = table_word0;
    assign arm_chan   = channel;
    assign arm_symbol = value[6:0];
    assign arm_count  = value[15:8];
    assign arm_seed   = value[31:16];
    assign arm_shift  = value[34:32];

    // CONFIGURATION REGISTERS
    wire config_ok;
    wire config_write = (state == STATE_CHECK) & (frame_status == STATUS_OK) & (opcode == OP_CONFIG);

    config_registers u_config_registers (
        .clk_ctl     (clk_ctl),
        .ctl_reset   (ctl_reset),
        .write       (config_write),
        .channel     (channel),
        .address     (address),
        .value       (value),
        .value_ok    (config_ok),
        .cfg_enable  (cfg_enable),
        .cfg_cp_len  (cfg_cp_len),
        .cfg_rolloff (cfg_rolloff)
    );

    // REQUEST CHECKS
    wire [8:0]  table_end      = {1'b0, address[7:0]} + {6'd0, table_words};
    wire        table_range_ok = (address[15:8] == 8'd0) & (table_end <= 9'd256);
    wire        table_busy     = (cfg_enable != 4'd0) | ~capture_idle | ~engine_idle;

    wire        arm_value_ok = (value[63:35] == 29'd0) & ~value[7] &
                               (value[15:8] != 8'd0) & (value[15:8] <= 8'd32) &
                               (value[31:16] != 16'd0);

    wire [10:0] coef_first    = value[10:0];
    wire [11:0] coef_pairs    = value[27:16];
    wire [12:0] coef_end      = {2'b00, coef_first} + {1'b0, coef_pairs};
    wire        coef_value_ok = (value[63:28] == 36'd0) & (value[15:11] == 5'd0) &
                                (coef_pairs != 12'd0) & (coef_end <= 13'd2048);

    wire        unused_status  = ^{probe_status[31:20], offset_status[63:41]};
    wire        probe_armed    = probe_status[0];
    wire        coef_valid     = probe_status[12];
    wire        update_running = probe_status[13];

    // HANDSHAKE STATE
    wire tw_done    = (tw_wr_ack == tw_wr_toggle);
    wire est_toggle = is_update ? update_toggle : arm_toggle;
    wire est_ack    = is_update ? update_ack : arm_ack;
    wire est_done   = (est_ack == est_toggle);
    wire coef_done  = (coef_rd_ack == coef_rd_toggle);

    wire tw_flip   = ~dsp_reset & tw_done &
                     ((state == STATE_TW_ISSUE) | ((state == STATE_TW_WAIT) & (remaining != 12'd1)));
    wire est_flip  = ~est_reset & est_done & (state == STATE_EST_ISSUE);
    wire coef_flip = ~est_reset & coef_done &
                     ((state == STATE_COEF_ISSUE) | ((state == STATE_COEF_WAIT) & room & (remaining != 12'd1)));

    assign shift_table = (state == STATE_TW_WAIT) & tw_flip;

    // RESPONSE WORDS
    wire [63:0] header_fields = {opcode, channel, 2'b00, address, 4'd0, response_length,
                                 tag, 4'd0, 1'b0, status, 8'd0};
    wire [63:0] header_word   = {header_fields[63:1], ^header_fields};

    wire [15:0] channel_drops   = drop_count[16*channel +: 16];
    wire [15:0] channel_symbols = symbol_count[16*channel +: 16];

    always @(*) begin
        push_data = header_word;
        push_last = (response_length == 12'd0);
        case (state)
            STATE_WORDS: begin
                push_last = (word_select == 2'd2);
                case (word_select)
                    2'd0:    push_data = {30'd0, engine_idle, capture_idle, channel_symbols, channel_drops};
                    2'd1:    push_data = {44'd0, probe_status[19:0]};
                    default: push_data = {23'd0, offset_status[40:0]};
                endcase
            end
            STATE_COEF_WAIT: begin
                push_data = coef_rd_data;
                push_last = (remaining == 12'd1);
            end
            STATE_ABORT: begin
                push_data = ABORT_WORD;
                push_last = 1'b1;
            end
            default: ;
        endcase
    end

    assign push = room & ((state == STATE_HEADER) | (state == STATE_WORDS) | (state == STATE_ABORT) |
                          ((state == STATE_COEF_WAIT) & coef_done & ~est_reset));
    assign request_done = push & push_last;

    // SEQUENCE
    always @(posedge clk_ctl) begin
        if (ctl_reset) begin
            state           <= STATE_IDLE;
            status          <= STATUS_OK;
            response_length <= 12'd0;
            remaining       <= 12'd0;
            word_select     <= 2'd0;
            is_update       <= 1'b0;
            tw_wr_addr      <= 8'd0;
            coef_rd_pair    <= 11'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (request_valid)
                        state <= STATE_CHECK;
                end

                STATE_CHECK: begin
                    response_length <= 12'd0;
                    state           <= STATE_HEADER;
                    if (frame_status != STATUS_OK) begin
                        status <= frame_status;
                    end else begin
                        case (opcode)
                            OP_CONFIG: begin
                                status <= config_ok ? STATUS_OK : STATUS_BAD_VALUE;
                            end
                            OP_TWIDDLE: begin
                                if (~table_range_ok)
                                    status <= STATUS_BAD_VALUE;
                                else if (table_busy)
                                    status <= STATUS_BUSY;
                                else if (dsp_reset)
                                    status <= STATUS_ABORTED;
                                else begin
                                    status     <= STATUS_OK;
                                    tw_wr_addr <= address[7:0];
                                    remaining  <= {9'd0, table_words};
                                    state      <= STATE_TW_ISSUE;
                                end
                            end
                            OP_ARM: begin
                                is_update <= 1'b0;
                                if (~arm_value_ok)
                                    status <= STATUS_BAD_VALUE;
                                else if (probe_armed | update_running)
                                    status <= STATUS_BUSY;
                                else if (est_reset)
                                    status <= STATUS_ABORTED;
                                else begin
                                    status <= STATUS_OK;
                                    state  <= STATE_EST_ISSUE;
                                end
                            end
                            OP_UPDATE: begin
                                is_update <= 1'b1;
                                if (est_reset)
                                    status <= STATUS_ABORTED;
                                else begin
                                    status <= STATUS_OK;
                                    state  <= STATE_EST_ISSUE;
                                end
                            end
                            OP_COEF: begin
                                if (~coef_value_ok)
                                    status <= STATUS_BAD_VALUE;
                                else if (update_running)
                                    status <= STATUS_BUSY;
                                else if (~coef_valid)
                                    status <= STATUS_NO_DATA;
                                else if (est_reset)
                                    status <= STATUS_ABORTED;
                                else begin
                                    status          <= STATUS_OK;
                                    response_length <= coef_pairs;
                                    remaining       <= coef_pairs;
                                    coef_rd_pair    <= coef_first;
                                end
                            end
                            OP_OFFSET: begin
                                status          <= STATUS_OK;
                                response_length <= 12'd1;
                                word_select     <= 2'd2;
                            end
                            OP_STATUS: begin
                                status          <= STATUS_OK;
                                response_length <= 12'd3;
                                word_select     <= 2'd0;
                            end
                            default: begin
                                status <= STATUS_BAD_OPCODE;
                            end
                        endcase
                    end
                end

                // TWIDDLE WRITES, ONE TABLE WORD A HANDSHAKE
                STATE_TW_ISSUE: begin
                    if (dsp_reset) begin
                        status <= STATUS_ABORTED;
                        state  <= STATE_HEADER;
                    end else if (tw_done) begin
                        state <= STATE_TW_WAIT;
                    end
                end

                STATE_TW_WAIT: begin
                    if (dsp_reset) begin
                        status <= STATUS_ABORTED;
                        state  <= STATE_HEADER;
                    end else if (tw_done) begin
                        if (remaining == 12'd1) begin
                            state <= STATE_HEADER;
                        end else begin
                            remaining  <= remaining - 12'd1;
                            tw_wr_addr <= tw_wr_addr + 8'd1;
                        end
                    end
                end

                // ARM AND UPDATE
                STATE_EST_ISSUE: begin
                    if (est_reset) begin
                        status <= STATUS_ABORTED;
                        state  <= STATE_HEADER;
                    end else if (est_done) begin
                        state <= STATE_EST_WAIT;
                    end
                end

                STATE_EST_WAIT: begin
                    if (est_reset) begin
                        status <= STATUS_ABORTED;
                        state  <= STATE_HEADER;
                    end else if (est_done) begin
                        status <= is_update ? update_result : STATUS_OK;
                        state  <= STATE_HEADER;
                    end
                end

                STATE_HEADER: begin
                    if (push) begin
                        if (push_last)
                            state <= STATE_IDLE;
                        else if (opcode == OP_COEF)
                            state <= STATE_COEF_ISSUE;
                        else
                            state <= STATE_WORDS;
                    end
                end

                STATE_WORDS: begin
                    if (push) begin
                        word_select <= word_select + 2'd1;
                        if (push_last)
                            state <= STATE_IDLE;
                    end
                end

                // COEFFICIENT STREAM, ONE PAIR A HANDSHAKE
                STATE_COEF_ISSUE: begin
                    if (est_reset)
                        state <= STATE_ABORT;
                    else if (coef_done)
                        state <= STATE_COEF_WAIT;
                end

                STATE_COEF_WAIT: begin
                    if (est_reset) begin
                        state <= STATE_ABORT;
                    end else if (push) begin
                        if (push_last) begin
                            state <= STATE_IDLE;
                        end else begin
                            remaining    <= remaining - 12'd1;
                            coef_rd_pair <= coef_rd_pair + 11'd1;
                        end
                    end
                end

                STATE_ABORT: begin
                    if (push)
                        state <= STATE_IDLE;
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // TOGGLES
    // The twiddle toggle is kept through a reset of clk_ctl alone, because the
    // engine does not see that reset and keeps its acknowledge. A write caught
    // by the reset then completes with the data still held here.
    always @(posedge clk_ctl) begin
        if (dsp_reset)
            tw_wr_toggle <= 1'b0;
        else if (tw_flip)
            tw_wr_toggle <= ~tw_wr_toggle;
    end

    always @(posedge clk_ctl) begin
        if (ctl_reset | est_reset) begin
            arm_toggle     <= 1'b0;
            update_toggle  <= 1'b0;
            coef_rd_toggle <= 1'b0;
        end else begin
            if (est_flip & ~is_update)
                arm_toggle <= ~arm_toggle;
            if (est_flip & is_update)
                update_toggle <= ~update_toggle;
            if (coef_flip)
                coef_rd_toggle <= ~coef_rd_toggle;
        end
    end

endmodule

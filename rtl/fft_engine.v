// Memory-based 4096-point radix-4 transform engine with block scaling and readout.
module fft_engine (
    input  wire          clk_dsp,
    input  wire          dsp_reset,
    input  wire          clk_est,
    input  wire          est_reset,
    input  wire          est_port_reset,
    input  wire          scan_en,

    // CAPTURE BUFFERS
    output reg           cap_rd_en,
    output reg  [1:0]    cap_rd_chan,
    output reg           cap_rd_buf,
    output reg  [8:0]    cap_rd_word,
    input  wire [255:0]  cap_rd_data,       // four cycles after the request
    input  wire          cap_done,
    input  wire [1:0]    cap_done_chan,
    input  wire          cap_done_buf,
    input  wire [6:0]    cap_done_symbol,
    input  wire [1:0]    cap_done_headroom,
    output reg           cap_free,
    output reg  [1:0]    cap_free_chan,
    output reg           cap_free_buf,

    // TWIDDLE WRITES
    input  wire          tw_wr_toggle,
    input  wire [7:0]    tw_wr_addr,
    input  wire [127:0]  tw_wr_data,
    output wire          tw_wr_ack,

    output reg           engine_idle,

    // PAIR STREAM, CLK_EST
    output wire          bur_valid,
    output wire [63:0]   bur_data,
    output wire [15:0]   bur_tag,
    input  wire          bur_ready
);

    // MEMORY MAP
    // Sample k of a symbol is held in word k>>3, lane k&7 (bits 32*lane+31
    // to 32*lane), in the capture buffers and in both working sets alike.
    // A working set splits its 512 words over two banks: word w lies in
    // bank ^w (the parity of all nine address bits) at address w[8:1].
    // The four words of a group differ only in two adjacent address bits
    // (8:7, 6:5, 4:3, 2:1 for passes 0 to 3, and 1:0 for passes 4 and 5),
    // so words 0 and 3 of a group share one bank and words 1 and 2 the
    // other. Groups are read as words {0, 1} and then {2, 3}, and written
    // the same way, one word per bank in each cycle. Pass 0 reads the
    // capture buffer and writes set 0, pass p then reads set ~p[0] and
    // writes set p[0], so the result of pass 5 is left in set 1.
    //
    // FRAME SCHEDULE
    // A group is launched every eight cycles, at edge G. Edges relative to G:
    //   G+1..G+4    capture requests (pass 0), data into staging at G+6..G+9
    //   G+4, G+5    working-set reads (passes 1 to 5), staging at G+5, G+6
    //   G+5..G+12   twiddle reads, one butterfly each
    //   G+10        issue register loads the whole group from staging
    //   G+16..G+23  scaled butterfly results, collected at G+17..G+24
    //   G+25, G+26  working-set writes of words {0, 1} and {2, 3}
    // Reads fall on G+4, G+5 and writes on G+1, G+2 (mod 8). The first
    // group of a pass is launched 11 cycles (mod 8) after the last group of
    // the pass before, so its reads land on G+7, G+0 of the old frame and
    // never meet the old pass's writes in a bank. The same three-cycle
    // bubble lets the last result of pass p (G+23) set the shift before the
    // first product of pass p+1 is rounded (G'+14). A bubble of two cycles
    // would still work, and one of four would put reads on write slots.

    localparam LAUNCH_SPACING = 4'd7;
    localparam PASS_SPACING   = 4'd10;

    // WORD ADDRESS OF WORD k OF A GROUP
    function [8:0] word_address;
        input [2:0] pass;
        input [6:0] group;
        input [1:0] k;
        begin
            case (pass)
                3'd0:    word_address = {k, group};
                3'd1:    word_address = {group[6:5], k, group[4:0]};
                3'd2:    word_address = {group[6:3], k, group[2:0]};
                3'd3:    word_address = {group[6:1], k, group[0]};
                default: word_address = {group, k};
            endcase
        end
    endfunction

    // BANK ADDRESS OF WORD k OF A GROUP, word_address[8:1]
    function [7:0] bank_address;
        input [2:0] pass;
        input [6:0] group;
        input [1:0] k;
        begin
            case (pass)
                3'd0:    bank_address = {k, group[6:1]};
                3'd1:    bank_address = {group[6:5], k, group[4:1]};
                3'd2:    bank_address = {group[6:3], k, group[2:1]};
                3'd3:    bank_address = {group[6:1], k};
                default: bank_address = {group, k[1]};
            endcase
        end
    endfunction

    // TWIDDLE EXPONENT n * 4^p OF BUTTERFLY i OF A GROUP
    function [9:0] twiddle_index;
        input [2:0] pass;
        input [6:0] group;
        input [2:0] butterfly;
        begin
            case (pass)
                3'd0:    twiddle_index = {group, butterfly};
                3'd1:    twiddle_index = {group[4:0], butterfly, 2'b00};
                3'd2:    twiddle_index = {group[2:0], butterfly, 4'b0000};
                3'd3:    twiddle_index = {group[0], butterfly, 6'b000000};
                3'd4:    twiddle_index = {butterfly[1:0], 8'h00};
                default: twiddle_index = 10'd0;
            endcase
        end
    endfunction

    // HEADROOM BELOW 1, 2 AND 3 BITS
    function [2:0] short_headroom;
        input [3:0] top;                // bits 15:12 of the value
        begin
            short_headroom[0] = top[3] ^ top[2];
            short_headroom[1] = short_headroom[0] | (top[3] ^ top[1]);
            short_headroom[2] = short_headroom[1] | (top[3] ^ top[0]);
        end
    endfunction

    // CAPTURE QUEUE
    // At most eight capture buffers can be full, so eight entries suffice.
    reg [11:0] queue [0:7];             // {chan, buf, symbol, headroom}
    reg [2:0]  queue_write;
    reg [2:0]  queue_read;
    reg [3:0]  queue_count;
    wire       queue_pop;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            queue_write <= 3'd0;
            queue_read  <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (cap_done)
                queue_write <= queue_write + 3'd1;
            if (queue_pop)
                queue_read <= queue_read + 3'd1;
            queue_count <= queue_count + {3'd0, cap_done} - {3'd0, queue_pop};
        end
    end

    always @(posedge clk_dsp)
        if (cap_done)
            queue[queue_write] <= {cap_done_chan, cap_done_buf, cap_done_symbol, cap_done_headroom};

    wire [11:0] queue_head = queue[queue_read];

    // GROUP LAUNCH
    reg        seq_busy;                // a symbol is being launched
    reg [2:0]  seq_pass;
    reg [6:0]  seq_group;
    reg [3:0]  launch_timer;
    reg [1:0]  symbol_chan;
    reg        symbol_buf;
    reg [6:0]  symbol_number;
    reg [1:0]  first_shift;
    reg        readout_owed;            // set 1 holds a result not yet read out
    wire       readout_done;

    wire       launch_slot  = (launch_timer == 4'd0);
    wire       symbol_ready = !seq_busy && (queue_count != 4'd0);
    wire       pass_ready   = seq_busy && !(seq_pass == 3'd1 && seq_group == 7'd0 && readout_owed);
    wire       launch       = launch_slot && (symbol_ready || pass_ready);
    wire [2:0] launch_pass  = seq_busy ? seq_pass : 3'd0;
    wire [6:0] launch_group = seq_busy ? seq_group : 7'd0;
    wire       launch_last  = (launch_group == 7'd127);

    assign queue_pop = launch && !seq_busy;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            seq_busy     <= 1'b0;
            seq_pass     <= 3'd0;
            seq_group    <= 7'd0;
            launch_timer <= 4'd0;
        end else begin
            if (launch) begin
                seq_group    <= launch_group + 7'd1;
                launch_timer <= launch_last ? PASS_SPACING : LAUNCH_SPACING;
                if (!launch_last) begin
                    seq_busy <= 1'b1;
                    seq_pass <= launch_pass;
                end else if (launch_pass == 3'd5) begin
                    seq_busy <= 1'b0;
                    seq_pass <= 3'd0;
                end else begin
                    seq_busy <= 1'b1;
                    seq_pass <= launch_pass + 3'd1;
                end
            end else if (launch_slot) begin
                launch_timer <= LAUNCH_SPACING;
            end else begin
                launch_timer <= launch_timer - 4'd1;
            end
        end
    end

    always @(posedge clk_dsp) begin
        if (queue_pop) begin
            symbol_chan   <= queue_head[11:10];
            symbol_buf    <= queue_head[9];
            symbol_number <= queue_head[8:2];
            first_shift   <= 2'd3 - queue_head[1:0];
        end
    end

    // READOUT CONTEXT
    // Loaded when pass 5 is launched in full. The exponent is final by then,
    // and the previous readout has ended because pass 1 waited for it.
    reg [1:0] readout_chan;
    reg [6:0] readout_number;
    reg [4:0] readout_exponent;
    reg [4:0] exponent;

    wire result_launched = launch && launch_last && (launch_pass == 3'd5);

    always @(posedge clk_dsp) begin
        if (dsp_reset)
            readout_owed <= 1'b0;
        else if (result_launched)
            readout_owed <= 1'b1;
        else if (readout_done)
            readout_owed <= 1'b0;
    end

    always @(posedge clk_dsp) begin
        if (result_launched) begin
            readout_chan     <= symbol_chan;
            readout_number   <= symbol_number;
            readout_exponent <= exponent;
        end
    end

    // READ ISSUE
    reg        read_active;
    reg [2:0]  read_phase;
    reg [2:0]  read_pass;
    reg [6:0]  read_group;
    reg        read_last;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            read_active <= 1'b0;
            read_phase  <= 3'd0;
        end else if (launch) begin
            read_active <= 1'b1;
            read_phase  <= 3'd0;
        end else if (read_active) begin
            read_phase <= read_phase + 3'd1;
            if (read_phase == 3'd4)
                read_active <= 1'b0;
        end
    end

    always @(posedge clk_dsp) begin
        if (launch) begin
            read_pass  <= launch_pass;
            read_group <= launch_group;
            read_last  <= launch_last;
        end
    end

    // Capture requests in phases 0 to 3, one word each.
    wire capture_request = read_active && (read_pass == 3'd0) && !read_phase[2];

    reg       cap_rd_last;              // request for the last word of pass 0
    reg [3:0] capture_wait;             // request valid, four cycles to the data
    reg [7:0] capture_slot;             // word index, four stages of two bits
    reg [3:0] capture_last;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            cap_rd_en    <= 1'b0;
            capture_wait <= 4'd0;
        end else begin
            cap_rd_en    <= capture_request;
            capture_wait <= {capture_wait[2:0], cap_rd_en};
        end
    end

    always @(posedge clk_dsp) begin
        cap_rd_chan     <= symbol_chan;
        cap_rd_buf      <= symbol_buf;
        cap_rd_word     <= word_address(3'd0, read_group, read_phase[1:0]);
        cap_rd_last     <= read_last && (read_phase[1:0] == 2'd3);
        capture_slot    <= {capture_slot[5:0], cap_rd_word[8:7]};
        capture_last    <= {capture_last[2:0], cap_rd_last};
    end

    wire capture_arrives = capture_wait[3];

    // The buffer is freed once the last word of pass 0 is in staging.
    always @(posedge clk_dsp) begin
        if (dsp_reset)
            cap_free <= 1'b0;
        else
            cap_free <= capture_arrives && capture_last[3];
    end

    always @(posedge clk_dsp) begin
        cap_free_chan <= symbol_chan;
        cap_free_buf  <= symbol_buf;
    end

    // Working-set reads in phases 2 and 3, words {0, 1} then {2, 3}.
    wire       work_read     = read_active && (read_pass != 3'd0) && (read_phase[2:1] == 2'b01);
    wire       work_read_set = !read_pass[0];
    wire       work_read_two = read_phase[0];
    wire [7:0] read_addr_a   = bank_address(read_pass, read_group, work_read_two ? 2'd3 : 2'd0);
    wire [7:0] read_addr_b   = bank_address(read_pass, read_group, work_read_two ? 2'd2 : 2'd1);
    wire       read_parity   = ^word_address(read_pass, read_group, 2'd0);

    reg work_issued;
    reg work_issued_set;
    reg work_issued_two;
    reg work_issued_parity;
    reg work_fetched;
    reg work_fetched_set;
    reg work_fetched_two;
    reg work_fetched_parity;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            work_issued  <= 1'b0;
            work_fetched <= 1'b0;
        end else begin
            work_issued  <= work_read;
            work_fetched <= work_issued;
        end
    end

    always @(posedge clk_dsp) begin
        work_issued_set     <= work_read_set;
        work_issued_two     <= work_read_two;
        work_issued_parity  <= read_parity;
        work_fetched_set    <= work_issued_set;
        work_fetched_two    <= work_issued_two;
        work_fetched_parity <= work_issued_parity;
    end

    // BUTTERFLY ISSUE
    reg        issue_active;
    reg [2:0]  issue_count;
    reg [2:0]  issue_pass;
    reg [6:0]  issue_group;
    reg        issue_last;

    wire handoff = read_active && (read_phase == 3'd3);

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            issue_active <= 1'b0;
            issue_count  <= 3'd0;
        end else if (handoff) begin
            issue_active <= 1'b1;
            issue_count  <= 3'd0;
        end else if (issue_active) begin
            issue_count <= issue_count + 3'd1;
            if (issue_count == 3'd7)
                issue_active <= 1'b0;
        end
    end

    always @(posedge clk_dsp) begin
        if (handoff) begin
            issue_pass  <= read_pass;
            issue_group <= read_group;
            issue_last  <= read_last;
        end
    end

    // TOKEN PIPELINE
    // Token stage k is loaded k cycles after the butterfly's twiddle read
    // request: {last of pass, first of symbol, group, pass, butterfly}.
    localparam TOKEN_STAGES = 12;
    localparam TOKEN_WIDTH  = 15;

    reg [TOKEN_STAGES-1:0]             token_valid;
    reg [TOKEN_STAGES*TOKEN_WIDTH-1:0] token;

    wire [TOKEN_WIDTH-1:0] token_in = {
        issue_last && (issue_count == 3'd7),
        (issue_pass == 3'd0) && (issue_group == 7'd0) && (issue_count == 3'd0),
        issue_group, issue_pass, issue_count};

    always @(posedge clk_dsp) begin
        if (dsp_reset)
            token_valid <= {TOKEN_STAGES{1'b0}};
        else
            token_valid <= {token_valid[TOKEN_STAGES-2:0], issue_active};
    end

    always @(posedge clk_dsp)
        token <= {token[(TOKEN_STAGES-1)*TOKEN_WIDTH-1:0], token_in};

    wire [2:0] issue_stage_pass      = token[4*TOKEN_WIDTH+3 +: 3];
    wire [2:0] issue_stage_butterfly = token[4*TOKEN_WIDTH +: 3];
    wire [2:0] operand_butterfly     = token[5*TOKEN_WIDTH +: 3];
    wire       shift_stage_first     = token[8*TOKEN_WIDTH+13];
    wire [2:0] result_butterfly      = token[11*TOKEN_WIDTH +: 3];
    wire [2:0] result_pass           = token[11*TOKEN_WIDTH+3 +: 3];
    wire [6:0] result_group          = token[11*TOKEN_WIDTH+6 +: 7];
    wire       result_last           = token[11*TOKEN_WIDTH+14];

    // TWIDDLES
    wire [33:0] w1;
    wire [33:0] w2;
    wire [31:0] w3;
    wire        table_ce;
    wire        table_we;
    wire [7:0]  table_addr_0;
    wire [7:0]  table_addr_1;
    wire [127:0] table_wdata;
    wire [127:0] table_rdata_0;
    wire [127:0] table_rdata_1;

    twiddle_unit u_twiddle_unit (
        .clk_dsp       (clk_dsp),
        .dsp_reset     (dsp_reset),
        .scan_en       (scan_en),
        .request       (issue_active),
        .index         (twiddle_index(issue_pass, issue_group, issue_count)),
        .tw_wr_toggle  (tw_wr_toggle),
        .tw_wr_addr    (tw_wr_addr),
        .tw_wr_data    (tw_wr_data),
        .tw_wr_ack     (tw_wr_ack),
        .table_ce      (table_ce),
        .table_we      (table_we),
        .table_addr_0  (table_addr_0),
        .table_addr_1  (table_addr_1),
        .table_wdata   (table_wdata),
        .table_rdata_0 (table_rdata_0),
        .table_rdata_1 (table_rdata_1),
        .w1            (w1),
        .w2            (w2),
        .w3            (w3)
    );

    sram_256x128 u_twiddle_0 (
        .clk   (clk_dsp),
        .ce    (table_ce),
        .we    (table_we),
        .addr  (table_addr_0),
        .wdata (table_wdata),
        .rdata (table_rdata_0)
    );

    sram_256x128 u_twiddle_1 (
        .clk   (clk_dsp),
        .ce    (table_ce),
        .we    (table_we),
        .addr  (table_addr_1),
        .wdata (table_wdata),
        .rdata (table_rdata_1)
    );

    // WORKING SETS
    reg  [3:0]   work_ce;               // bit 2*set + bank
    reg  [3:0]   work_we;
    reg  [31:0]  work_addr;
    reg  [255:0] work_wdata_0;          // bank 0 write data, all sets
    reg  [255:0] work_wdata_1;
    wire [255:0] work_rdata [0:3];

    sram_256x256 u_work_s0_b0 (
        .clk   (clk_dsp),
        .ce    (work_ce[0]),
        .we    (work_we[0]),
        .addr  (work_addr[8*0 +: 8]),
        .wdata (work_wdata_0),
        .rdata (work_rdata[0])
    );

    sram_256x256 u_work_s0_b1 (
        .clk   (clk_dsp),
        .ce    (work_ce[1]),
        .we    (work_we[1]),
        .addr  (work_addr[8*1 +: 8]),
        .wdata (work_wdata_1),
        .rdata (work_rdata[1])
    );

    sram_256x256 u_work_s1_b0 (
        .clk   (clk_dsp),
        .ce    (work_ce[2]),
        .we    (work_we[2]),
        .addr  (work_addr[8*2 +: 8]),
        .wdata (work_wdata_0),
        .rdata (work_rdata[2])
    );

    sram_256x256 u_work_s1_b1 (
        .clk   (clk_dsp),
        .ce    (work_ce[3]),
        .we    (work_we[3]),
        .addr  (work_addr[8*3 +: 8]),
        .wdata (work_wdata_1),
        .rdata (work_rdata[3])
    );

    // STAGING
    wire [1023:0] staging;
    wire [255:0]  fetched_0 = work_fetched_set ? work_rdata[2] : work_rdata[0];
    wire [255:0]  fetched_1 = work_fetched_set ? work_rdata[3] : work_rdata[1];
    wire [255:0]  fetched_a = work_fetched_parity ? fetched_1 : fetched_0;     // words 0 and 3
    wire [255:0]  fetched_b = work_fetched_parity ? fetched_0 : fetched_1;     // words 1 and 2

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_staging
            wire        from_capture = capture_arrives && (capture_slot[7:6] == slot);
            wire        from_work    = work_fetched && (work_fetched_two == (slot >= 2));
            wire        slot_clock;
            reg [255:0] held;

            clock_gate u_gate (
                .clk         (clk_dsp),
                .enable      (from_capture || from_work),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            always @(posedge slot_clock) begin
                if (capture_arrives)
                    held <= cap_rd_data;
                else if (slot == 0 || slot == 3)
                    held <= fetched_a;
                else
                    held <= fetched_b;
            end

            assign staging[256*slot +: 256] = held;
        end
    endgenerate

    // ISSUE REGISTER
    // Canonical order: word j, lane i holds operand a_j of butterfly i.
    // Passes 0 to 3 take staging as it is. In pass 4 a group is two
    // 16-sample blocks: butterfly i uses words 2(i>>2) and 2(i>>2)+1, lanes
    // (i&3) and (i&3)+4. In pass 5 butterfly i uses word i>>1, lanes
    // 4(i&1) to 4(i&1)+3.
    wire [1023:0] issue;
    wire [1023:0] issue_next;
    wire          issue_load = token_valid[4] && (issue_stage_butterfly == 3'd0);

    genvar j;
    genvar i;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_issue_word
            for (i = 0; i < 8; i = i + 1) begin : g_issue_lane
                wire [31:0] direct = staging[256*j + 32*i +: 32];
                wire [31:0] pass_4 = staging[256*(2*(i/4) + j/2) + 32*((i%4) + 4*(j%2)) +: 32];
                wire [31:0] pass_5 = staging[256*(i/2) + 32*(4*(i%2) + j) +: 32];
                assign issue_next[256*j + 32*i +: 32] =
                    (issue_stage_pass == 3'd4) ? pass_4 :
                    (issue_stage_pass == 3'd5) ? pass_5 : direct;
            end

            wire        word_clock;
            reg [255:0] held;

            clock_gate u_gate (
                .clk         (clk_dsp),
                .enable      (issue_load),
                .test_enable (scan_en),
                .gated_clk   (word_clock)
            );

            always @(posedge word_clock)
                held <= issue_next[256*j +: 256];

            assign issue[256*j +: 256] = held;
        end
    endgenerate

    // BUTTERFLY
    reg  [1:0]  block_shift;
    wire [31:0] result_0;
    wire [31:0] result_1;
    wire [31:0] result_2;
    wire [31:0] result_3;

    radix4_butterfly u_butterfly (
        .clk   (clk_dsp),
        .a0    (issue[32*operand_butterfly +: 32]),
        .a1    (issue[256 + 32*operand_butterfly +: 32]),
        .a2    (issue[512 + 32*operand_butterfly +: 32]),
        .a3    (issue[768 + 32*operand_butterfly +: 32]),
        .w1    (w1),
        .w2    (w2),
        .w3    (w3),
        .shift (block_shift),
        .y0    (result_0),
        .y1    (result_1),
        .y2    (result_2),
        .y3    (result_3)
    );

    // BLOCK SCALING
    // The shift of pass p+1 comes from the headroom of every result of pass
    // p, taken as the last result passes stage 11. Pass 0 takes the capture
    // headroom when its first butterfly reaches stage 8.
    wire [2:0] result_short = short_headroom(result_0[31:28]) | short_headroom(result_0[15:12]) |
                              short_headroom(result_1[31:28]) | short_headroom(result_1[15:12]) |
                              short_headroom(result_2[31:28]) | short_headroom(result_2[15:12]) |
                              short_headroom(result_3[31:28]) | short_headroom(result_3[15:12]);
    reg  [2:0] pass_short;
    wire [2:0] pass_total = pass_short | result_short;
    wire [1:0] next_shift = pass_total[0] ? 2'd3 :
                            pass_total[1] ? 2'd2 :
                            pass_total[2] ? 2'd1 : 2'd0;
    wire       result_valid = token_valid[11];
    wire       pass_end     = result_valid && result_last;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            pass_short  <= 3'd0;
            block_shift <= 2'd0;
            exponent    <= 5'd0;
        end else begin
            if (pass_end)
                pass_short <= 3'd0;
            else if (result_valid)
                pass_short <= pass_total;

            if (token_valid[8] && shift_stage_first) begin
                block_shift <= first_shift;
                exponent    <= {3'd0, first_shift};
            end else if (pass_end && result_pass != 3'd5) begin
                block_shift <= next_shift;
                exponent    <= exponent + {3'd0, next_shift};
            end
        end
    end

    // COLLECT
    // Column i holds the four results of butterfly i, in canonical order.
    wire [1023:0] collect;

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : g_collect
            wire        column_clock;
            reg [127:0] held;

            clock_gate u_gate (
                .clk         (clk_dsp),
                .enable      (result_valid && (result_butterfly == column)),
                .test_enable (scan_en),
                .gated_clk   (column_clock)
            );

            always @(posedge column_clock)
                held <= {result_3, result_2, result_1, result_0};

            assign collect[32*column +: 32]       = held[31:0];
            assign collect[256 + 32*column +: 32] = held[63:32];
            assign collect[512 + 32*column +: 32] = held[95:64];
            assign collect[768 + 32*column +: 32] = held[127:96];
        end
    endgenerate

    // WRITE DATA
    // Memory order is the inverse of the issue order. Words 0 and 1 are
    // loaded while the last result is still on its way into column 7, so
    // they take it from the butterfly outputs. Words 2 and 3 follow a cycle
    // later, on the same edge that overwrites column 0 with the next group.
    // Word 0 of the group goes to bank ^word and word 1 to the other bank,
    // word 3 to the bank of word 0 and word 2 to the other.
    wire       write_first  = result_valid && (result_butterfly == 3'd7);
    reg        write_second;
    reg [2:0]  write_pass;
    reg [6:0]  write_group;
    reg        write_held_parity;

    wire [2:0] writing_pass   = write_second ? write_pass : result_pass;
    wire [6:0] writing_group  = write_second ? write_group : result_group;
    wire       result_parity  = ^word_address(result_pass, result_group, 2'd0);
    wire       writing_parity = write_second ? write_held_parity : result_parity;

    wire [1023:0] collect_view;
    wire [1023:0] memory_order;

    generate
        for (i = 0; i < 7; i = i + 1) begin : g_view_lane
            for (j = 0; j < 4; j = j + 1) begin : g_view_word
                assign collect_view[256*j + 32*i +: 32] = collect[256*j + 32*i +: 32];
            end
        end
    endgenerate

    assign collect_view[224 +: 32] = write_second ? collect[224 +: 32] : result_0;
    assign collect_view[480 +: 32] = write_second ? collect[480 +: 32] : result_1;
    assign collect_view[736 +: 32] = write_second ? collect[736 +: 32] : result_2;
    assign collect_view[992 +: 32] = write_second ? collect[992 +: 32] : result_3;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_write_word
            for (i = 0; i < 8; i = i + 1) begin : g_write_lane
                wire [31:0] direct = collect_view[256*j + 32*i +: 32];
                wire [31:0] pass_4 = collect_view[256*(2*(j%2) + i/4) + 32*(4*(j/2) + i%4) +: 32];
                wire [31:0] pass_5 = collect_view[256*(i%4) + 32*(2*j + i/4) +: 32];
                assign memory_order[256*j + 32*i +: 32] =
                    (writing_pass == 3'd4) ? pass_4 :
                    (writing_pass == 3'd5) ? pass_5 : direct;
            end
        end
    endgenerate

    always @(posedge clk_dsp) begin
        if (dsp_reset)
            write_second <= 1'b0;
        else
            write_second <= write_first;
    end

    always @(posedge clk_dsp) begin
        if (write_first) begin
            write_pass        <= result_pass;
            write_group       <= result_group;
            write_held_parity <= result_parity;
        end
    end

    wire [255:0] word_0 = memory_order[0 +: 256];
    wire [255:0] word_1 = memory_order[256 +: 256];
    wire [255:0] word_2 = memory_order[512 +: 256];
    wire [255:0] word_3 = memory_order[768 +: 256];
    wire         wdata_clock;

    clock_gate u_wdata_gate (
        .clk         (clk_dsp),
        .enable      (write_first || write_second),
        .test_enable (scan_en),
        .gated_clk   (wdata_clock)
    );

    always @(posedge wdata_clock) begin
        if (write_second) begin
            work_wdata_0 <= writing_parity ? word_2 : word_3;
            work_wdata_1 <= writing_parity ? word_3 : word_2;
        end else begin
            work_wdata_0 <= writing_parity ? word_1 : word_0;
            work_wdata_1 <= writing_parity ? word_0 : word_1;
        end
    end

    // READOUT START
    reg result_written;

    always @(posedge clk_dsp) begin
        if (dsp_reset)
            result_written <= 1'b0;
        else
            result_written <= write_second && (write_pass == 3'd5) && (write_group == 7'd127);
    end

    // MACRO REQUESTS
    wire       write_request = write_first || write_second;
    wire       write_set     = writing_pass[0];
    wire [7:0] write_addr_a  = bank_address(writing_pass, writing_group, write_second ? 2'd3 : 2'd0);
    wire [7:0] write_addr_b  = bank_address(writing_pass, writing_group, write_second ? 2'd2 : 2'd1);

    wire       readout_request;
    wire [7:0] readout_addr_0;
    wire [7:0] readout_addr_1;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_macro_request
            localparam [0:0] SET  = (slot >= 2);
            localparam [0:0] BANK = (slot == 1 || slot == 3);

            wire       write_here   = write_request && (write_set == SET);
            wire       read_here    = work_read && (work_read_set == SET);
            wire       readout_here = readout_request && SET;
            wire [7:0] write_addr   = (writing_parity == BANK) ? write_addr_a : write_addr_b;
            wire [7:0] read_addr    = (read_parity == BANK) ? read_addr_a : read_addr_b;
            wire [7:0] readout_addr = BANK ? readout_addr_1 : readout_addr_0;

            always @(posedge clk_dsp) begin
                if (dsp_reset) begin
                    work_ce[slot] <= 1'b0;
                    work_we[slot] <= 1'b0;
                end else begin
                    work_ce[slot] <= write_here || read_here || readout_here;
                    work_we[slot] <= write_here;
                end
            end

            always @(posedge clk_dsp) begin
                if (write_here)
                    work_addr[8*slot +: 8] <= write_addr;
                else if (read_here)
                    work_addr[8*slot +: 8] <= read_addr;
                else
                    work_addr[8*slot +: 8] <= readout_addr;
            end
        end
    endgenerate

    // READOUT
    readout u_readout (
        .clk_dsp     (clk_dsp),
        .dsp_reset   (dsp_reset),
        .clk_est     (clk_est),
        .est_reset   (est_reset),
        .est_port_reset (est_port_reset),
        .scan_en     (scan_en),
        .start       (result_written),
        .channel     (readout_chan),
        .symbol      (readout_number),
        .exponent    (readout_exponent),
        .done        (readout_done),
        .read_request (readout_request),
        .read_addr_0 (readout_addr_0),
        .read_addr_1 (readout_addr_1),
        .read_data_0 (work_rdata[2]),
        .read_data_1 (work_rdata[3]),
        .bur_valid   (bur_valid),
        .bur_data    (bur_data),
        .bur_tag     (bur_tag),
        .bur_ready   (bur_ready)
    );

    // IDLE
    always @(posedge clk_dsp) begin
        if (dsp_reset)
            engine_idle <= 1'b0;
        else
            engine_idle <= (queue_count == 4'd0) && !seq_busy && !read_active && !issue_active &&
                           (token_valid == {TOKEN_STAGES{1'b0}}) && !write_second &&
                           !result_written && !readout_owed;
    end

endmodule

// One channel's capture: prefix removal, receive window and buffer accesses.
module capture_channel (
    input  wire          clk_dsp,
    input  wire          dsp_reset,
    input  wire          full_reset,       // every domain in reset together
    input  wire          flush,         // FIFO flush, drop up to the next fe_start
    input  wire          scan_en,

    // BEATS FROM THE FIFO
    input  wire          beat_valid,
    input  wire          beat_start,
    input  wire [31:0]   beat_sample,

    // CONFIGURATION, CLK_CTL REGISTERS
    input  wire          cfg_enable,
    input  wire [9:0]    cfg_cp_len,
    input  wire [7:0]    cfg_rolloff,

    // ENGINE ACCESS
    input  wire          read_en,
    input  wire          read_buf,
    input  wire [8:0]    read_word,
    output wire [255:0]  read_data,     // two cycles after the request is registered
    input  wire          free_en,
    input  wire          free_buf,

    // CAPTURE MACROS, INDEXED BY {BUFFER, MACRO}
    output reg  [3:0]    mem_ce,
    output reg  [3:0]    mem_we,
    output reg  [31:0]   mem_addr,
    output wire [255:0]  mem_wdata,
    input  wire [1023:0] mem_rdata,

    // ANNOUNCEMENT
    output reg           done_pending,
    output reg           done_buf,
    output reg  [6:0]    done_symbol,
    output reg  [1:0]    done_headroom,
    input  wire          done_ack,

    output wire          busy,
    output reg  [15:0]   drop_count,
    output reg  [15:0]   symbol_count
);

    localparam IDLE    = 3'd0;
    localparam DROP    = 3'd1;
    localparam TAIL    = 3'd2;
    localparam BODY    = 3'd3;
    localparam OVERLAP = 3'd4;      // body samples added to the stored tail

    localparam CLASS_BODY    = 2'd0;
    localparam CLASS_TAIL    = 2'd1;
    localparam CLASS_OVERLAP = 2'd2;

    integer lane;
    integer macro;

    // BEAT REGISTER
    reg        beat_valid_q;
    reg        beat_start_q;
    reg [31:0] beat_sample_q;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            beat_valid_q <= 1'b0;
            beat_start_q <= 1'b0;
        end else begin
            beat_valid_q <= beat_valid;
            beat_start_q <= beat_valid & beat_start;
        end
    end

    always @(posedge clk_dsp) begin
        beat_sample_q <= beat_sample;
    end

    // SYMBOL CONFIGURATION
    reg       enable_q;
    reg [9:0] cp_q;
    reg [7:0] rolloff_q;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            enable_q <= 1'b0;
            cp_q <= 10'd96;
            rolloff_q <= 8'd0;
        end else if (beat_valid & beat_start) begin
            enable_q <= cfg_enable;
            cp_q <= cfg_cp_len;
            rolloff_q <= cfg_rolloff;
        end
    end

    // Derived limits are ready one cycle after the configuration loads. The
    // fe_start beat itself is always dropped, so it never needs them.
    reg [9:0]  tail_first;          // first kept prefix beat, cp - roll-off
    reg [9:0]  cp_last;             // cp - 1
    reg [11:0] tail_position;       // 4096 - roll-off
    reg        windowed;            // roll-off is not zero
    reg [10:0] ramp_step;
    reg [9:0]  ramp_start;

    always @(posedge clk_dsp) begin
        tail_first <= cp_q - {2'b00, rolloff_q};
        cp_last <= cp_q - 10'd1;
        tail_position <= 12'd0 - {4'd0, rolloff_q};
        windowed <= (rolloff_q != 8'd0);
    end

    always @(posedge clk_dsp) begin
        case (rolloff_q[7:5])
            3'd1: begin
                ramp_step <= 11'd1024;
                ramp_start <= 10'd512;
            end
            3'd2: begin
                ramp_step <= 11'd512;
                ramp_start <= 10'd256;
            end
            3'd3: begin
                ramp_step <= 11'd341;
                ramp_start <= 10'd170;
            end
            3'd4: begin
                ramp_step <= 11'd256;
                ramp_start <= 10'd128;
            end
            3'd5: begin
                ramp_step <= 11'd205;
                ramp_start <= 10'd102;
            end
            3'd6: begin
                ramp_step <= 11'd171;
                ramp_start <= 10'd85;
            end
            3'd7: begin
                ramp_step <= 11'd146;
                ramp_start <= 10'd73;
            end
            default: begin
                ramp_step <= 11'd0;
                ramp_start <= 10'd0;
            end
        endcase
    end

    // BEAT CLASSIFICATION
    reg  [12:0] next_index;         // index of the next beat after fe_start
    reg  [2:0]  phase;
    reg  [2:0]  beat_phase;
    reg         fill_buf;
    reg  [1:0]  full;

    wire hit_tail    = (next_index == {3'b000, tail_first});
    wire hit_body    = (next_index == {3'b000, cp_q});
    wire hit_overlap = (next_index == {3'b100, tail_first});
    wire hit_last    = (next_index == {3'b100, cp_last});

    always @(*) begin
        case (phase)
            DROP:    beat_phase = hit_body ? BODY : (hit_tail ? TAIL : DROP);
            TAIL:    beat_phase = hit_body ? BODY : TAIL;
            BODY:    beat_phase = hit_overlap ? OVERLAP : BODY;
            OVERLAP: beat_phase = OVERLAP;
            default: beat_phase = IDLE;
        endcase
    end

    wire start     = beat_start_q & ~flush;
    wire advance   = beat_valid_q & ~beat_start_q & ~flush;
    wire weighted  = (beat_phase == TAIL) | (beat_phase == OVERLAP);
    wire keep      = advance & (weighted | (beat_phase == BODY));
    wire last      = keep & hit_last;
    wire next_full = fill_buf ? full[1] : full[0];
    wire cut       = start & (phase != IDLE);
    wire refuse    = start & enable_q & next_full;
    wire accept    = start & enable_q & ~next_full;
    wire abandon   = flush & (phase != IDLE);

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            phase <= IDLE;
            next_index <= 13'd0;
        end else if (flush) begin
            phase <= IDLE;
        end else if (start) begin
            phase <= accept ? DROP : IDLE;
            next_index <= 13'd1;
        end else if (advance) begin
            phase <= last ? IDLE : beat_phase;
            next_index <= next_index + 13'd1;
        end
    end

    // BUFFERS AND SYMBOL NUMBERS
    reg [6:0] symbol_number;
    reg [6:0] capture_symbol;
    reg [6:0] finish_symbol;

    // Symbol numbers and counters run from a full reset, so that tags and
    // status stay continuous across a reset of one domain.
    always @(posedge clk_dsp) begin
        if (full_reset)
            symbol_number <= 7'd0;
        else if (start & ~dsp_reset)
            symbol_number <= symbol_number + 7'd1;
    end

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            fill_buf <= 1'b0;
            capture_symbol <= 7'd0;
            finish_symbol <= 7'd0;
        end else begin
            if (accept)
                capture_symbol <= symbol_number;
            if (last) begin
                fill_buf <= ~fill_buf;
                finish_symbol <= capture_symbol;
            end
        end
    end

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            full <= 2'b00;
        end else begin
            if (last & ~fill_buf)
                full[0] <= 1'b1;
            else if (free_en & ~free_buf)
                full[0] <= 1'b0;
            if (last & fill_buf)
                full[1] <= 1'b1;
            else if (free_en & free_buf)
                full[1] <= 1'b0;
        end
    end

    // COUNTERS
    always @(posedge clk_dsp) begin
        if (full_reset) begin
            drop_count <= 16'd0;
            symbol_count <= 16'd0;
        end else begin
            if (cut | refuse | abandon)
                drop_count <= drop_count + 16'd1;
            if (done_ack)
                symbol_count <= symbol_count + 16'd1;
        end
    end

    // KEPT SAMPLES AND RAMP
    reg        sample_valid;
    reg [1:0]  sample_class;
    reg        sample_last;
    reg        sample_buf;
    reg        sample_fetch;        // last sample of a word followed by an overlap word
    reg [31:0] sample_value;
    reg [11:0] sample_position;
    reg [11:0] position_next;
    reg [14:0] ramp;                // rising weight, below 32768

    wire        region_first = (phase == DROP) & (hit_tail | hit_body);
    wire        ramp_first = ((phase == DROP) & hit_tail & ~hit_body) | ((phase == BODY) & hit_overlap);
    wire [11:0] position = region_first ? tail_position : position_next;
    wire        word_end = (position[2:0] == 3'd7);
    wire        fetch = keep & word_end & (((beat_phase == OVERLAP) & ~last) | ((beat_phase == BODY) & windowed & (position == {4'hf, ~rolloff_q})));

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            sample_valid <= 1'b0;
            sample_class <= CLASS_BODY;
            sample_last <= 1'b0;
            sample_buf <= 1'b0;
            sample_fetch <= 1'b0;
        end else begin
            sample_valid <= keep;
            sample_class <= (beat_phase == TAIL) ? CLASS_TAIL : ((beat_phase == OVERLAP) ? CLASS_OVERLAP : CLASS_BODY);
            sample_last <= last;
            sample_buf <= fill_buf;
            sample_fetch <= fetch;
        end
    end

    always @(posedge clk_dsp) begin
        sample_value <= beat_sample_q;
        sample_position <= position;
        if (keep)
            position_next <= position + 12'd1;
        if (keep & weighted)
            ramp <= ramp_first ? {5'd0, ramp_start} : ramp + {4'd0, ramp_step};
    end

    // WINDOW WEIGHTS
    reg        weigh_valid;
    reg [1:0]  weigh_class;
    reg        weigh_last;
    reg        weigh_buf;
    reg        weigh_fetch;
    reg [31:0] weigh_sample;
    reg [11:0] weigh_position;
    reg [15:0] weight;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            weigh_valid <= 1'b0;
            weigh_class <= CLASS_BODY;
            weigh_last <= 1'b0;
            weigh_buf <= 1'b0;
            weigh_fetch <= 1'b0;
        end else begin
            weigh_valid <= sample_valid;
            weigh_class <= sample_class;
            weigh_last <= sample_last;
            weigh_buf <= sample_buf;
            weigh_fetch <= sample_valid & sample_fetch;
        end
    end

    // Unweighted body samples take weight 32768, which returns them exactly.
    always @(posedge clk_dsp) begin
        weigh_sample <= sample_value;
        weigh_position <= sample_position;
        case (sample_class)
            CLASS_TAIL:    weight <= {1'b0, ramp};
            CLASS_OVERLAP: weight <= 16'd32768 - {1'b0, ramp};
            default:       weight <= 16'd32768;
        endcase
    end

    // MULTIPLIERS
    wire [15:0] product_i;
    wire [15:0] product_q;

    window_multiply u_multiply_i (
        .clk     (clk_dsp),
        .sample  (weigh_sample[31:16]),
        .weight  (weight),
        .product (product_i)
    );

    window_multiply u_multiply_q (
        .clk     (clk_dsp),
        .sample  (weigh_sample[15:0]),
        .weight  (weight),
        .product (product_q)
    );

    reg        partial_valid;
    reg [1:0]  partial_class;
    reg        partial_last;
    reg        partial_buf;
    reg [11:0] partial_position;
    reg        scaled_valid;
    reg [1:0]  scaled_class;
    reg        scaled_last;
    reg        scaled_buf;
    reg [11:0] scaled_position;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            partial_valid <= 1'b0;
            partial_class <= CLASS_BODY;
            partial_last <= 1'b0;
            partial_buf <= 1'b0;
            scaled_valid <= 1'b0;
            scaled_class <= CLASS_BODY;
            scaled_last <= 1'b0;
            scaled_buf <= 1'b0;
        end else begin
            partial_valid <= weigh_valid;
            partial_class <= weigh_class;
            partial_last <= weigh_last;
            partial_buf <= weigh_buf;
            scaled_valid <= partial_valid;
            scaled_class <= partial_class;
            scaled_last <= partial_last;
            scaled_buf <= partial_buf;
        end
    end

    always @(posedge clk_dsp) begin
        partial_position <= weigh_position;
        scaled_position <= partial_position;
    end

    // WINDOW READ-MODIFY-WRITE
    // The stored tail of an overlap word is read while the word before it
    // is still in the multipliers, and lands in its register on the edge
    // where that word completes. Reads and writes are tied to word ends,
    // which come eight or more cycles apart, so they never meet on a macro.
    reg       fetch_read;           // macro reads the stored tail this cycle
    reg       fetch_data;           // read data valid this cycle
    reg       fetch_buf;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            fetch_read <= 1'b0;
            fetch_data <= 1'b0;
            fetch_buf <= 1'b0;
        end else begin
            fetch_read <= weigh_fetch;
            fetch_data <= fetch_read;
            if (weigh_fetch)
                fetch_buf <= weigh_buf;
        end
    end

    wire        stored_clk;
    reg [255:0] stored;

    clock_gate u_stored_gate (
        .clk         (clk_dsp),
        .enable      (fetch_data),
        .test_enable (scan_en),
        .gated_clk   (stored_clk)
    );

    // Overlap words are the last 28 at most, so they are always in macro 1.
    always @(posedge stored_clk) begin
        stored <= fetch_buf ? mem_rdata[1023:768] : mem_rdata[511:256];
    end

    // The rising and falling weights of one position sum to 32768, so tail
    // plus body stays within 16 bits and the saturation is left out.
    wire [31:0] tail_lane = stored[32*scaled_position[2:0] +: 32];
    wire        overlap = (scaled_class == CLASS_OVERLAP);
    wire [15:0] packed_i = product_i + (overlap ? tail_lane[31:16] : 16'd0);
    wire [15:0] packed_q = product_q + (overlap ? tail_lane[15:0] : 16'd0);

    // WORD PACKING
    // Positions are word aligned in every region, so eight shifts always
    // leave sample k in lane k & 7. The macro takes its write data from
    // here in the cycle after the word completes.
    wire        pack_clk;
    reg [255:0] pack;

    clock_gate u_pack_gate (
        .clk         (clk_dsp),
        .enable      (scaled_valid),
        .test_enable (scan_en),
        .gated_clk   (pack_clk)
    );

    always @(posedge pack_clk) begin
        pack <= {packed_i, packed_q, pack[255:32]};
    end

    assign mem_wdata = pack;

    // MACRO ACCESS
    wire       complete = scaled_valid & (scaled_position[2:0] == 3'd7);
    reg  [3:0] engine_hit;
    reg  [3:0] write_hit;
    reg  [3:0] fetch_hit;
    reg [31:0] address_next;

    always @(*) begin
        for (macro = 0; macro < 4; macro = macro + 1) begin
            engine_hit[macro] = read_en & (read_buf == macro[1]) & (read_word[8] == macro[0]);
            write_hit[macro] = complete & (scaled_buf == macro[1]) & (scaled_position[11] == macro[0]);
            fetch_hit[macro] = weigh_fetch & (weigh_buf == macro[1]) & macro[0];
            if (write_hit[macro])
                address_next[8*macro +: 8] = scaled_position[10:3];
            else if (fetch_hit[macro])
                address_next[8*macro +: 8] = weigh_position[10:3] + 8'd1;
            else
                address_next[8*macro +: 8] = read_word[7:0];
        end
    end

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            mem_ce <= 4'd0;
            mem_we <= 4'd0;
        end else begin
            mem_ce <= engine_hit | write_hit | fetch_hit;
            mem_we <= write_hit;
        end
    end

    always @(posedge clk_dsp) begin
        mem_addr <= address_next;
    end

    // HEADROOM AND ANNOUNCEMENT
    reg access_write;
    reg access_first;
    reg access_last;
    reg access_buf;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            access_write <= 1'b0;
            access_first <= 1'b0;
            access_last <= 1'b0;
            access_buf <= 1'b0;
        end else begin
            access_write <= complete;
            access_first <= (scaled_position[11:3] == 9'd0);
            access_last <= scaled_last;
            access_buf <= scaled_buf;
        end
    end

    // Spare sign bits of the word being written: at least one, two, three
    reg [2:0] word_head;

    always @(*) begin
        word_head = 3'b111;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            word_head[0] = word_head[0] & (pack[16*lane+15] == pack[16*lane+14]);
            word_head[1] = word_head[1] & (pack[16*lane+15] == pack[16*lane+14]) & (pack[16*lane+14] == pack[16*lane+13]);
            word_head[2] = word_head[2] & (pack[16*lane+15] == pack[16*lane+14]) & (pack[16*lane+14] == pack[16*lane+13]) & (pack[16*lane+13] == pack[16*lane+12]);
        end
    end

    // Tail words are written before body word 0, which restarts the flags,
    // so only final values count.
    reg  [2:0] symbol_head;
    wire [2:0] symbol_head_next = access_first ? word_head : (symbol_head & word_head);
    wire       finish = access_write & access_last;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            symbol_head <= 3'b111;
            done_pending <= 1'b0;
            done_buf <= 1'b0;
            done_symbol <= 7'd0;
            done_headroom <= 2'd0;
        end else begin
            if (access_write)
                symbol_head <= symbol_head_next;
            if (finish) begin
                done_pending <= 1'b1;
                done_buf <= access_buf;
                done_symbol <= finish_symbol;
                done_headroom <= symbol_head_next[2] ? 2'd3 : (symbol_head_next[1] ? 2'd2 : {1'b0, symbol_head_next[0]});
            end else if (done_ack) begin
                done_pending <= 1'b0;
            end
        end
    end

    // ENGINE READ DATA
    reg       read_1;
    reg       read_2;
    reg [1:0] read_1_select;
    reg [1:0] read_2_select;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            read_1 <= 1'b0;
            read_2 <= 1'b0;
        end else begin
            read_1 <= read_en;
            read_2 <= read_1;
        end
    end

    always @(posedge clk_dsp) begin
        read_1_select <= {read_buf, read_word[8]};
        read_2_select <= read_1_select;
    end

    wire        read_clk;
    reg [255:0] read_data_q;

    clock_gate u_read_gate (
        .clk         (clk_dsp),
        .enable      (read_2),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        read_data_q <= mem_rdata[read_2_select*256 +: 256];
    end

    assign read_data = read_data_q;

    assign busy = (phase != IDLE) | sample_valid | weigh_valid | partial_valid | scaled_valid
                | access_write | done_pending;

endmodule

// Subcarrier readout from the result buffer into the clk_est pair stream.
module readout (
    input  wire         clk_dsp,
    input  wire         dsp_reset,
    input  wire         clk_est,
    input  wire         est_reset,
    input  wire         est_port_reset, // one edge ahead of est_reset
    input  wire         scan_en,

    // SYMBOL FROM THE TRANSFORM, CLK_DSP
    input  wire         start,          // pulse, the result is complete in set 1
    input  wire [1:0]   channel,        // held from before start to done
    input  wire [6:0]   symbol,
    input  wire [4:0]   exponent,
    output reg          done,           // pulse, last pair issued or symbol dropped

    // SET 1 READ REQUEST, LOADED INTO THE MACRO REGISTERS
    output wire         read_request,
    output wire [7:0]   read_addr_0,    // bank 0 address
    output wire [7:0]   read_addr_1,    // bank 1 address
    input  wire [255:0] read_data_0,    // bank 0 rdata, the cycle after the macro edge
    input  wire [255:0] read_data_1,

    // PAIR STREAM, CLK_EST
    output reg          bur_valid,
    output reg  [63:0]  bur_data,
    output reg  [15:0]  bur_tag,
    input  wire         bur_ready
);

    localparam SKID_DEPTH = 6;
    localparam IN_FLIGHT  = 3;          // pairs issued but not yet counted in the skid buffer

    // CLK_EST PHASE IN CLK_DSP
    // est_toggle flips at every clk_est edge. Two clk_dsp samples of it
    // differ in the cycle that ends at a clk_est edge, so est_slot (one
    // register later) is high in the cycle that starts at a clk_est edge.
    // The read register loads at the end of that cycle, one clk_dsp period
    // ahead of the next clk_est edge.
    reg  est_toggle;                    // clk_est
    reg  toggle_seen;
    reg  toggle_seen_last;
    reg  est_slot;
    reg  est_reset_seen;
    reg  room;                          // clk_est, the skid buffer can take IN_FLIGHT more pairs

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            toggle_seen      <= 1'b0;
            toggle_seen_last <= 1'b0;
            est_slot         <= 1'b0;
            est_reset_seen   <= 1'b0;
        end else begin
            toggle_seen      <= est_toggle;
            toggle_seen_last <= toggle_seen;
            est_slot         <= toggle_seen ^ toggle_seen_last;
            est_reset_seen   <= est_reset;
        end
    end

    // PAIR SEQUENCE
    // Bins 2i and 2i+1 sit at digit-reversed indices 1024 apart, so their
    // words differ in bit 7 and always lie in opposite banks. One read of
    // both banks fetches a pair.
    reg        active;
    reg        started;
    reg [10:0] pair;

    // An est_reset drops a symbol only once its first pair has been issued.
    // A result that is still waiting for its first pair keeps waiting.
    wire issue     = active && est_slot && room && !est_reset_seen;
    wire last_pair = (pair == 11'd2047);
    wire abort     = active && started && est_reset_seen;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            active  <= 1'b0;
            started <= 1'b0;
            pair    <= 11'd0;
            done    <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                active  <= 1'b1;
                started <= 1'b0;
                pair    <= 11'd0;
            end else if (abort) begin
                active <= 1'b0;
                done   <= 1'b1;
            end else if (issue) begin
                started <= 1'b1;
                pair    <= pair + 11'd1;
                if (last_pair) begin
                    active <= 1'b0;
                    done   <= 1'b1;
                end
            end
        end
    end

    wire [11:0] even_bin   = {pair, 1'b0};
    wire [11:0] even_index = {even_bin[1:0], even_bin[3:2], even_bin[5:4],
                              even_bin[7:6], even_bin[9:8], even_bin[11:10]};
    wire [8:0]  even_word  = even_index[11:3];
    wire        even_bank  = ^even_word;
    wire [7:0]  even_addr  = even_word[8:1];
    wire [7:0]  odd_addr   = even_addr | 8'h40;

    assign read_request = issue;
    assign read_addr_0  = even_bank ? odd_addr : even_addr;
    assign read_addr_1  = even_bank ? even_addr : odd_addr;

    // READ PIPELINE
    reg        issued_valid;
    reg [2:0]  issued_lane;
    reg        issued_bank;
    reg [15:0] issued_tag;
    reg        fetched_valid;
    reg [2:0]  fetched_lane;
    reg        fetched_bank;
    reg [15:0] fetched_tag;

    wire [15:0] tag_next = {channel, (pair == 11'd0), last_pair, exponent, symbol};

    always @(posedge clk_dsp) begin
        if (dsp_reset || est_reset_seen) begin
            issued_valid  <= 1'b0;
            fetched_valid <= 1'b0;
        end else begin
            issued_valid  <= issue;
            fetched_valid <= issued_valid;
        end
    end

    always @(posedge clk_dsp) begin
        issued_lane  <= even_index[2:0];
        issued_bank  <= even_bank;
        issued_tag   <= tag_next;
        fetched_lane <= issued_lane;
        fetched_bank <= issued_bank;
        fetched_tag  <= issued_tag;
    end

    // READ REGISTER, CLK_DSP
    // Loaded only in est_slot cycles, so it is stable across every clk_est
    // edge. The clk_est capture register below takes it with no logic between.
    // The read register holds the complement of the pair, because the kit's
    // flops have only QN: its QN then drives the capture register's D directly,
    // where a true copy would put an inverter into the handoff.
    reg         pair_valid;         // low while a pair is held
    reg [63:0]  pair_data;
    reg [15:0]  pair_tag;

    wire [255:0] even_word_data = fetched_bank ? read_data_1 : read_data_0;
    wire [255:0] odd_word_data  = fetched_bank ? read_data_0 : read_data_1;
    wire         pair_load      = est_slot && fetched_valid;

    always @(posedge clk_dsp) begin
        if (dsp_reset || est_reset_seen)
            pair_valid <= 1'b1;
        else if (est_slot)
            pair_valid <= ~fetched_valid;
    end

    wire pair_clock;

    clock_gate u_pair_gate (
        .clk         (clk_dsp),
        .enable      (pair_load),
        .test_enable (scan_en),
        .gated_clk   (pair_clock)
    );

    always @(posedge pair_clock) begin
        pair_data <= ~{odd_word_data[32 * fetched_lane +: 32],
                       even_word_data[32 * fetched_lane +: 32]};
        pair_tag  <= ~fetched_tag;
    end

    // CAPTURE REGISTER, CLK_EST
    reg         capture_valid;
    reg [63:0]  capture_data;
    reg [15:0]  capture_tag;

    always @(posedge clk_est) begin
        capture_valid <= ~pair_valid;
        capture_data  <= ~pair_data;
        capture_tag   <= ~pair_tag;
    end

    // SKID BUFFER
    // A pair issued after clk_est edge e is pushed at edge e+3, so the
    // buffer must hold IN_FLIGHT more pairs whenever room is granted.
    reg [2:0]  skid_write;
    reg [2:0]  skid_read;
    reg [3:0]  skid_count;

    wire push      = capture_valid && !est_reset;
    wire out_free  = !bur_valid || bur_ready;
    wire pop       = out_free && (skid_count != 4'd0);
    wire [3:0] skid_count_next = skid_count + {3'd0, push} - {3'd0, pop};

    always @(posedge clk_est) begin
        if (est_reset) begin
            est_toggle <= 1'b0;
            skid_write <= 3'd0;
            skid_read  <= 3'd0;
            skid_count <= 4'd0;
            room       <= 1'b0;
        end else begin
            est_toggle <= !est_toggle;
            if (push)
                skid_write <= (skid_write == SKID_DEPTH - 1) ? 3'd0 : skid_write + 3'd1;
            if (pop)
                skid_read <= (skid_read == SKID_DEPTH - 1) ? 3'd0 : skid_read + 3'd1;
            skid_count <= skid_count_next;
            room       <= (skid_count_next <= SKID_DEPTH - IN_FLIGHT);
        end
    end

    // bur_valid clears one clk_est edge before the skid buffer behind it.
    always @(posedge clk_est) begin
        if (est_port_reset)
            bur_valid <= 1'b0;
        else if (out_free)
            bur_valid <= (skid_count != 4'd0);
    end

    wire [80*SKID_DEPTH-1:0] skid;

    genvar entry;
    generate
        for (entry = 0; entry < SKID_DEPTH; entry = entry + 1) begin : g_skid
            wire       entry_clock;
            reg [79:0] held;

            clock_gate u_entry_gate (
                .clk         (clk_est),
                .enable      (push && (skid_write == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock)
                held <= {capture_tag, capture_data};

            assign skid[80*entry +: 80] = held;
        end
    endgenerate

    // OUTPUT REGISTERS
    wire output_clock;

    clock_gate u_output_gate (
        .clk         (clk_est),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    reg [79:0] skid_head;
    integer    slot;

    always @(*) begin
        skid_head = skid[0 +: 80];
        for (slot = 1; slot < SKID_DEPTH; slot = slot + 1)
            if (skid_read == slot[2:0])
                skid_head = skid[80*slot +: 80];
    end

    always @(posedge output_clock)
        {bur_tag, bur_data} <= skid_head;

endmodule

// Probe averaging, coefficient update and coefficient reads in the estimator domain.
module probe_estimator #(
    parameter LANES = 2
) (
    input  wire         clk_est,
    input  wire         est_reset,
    input  wire         ctl_reset,        // clk_ctl register
    input  wire         dsp_reset,        // clk_dsp register
    input  wire         scan_en,

    // SUBCARRIER STREAM
    input  wire         str_valid,
    input  wire         str_ready,
    input  wire [63:0]  str_data,
    input  wire [15:0]  str_tag,

    // REQUESTS FROM CLK_CTL
    input  wire         arm_toggle,
    input  wire [1:0]   arm_chan,
    input  wire [6:0]   arm_symbol,
    input  wire [7:0]   arm_count,
    input  wire [15:0]  arm_seed,
    input  wire [2:0]   arm_shift,
    output reg          arm_ack,
    input  wire         update_toggle,
    output reg          update_ack,
    output reg  [2:0]   update_result,
    input  wire         coef_rd_toggle,
    input  wire [10:0]  coef_rd_pair,
    output reg          coef_rd_ack,
    output reg  [63:0]  coef_rd_data,
    output wire [31:0]  status,

    // PATTERN-FREE STREAM TO THE TIMING ESTIMATOR
    output reg          h_valid,
    output reg  [63:0]  h_data,
    output reg          h_first,
    output reg          h_last,
    output reg          probe_start,
    output reg          probe_end,
    output reg          probe_abort
);

    // Lane results are written back WRITE_DELAY cycles after the read of
    // their word. Reads are scheduled on even cycles of the update, so the
    // delay must be odd to keep every write clear of every read.
    localparam LANE_LATENCY = 14;
    localparam WRITE_DELAY  = LANE_LATENCY + 11;
    localparam LAST_ROUND   = 511 / LANES;
    localparam LAST_LANE    = 511 % LANES;
    localparam LAST_WRITE   = 8 * LAST_ROUND + 2 * LAST_LANE;

    localparam [31:0] LANE_NUMBER  = LANES;
    localparam [31:0] WRITE_NUMBER = LAST_WRITE + 1;
    localparam [31:0] DELAY_NUMBER = WRITE_DELAY;
    localparam [10:0] LANE_COUNT   = LANE_NUMBER[10:0];
    localparam [12:0] WRITE_START  = DELAY_NUMBER[12:0];
    localparam [12:0] WRITE_END    = WRITE_NUMBER[12:0];

    localparam RESULT_OK      = 3'd0;
    localparam RESULT_BUSY    = 3'd5;
    localparam RESULT_NO_DATA = 3'd6;


    // CROSSING REGISTERS
    reg arm_toggle_q;
    reg update_toggle_q;
    reg coef_rd_toggle_q;
    reg ctl_reset_q;
    reg dsp_reset_q;

    // The reset copies run through a reset of this domain, so that a full
    // reset can be told from a reset of clk_est alone.
    always @(posedge clk_est) begin
        if (est_reset) begin
            arm_toggle_q <= 1'b0;
            update_toggle_q <= 1'b0;
            coef_rd_toggle_q <= 1'b0;
        end else begin
            arm_toggle_q <= arm_toggle;
            update_toggle_q <= update_toggle;
            coef_rd_toggle_q <= coef_rd_toggle;
        end
        ctl_reset_q <= ctl_reset;
        dsp_reset_q <= dsp_reset;
    end

    wire handshake_reset = est_reset | ctl_reset_q;
    wire full_reset = est_reset & ctl_reset_q;

    // STATE
    reg         armed;
    reg         in_symbol;            // a window symbol is being received
    reg  [5:0]  next_distance;        // lowest window position not yet used
    reg  [10:0] pair_index;
    reg  [15:0] pattern;
    reg  [7:0]  averaged;
    reg  [4:0]  exponent;
    reg  [4:0]  symbol_exponent;
    reg  [10:0] symbol_mode;          // load flag, average shift, measurement shift
    reg         estimates_valid;
    reg         coef_valid;
    reg         aborted;
    reg         update_running;
    reg         coef_busy;

    // ARM PARAMETERS
    reg  [1:0]  probe_chan;
    reg  [6:0]  probe_symbol;
    reg  [7:0]  probe_count;
    reg  [15:0] probe_seed;
    reg  [2:0]  probe_shift;

    wire arm_pending = (arm_toggle_q != arm_ack) && !ctl_reset_q;
    wire arm_take = arm_pending && !update_running;
    wire arm_clock;

    clock_gate u_arm_gate (
        .clk         (clk_est),
        .enable      (arm_take | full_reset),
        .test_enable (scan_en),
        .gated_clk   (arm_clock)
    );

    always @(posedge arm_clock) begin
        if (full_reset) begin
            probe_chan <= 2'd0;
            probe_symbol <= 7'd0;
            probe_count <= 8'd0;
            probe_seed <= 16'd0;
            probe_shift <= 3'd0;
        end else begin
            probe_chan <= arm_chan;
            probe_symbol <= arm_symbol;
            probe_count <= arm_count;
            probe_seed <= arm_seed;
            probe_shift <= arm_shift;
        end
    end

    // STREAM INPUT REGISTERS
    reg         in_take;
    reg  [63:0] in_data;
    reg  [15:0] in_tag;

    always @(posedge clk_est) begin
        if (est_reset)
            in_take <= 1'b0;
        else
            in_take <= str_valid & str_ready;
        in_data <= str_data;
        in_tag <= str_tag;
    end

    // WINDOW CLASSIFICATION
    wire        in_first = in_tag[13];
    wire        in_last = in_tag[12];
    wire [4:0]  in_exponent = in_tag[11:7];
    wire [6:0]  distance = in_tag[6:0] - probe_symbol;
    wire        new_probe_symbol = in_take && in_first && armed && !in_symbol
                                   && !arm_take && (in_tag[15:14] == probe_chan)
                                   && !distance[6];
    wire        in_window = {2'b00, distance[5:0]} < probe_count;
    wire        symbol_start = new_probe_symbol && in_window && (distance[5:0] >= next_distance);
    wire        window_passed = new_probe_symbol && !in_window;
    wire        symbol_pair = in_take && in_symbol && !in_first && !arm_take;
    wire        window_pair = symbol_start || symbol_pair;
    wire [10:0] index = symbol_start ? 11'd0 : pair_index;
    wire        index_last = (index == 11'd2047);

    // A window symbol is cut short by a new first pair, a reset of the
    // transform side, or a last mark in the wrong place.
    wire        symbol_cut = in_symbol && !arm_take
                             && ((in_take && in_first) || dsp_reset_q);
    wire        bad_last = window_pair && (in_last != index_last);
    wire        probe_reset = armed && ctl_reset_q;
    wire        abort = symbol_cut || bad_last || probe_reset;
    wire        pair_accepted = window_pair && !abort;
    wire        symbol_done = pair_accepted && in_last;

    // EXPONENT ALIGNMENT
    wire        first_symbol = (averaged == 8'd0);
    wire [4:0]  aligned_exponent = (first_symbol || in_exponent > exponent) ? in_exponent : exponent;
    wire [10:0] start_mode = {first_symbol, aligned_exponent - exponent, aligned_exponent - in_exponent};
    wire [10:0] pair_mode = symbol_start ? start_mode : symbol_mode;

    // PATTERN REMOVAL
    function [15:0] pattern_step;
        input [15:0] state;
        begin
            pattern_step = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        end
    endfunction

    function [31:0] flip_entry;
        input [31:0] entry;
        input        flip;
        begin
            if (!flip)
                flip_entry = entry;
            else
                flip_entry = {(entry[31:16] == 16'h8000) ? 16'h7fff : 16'd0 - entry[31:16],
                              (entry[15:0] == 16'h8000) ? 16'h7fff : 16'd0 - entry[15:0]};
        end
    endfunction

    wire [15:0] pattern_now = symbol_start ? probe_seed : pattern;
    wire [15:0] pattern_half = pattern_step(pattern_now);
    wire [15:0] pattern_next = pattern_step(pattern_half);
    wire [63:0] measured = {flip_entry(in_data[63:32], pattern_half[0]),
                            flip_entry(in_data[31:0], pattern_now[0])};

    // PROBE CONTROL
    // A reset of clk_est alone ends an armed probe as aborted and keeps the
    // record of the last probe for status. A full reset clears it.
    always @(posedge clk_est) begin
        if (est_reset) begin
            armed <= 1'b0;
            in_symbol <= 1'b0;
            next_distance <= 6'd0;
            pair_index <= 11'd0;
            pattern <= 16'd0;
            symbol_exponent <= 5'd0;
            symbol_mode <= 11'd0;
            if (full_reset) begin
                averaged <= 8'd0;
                exponent <= 5'd0;
                aborted <= 1'b0;
            end else if (armed) begin
                aborted <= 1'b1;
            end
            arm_ack <= 1'b0;
            probe_start <= 1'b0;
            probe_end <= 1'b0;
            probe_abort <= 1'b0;
        end else begin
            probe_start <= 1'b0;
            probe_end <= 1'b0;
            probe_abort <= 1'b0;

            if (ctl_reset_q)
                arm_ack <= 1'b0;

            if (arm_take) begin
                armed <= 1'b1;
                in_symbol <= 1'b0;
                next_distance <= 6'd0;
                averaged <= 8'd0;
                exponent <= 5'd0;
                aborted <= 1'b0;
                arm_ack <= arm_toggle_q;
                probe_start <= 1'b1;
            end else if (abort) begin
                armed <= 1'b0;
                in_symbol <= 1'b0;
                aborted <= 1'b1;
                probe_abort <= 1'b1;
            end else begin
                if (symbol_start) begin
                    in_symbol <= 1'b1;
                    next_distance <= distance[5:0] + 6'd1;
                    symbol_exponent <= aligned_exponent;
                    symbol_mode <= start_mode;
                end

                if (pair_accepted) begin
                    pair_index <= index + 11'd1;
                    pattern <= pattern_next;
                end

                if (symbol_done) begin
                    in_symbol <= 1'b0;
                    averaged <= averaged + 8'd1;
                    exponent <= symbol_exponent;
                    if ({2'b00, next_distance} == probe_count) begin
                        armed <= 1'b0;
                        probe_end <= 1'b1;
                    end
                end

                if (window_passed) begin
                    armed <= 1'b0;
                    probe_end <= 1'b1;
                end
            end
        end
    end

    // PATTERN-FREE STREAM REGISTERS
    reg         stage1_valid;
    reg  [63:0] stage1_data;
    reg  [1:0]  stage1_slot;
    reg  [8:0]  stage1_word;
    reg  [10:0] stage1_mode;
    reg         stage2_valid;
    reg  [63:0] stage2_data;
    reg  [1:0]  stage2_slot;
    reg  [8:0]  stage2_word;
    reg  [10:0] stage2_mode;
    reg  [1:0]  h_slot;
    reg  [8:0]  h_word;
    reg  [10:0] h_mode;

    always @(posedge clk_est) begin
        if (est_reset) begin
            h_valid <= 1'b0;
            h_first <= 1'b0;
            h_last <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            h_valid <= pair_accepted;
            h_first <= symbol_start && pair_accepted;
            h_last <= symbol_done;
            stage1_valid <= h_valid;
            stage2_valid <= stage1_valid;
        end
        h_data <= measured;
        h_slot <= index[1:0];
        h_word <= index[10:2];
        h_mode <= pair_mode;
        stage1_data <= h_data;
        stage1_slot <= h_slot;
        stage1_word <= h_word;
        stage1_mode <= h_mode;
        stage2_data <= stage1_data;
        stage2_slot <= stage1_slot;
        stage2_word <= stage1_word;
        stage2_mode <= stage1_mode;
    end

    // AVERAGE
    function [15:0] average_component;
        input [15:0] stored;
        input [15:0] sample;
        input [10:0] mode;
        input [2:0]  weight;
        reg signed [15:0] stored_aligned;
        reg signed [15:0] sample_aligned;
        reg signed [16:0] difference;
        reg signed [16:0] step;
        reg               unused_carry;
        begin
            stored_aligned = $signed(stored) >>> mode[9:5];
            sample_aligned = $signed(sample) >>> mode[4:0];
            difference = {sample_aligned[15], sample_aligned} - {stored_aligned[15], stored_aligned};
            step = difference >>> weight;
            if (mode[10])
                average_component = sample;
            else
                {unused_carry, average_component} = {stored_aligned[15], stored_aligned} + step;
        end
    endfunction

    reg  [255:0] read_data;
    wire [63:0]  stored_pair = read_data[64 * stage2_slot +: 64];
    wire [63:0]  average_pair = {average_component(stored_pair[63:48], stage2_data[63:48], stage2_mode, probe_shift),
                                 average_component(stored_pair[47:32], stage2_data[47:32], stage2_mode, probe_shift),
                                 average_component(stored_pair[31:16], stage2_data[31:16], stage2_mode, probe_shift),
                                 average_component(stored_pair[15:0], stage2_data[15:0], stage2_mode, probe_shift)};

    // UPDATE CONTROL
    wire        coef_pending = (coef_rd_toggle_q != coef_rd_ack) && !ctl_reset_q;
    reg  [12:0] update_cycle;
    wire        average_idle = !in_symbol && !h_valid && !stage1_valid && !stage2_valid;
    wire        update_pending = (update_toggle_q != update_ack) && !ctl_reset_q && !update_running;
    wire        update_reject = update_pending && (armed || !estimates_valid);
    wire        update_start = update_pending && !armed && estimates_valid && average_idle
                               && !coef_busy && !coef_pending && !arm_pending;

    wire [12:0] write_cycle = update_cycle - WRITE_START;
    wire        write_phase = (update_cycle >= WRITE_START);
    wire        update_finish = update_running && write_phase && (write_cycle == WRITE_END);

    // Lane l reads word round * LANES + l on cycle 2l of each round of
    // eight, and the writes follow the same pattern WRITE_DELAY later.
    wire [9:0]  read_round = update_cycle[12:3];
    wire [1:0]  read_lane = update_cycle[2:1];
    wire [10:0] read_word = {1'b0, read_round} * LANE_COUNT + {9'd0, read_lane};
    wire        update_read = update_running && !update_cycle[0] && ({9'd0, read_lane} < LANE_COUNT)
                              && (read_word < 11'd512);
    wire [9:0]  write_round = write_cycle[12:3];
    wire [1:0]  write_lane = write_cycle[2:1];
    wire [10:0] write_word = {1'b0, write_round} * LANE_COUNT + {9'd0, write_lane};
    wire        update_write = update_running && write_phase && !write_cycle[0]
                               && ({9'd0, write_lane} < LANE_COUNT) && (write_word < 11'd512);

    always @(posedge clk_est) begin
        if (est_reset) begin
            update_running <= 1'b0;
            update_cycle <= 13'd0;
            update_ack <= 1'b0;
            update_result <= RESULT_OK;
            estimates_valid <= 1'b0;
            coef_valid <= 1'b0;
        end else begin
            if (update_running)
                update_cycle <= update_cycle + 13'd1;
            else
                update_cycle <= 13'd0;

            if (ctl_reset_q) begin
                update_ack <= 1'b0;
                if (update_running) begin
                    update_running <= 1'b0;
                    coef_valid <= 1'b0;
                end
            end else if (update_reject) begin
                update_ack <= update_toggle_q;
                update_result <= armed ? RESULT_BUSY : RESULT_NO_DATA;
            end else if (update_start) begin
                update_running <= 1'b1;
                estimates_valid <= 1'b0;
                coef_valid <= 1'b0;
            end else if (update_finish) begin
                update_running <= 1'b0;
                coef_valid <= 1'b1;
                update_ack <= update_toggle_q;
                update_result <= RESULT_OK;
            end

            // The first window symbol overwrites the coefficients.
            if (symbol_start && first_symbol)
                coef_valid <= 1'b0;

            if (arm_take) begin
                estimates_valid <= 1'b0;
            end else if (abort) begin
                estimates_valid <= 1'b0;
            end else if ((symbol_done && {2'b00, next_distance} == probe_count) || window_passed) begin
                estimates_valid <= symbol_done || (averaged != 8'd0);
            end
        end
    end

    // COEFFICIENT READ CONTROL
    // A coefficient read takes its bank in any cycle that averaging leaves
    // free, and returns past the read register, which averaging may hold.
    wire coef_bank = coef_rd_pair[2];

    // MEMORY REQUESTS
    // Averaging reads a word at its first pair and writes it after its last,
    // so a read and a write can meet in one cycle, always on different banks.
    // Update reads and writes fall on even and odd cycles.
    wire        average_read = pair_accepted && (index[1:0] == 2'd0) && !pair_mode[10];
    wire        average_write = stage2_valid && (stage2_slot == 2'd3);
    wire        main_read = average_read || update_read;
    wire [8:0]  main_word = average_read ? index[10:2] : read_word[8:0];
    wire        write_request = average_write || update_write;
    wire [8:0]  write_word_address = average_write ? stage2_word : write_word[8:0];
    wire        coef_bank_busy = (main_read && main_word[0] == coef_bank)
                                 || (write_request && write_word_address[0] == coef_bank);
    wire        coef_issue = coef_pending && !coef_busy && !update_running && !coef_bank_busy;

    wire bank0_read = (main_read && !main_word[0]) || (coef_issue && !coef_bank);
    wire bank1_read = (main_read && main_word[0]) || (coef_issue && coef_bank);
    wire bank0_write = write_request && !write_word_address[0];
    wire bank1_write = write_request && write_word_address[0];
    wire [7:0] bank0_read_address = (main_read && !main_word[0]) ? main_word[8:1] : coef_rd_pair[10:3];
    wire [7:0] bank1_read_address = (main_read && main_word[0]) ? main_word[8:1] : coef_rd_pair[10:3];

    // MACRO PORT REGISTERS
    reg         bank0_enable;
    reg         bank0_we;
    reg  [7:0]  bank0_address;
    reg         bank1_enable;
    reg         bank1_we;
    reg  [7:0]  bank1_address;
    reg         port_read;
    reg         port_bank;
    reg         port_update;
    reg  [1:0]  port_lane;
    reg         return_valid;
    reg         return_bank;
    reg         return_update;
    reg  [1:0]  return_lane;
    reg         read_fresh;
    reg         read_update;
    reg  [1:0]  read_lane_q;
    reg         coef_port;
    reg         coef_return;

    always @(posedge clk_est) begin
        if (est_reset) begin
            bank0_enable <= 1'b0;
            bank0_we <= 1'b0;
            bank1_enable <= 1'b0;
            bank1_we <= 1'b0;
            port_read <= 1'b0;
            return_valid <= 1'b0;
            read_fresh <= 1'b0;
            coef_port <= 1'b0;
            coef_return <= 1'b0;
        end else begin
            bank0_enable <= bank0_read || bank0_write;
            bank0_we <= bank0_write;
            bank1_enable <= bank1_read || bank1_write;
            bank1_we <= bank1_write;
            port_read <= main_read;
            return_valid <= port_read;
            read_fresh <= return_valid;
            coef_port <= coef_issue;
            coef_return <= coef_port;
        end
        bank0_address <= bank0_write ? write_word_address[8:1] : bank0_read_address;
        bank1_address <= bank1_write ? write_word_address[8:1] : bank1_read_address;
        port_bank <= main_word[0];
        port_update <= update_read;
        port_lane <= read_lane;
        return_bank <= port_bank;
        return_update <= port_update;
        return_lane <= port_lane;
        read_update <= return_update;
        read_lane_q <= return_lane;
    end

    // WRITE DATA
    // Averaging fills the write register a pair at a time, and the update
    // loads the whole word from the lane that finishes it.
    wire [256*LANES-1:0] lane_words;
    wire [1:0]           word_lane = ({9'd0, write_lane} < LANE_COUNT) ? write_lane : 2'd0;
    wire [255:0]         lane_word = lane_words[256 * word_lane +: 256];
    wire [255:0]         write_data;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_write_slot
            wire slot_clock;
            wire slot_load = update_write || (stage2_valid && stage2_slot == slot);

            clock_gate u_write_gate (
                .clk         (clk_est),
                .enable      (slot_load),
                .test_enable (scan_en),
                .gated_clk   (slot_clock)
            );

            reg  [63:0] slot_data;

            always @(posedge slot_clock) begin
                if (update_write)
                    slot_data <= lane_word[64 * slot +: 64];
                else
                    slot_data <= average_pair;
            end

            assign write_data[64 * slot +: 64] = slot_data;
        end
    endgenerate

    // ESTIMATE MACROS
    wire [255:0] bank0_rdata;
    wire [255:0] bank1_rdata;

    sram_256x256 u_estimate_b0 (
        .clk   (clk_est),
        .ce    (bank0_enable),
        .we    (bank0_we),
        .addr  (bank0_address),
        .wdata (write_data),
        .rdata (bank0_rdata)
    );

    sram_256x256 u_estimate_b1 (
        .clk   (clk_est),
        .ce    (bank1_enable),
        .we    (bank1_we),
        .addr  (bank1_address),
        .wdata (write_data),
        .rdata (bank1_rdata)
    );

    // READ REGISTER
    wire read_clock;

    clock_gate u_read_gate (
        .clk         (clk_est),
        .enable      (return_valid),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock) begin
        read_data <= return_bank ? bank1_rdata : bank0_rdata;
    end

    // COEFFICIENT READ RESPONSE
    reg  [2:0]   coef_select;          // bank and pair in the word
    wire [255:0] coef_word = coef_select[2] ? bank1_rdata : bank0_rdata;
    wire         coef_done = coef_busy && coef_return;
    wire         coef_clock;

    clock_gate u_coef_gate (
        .clk         (clk_est),
        .enable      (coef_done),
        .test_enable (scan_en),
        .gated_clk   (coef_clock)
    );

    always @(posedge coef_clock) begin
        coef_rd_data <= coef_word[64 * coef_select[1:0] +: 64];
    end

    always @(posedge clk_est) begin
        if (handshake_reset) begin
            coef_busy <= 1'b0;
            coef_rd_ack <= 1'b0;
            coef_select <= 3'd0;
        end else if (coef_issue) begin
            coef_busy <= 1'b1;
            coef_select <= coef_rd_pair[2:0];
        end else if (coef_done) begin
            coef_busy <= 1'b0;
            coef_rd_ack <= coef_rd_toggle_q;
        end
    end

    // COEFFICIENT LANES
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            reg  [255:0] source;
            reg  [223:0] collect;
            wire [31:0]  coefficient;
            wire         load = read_fresh && read_update && (read_lane_q == lane);

            // Idle lanes shift in zeros, so they settle and stop toggling.
            always @(posedge clk_est) begin
                if (load)
                    source <= read_data;
                else
                    source <= {32'd0, source[255:32]};
                collect <= {coefficient, collect[223:32]};
            end

            reciprocal_lane u_lane (
                .clk         (clk_est),
                .entry       (source[31:0]),
                .coefficient (coefficient)
            );

            assign lane_words[256 * lane +: 256] = {coefficient, collect};
        end
    endgenerate

    // STATUS
    assign status = {12'd0, aborted, exponent, update_running, coef_valid, estimates_valid,
                     averaged, probe_chan, armed};

endmodule

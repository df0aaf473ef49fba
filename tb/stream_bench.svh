    // CASE VECTORS
    logic [135:0] fe_mem [FE_DEPTH];        // bit 132 valid, 131:128 start, 127:0 data
    logic [79:0]  bur_mem [BUR_DEPTH];      // {tag, data}
    logic [127:0] twiddle_mem [256];
    logic [31:0]  config_mem [4];           // bit 31 enable, 25:16 CP, 7:0 roll-off
    logic [31:0]  counts_mem [4];           // status word 0, bits 31:0, at the end of the case
    logic [31:0]  length_mem [1];
    logic [63:0]  arm_mem [2];              // channel, arm word
    logic [63:0]  status_mem [1];
    logic [63:0]  coef_status_mem [1];
    logic [63:0]  offset_mem [1];
    logic [63:0]  coef_mem [PAIRS];
    string        case_name   = "";
    int           fe_lines    = 0;
    int           bur_lines   = 0;
    int           case_cp [4];
    int           case_marks [4];
    int           case_mark_line [4][NUMBERS];   // fe line of each fe_start mark
    int           case_end_line [4][NUMBERS];    // line after the symbol's last beat, -1 if cut
    int           case_pair_first [4][NUMBERS];  // index in chan_lines of pair 0, -1 if none
    int           chan_lines [4][$];             // bur lines of each channel, in order

    function automatic logic [31:0] read_length(string path);
        length_mem[0] = 32'd0;
        $readmemh(path, length_mem);
        return length_mem[0];
    endfunction

    function automatic void load_case(string name, bit with_probe);
        string folder;
        folder = {"tests/cases/", name, "/"};
        case_name = name;
        $readmemh("tests/cases/twiddle.hex", twiddle_mem);
        $readmemh({folder, "config.hex"}, config_mem);
        $readmemh({folder, "counts.hex"}, counts_mem);
        $readmemh({folder, "fe.hex"}, fe_mem);
        $readmemh({folder, "bur.hex"}, bur_mem);
        fe_lines = read_length({folder, "fe_len.hex"});
        bur_lines = read_length({folder, "bur_len.hex"});
        if (with_probe) begin
            $readmemh({folder, "arm.hex"}, arm_mem);
            $readmemh({folder, "status.hex"}, status_mem);
            $readmemh({folder, "coef_status.hex"}, coef_status_mem);
            $readmemh({folder, "offset.hex"}, offset_mem);
            $readmemh({folder, "coef.hex"}, coef_mem);
        end
        if (fe_lines <= 0 || fe_lines > FE_DEPTH || bur_lines <= 0 || bur_lines > BUR_DEPTH) begin
            fail($sformatf("case %s: %0d fe lines and %0d pairs do not fit the bench", name, fe_lines, bur_lines));
            end_run();
        end
        index_case();
    endfunction

    // Symbols are found from the fe lines alone (CP + 4096 valid beats after
    // fe_start), and every complete symbol of an enabled channel must have
    // exactly its 2,048 pairs in the case's stream.
    function automatic void index_case();
        int beats;
        int number;
        int index;
        logic [15:0] tag;
        for (int c = 0; c < 4; c++) begin
            case_cp[c] = config_mem[c][25:16];
            case_marks[c] = 0;
            chan_lines[c].delete();
            for (int s = 0; s < NUMBERS; s++) begin
                case_mark_line[c][s] = -1;
                case_end_line[c][s] = -1;
                case_pair_first[c][s] = -1;
            end
        end
        for (int line = 0; line < fe_lines; line++)
            if (fe_mem[line][132])
                for (int c = 0; c < 4; c++)
                    if (fe_mem[line][128 + c]) begin
                        if (case_marks[c] == NUMBERS) begin
                            fail("case has more symbols than the bench indexes");
                            return;
                        end
                        case_mark_line[c][case_marks[c]] = line;
                        case_marks[c]++;
                    end
        for (int c = 0; c < 4; c++)
            for (int s = 0; s < case_marks[c]; s++) begin
                beats = 0;
                for (int line = case_mark_line[c][s]; line < fe_lines; line++) begin
                    if (line > case_mark_line[c][s] && s + 1 < case_marks[c] && line == case_mark_line[c][s + 1])
                        break;
                    if (fe_mem[line][132])
                        beats++;
                    if (beats == case_cp[c] + SIZE) begin
                        case_end_line[c][s] = line + 1;
                        break;
                    end
                end
            end
        for (int line = 0; line < bur_lines; line++)
            chan_lines[bur_mem[line][79:78]].push_back(line);
        for (int c = 0; c < 4; c++) begin
            if (chan_lines[c].size() % PAIRS != 0)
                fail($sformatf("case %s: channel %0d has %0d pairs, not whole symbols", case_name, c, chan_lines[c].size()));
            for (int first = 0; first + PAIRS <= chan_lines[c].size(); first += PAIRS) begin
                tag = bur_mem[chan_lines[c][first]][79:64];
                number = tag[6:0];
                case_pair_first[c][number] = first;
                for (int i = 0; i < PAIRS; i++) begin
                    index = chan_lines[c][first + i];
                    if (bur_mem[index][79:64] !== {tag[15:14], i == 0, i == PAIRS - 1, tag[11:0]})
                        fail($sformatf("case %s: pair %0d of channel %0d symbol %0d has tag %h", case_name, i, c, number,
                                       bur_mem[index][79:64]));
                end
            end
            for (int s = 0; s < case_marks[c]; s++)
                if (case_end_line[c][s] < 0 && case_pair_first[c][s] >= 0)
                    fail($sformatf("case %s: channel %0d symbol %0d is cut in fe.hex but has pairs", case_name, c, s));
        end
    endfunction

    function automatic int symbol_lines(int c, int s);
        return case_end_line[c][s] - case_mark_line[c][s];
    endfunction

    // BENCH VIEW OF THE CONFIGURATION
    bit           bench_enabled [4];
    int           bench_cp [4];
    int           bench_rolloff [4];

    function automatic void reset_bench_config();
        for (int c = 0; c < 4; c++) begin
            bench_enabled[c] = 1'b0;
            bench_cp[c] = 96;
            bench_rolloff[c] = 0;
        end
    endfunction

    // SYMBOLS SENT, BY CHANNEL AND SYMBOL NUMBER
    localparam int PLAY_NONE     = 0;
    localparam int PLAY_OPEN     = 1;          // mark sent, beats still coming
    localparam int PLAY_EXPECTED = 2;          // complete on an enabled channel
    localparam int PLAY_IGNORED  = 3;          // complete on a disabled channel
    localparam int PLAY_CUT      = 4;          // cut short by the next mark

    int           marks_sent [4];
    int           play_state [4][NUMBERS];
    int           play_source [4][NUMBERS];    // case symbol behind the number, -1 if none
    bit           play_enabled [4][NUMBERS];
    bit           play_optional [4][NUMBERS];  // may be lost or cut by a reset or a drop
    longint       play_mark_cycle [4][NUMBERS];
    longint       play_last_cycle [4][NUMBERS];  // clk_dsp cycle of the last beat
    int           play_number [4];             // symbol being sent on each channel, -1 if none
    int           beats_left [4];
    int           expected_symbols = 0;        // complete, enabled, not optional

    // FE PROGRAM
    localparam int FE_INVALID = -1;            // beats with fe_valid low
    localparam int FE_JUNK    = -2;            // valid beats without marks
    localparam int FE_ZERO    = -3;            // a symbol of zero samples
    localparam int FE_IMPULSE = -4;            // zero samples but (1, 0) at body sample 0

    int           fe_segment_first [$];        // fe line, or one of the kinds above
    int           fe_segment_count [$];
    logic [3:0]   fe_segment_mask [$];
    int           fe_cursor        = 0;
    int           fe_remaining     = 0;
    int           fe_length        = 0;
    int           impulse_beat     = 0;
    logic [3:0]   fe_mask          = 4'd0;
    bit           fe_offered       = 1'b0;
    int           fe_offered_line  = -1;
    longint       fe_lines_queued  = 0;
    longint       fe_lines_taken   = 0;
    int           fe_watch_line    = -1;
    longint       fe_watch_cycle   = -1;

    function automatic void reset_stream_state();
        for (int c = 0; c < 4; c++) begin
            marks_sent[c] = 0;
            play_number[c] = -1;
            beats_left[c] = 0;
            rx_symbol[c] = -1;
            rx_index[c] = 0;
            rx_previous[c] = -1;
            for (int s = 0; s < NUMBERS; s++) begin
                play_state[c][s] = PLAY_NONE;
                play_source[c][s] = -1;
                play_enabled[c][s] = 1'b0;
                play_optional[c][s] = 1'b0;
                play_mark_cycle[c][s] = -1;
                play_last_cycle[c][s] = -1;
                rx_state[c][s] = RX_NONE;
                rx_first_cycle[c][s] = -1;
                rx_last_cycle[c][s] = -1;
                rx_exponent[c][s] = 0;
            end
        end
        expected_symbols = 0;
        received_symbols = 0;
    endfunction

    function automatic int case_symbol_at(int c, int line);
        for (int s = 0; s < case_marks[c]; s++)
            if (case_mark_line[c][s] == line)
                return s;
        return -1;
    endfunction

    // The beat offered since the last falling edge is taken at this rising
    // edge. It stays on the port until the falling edge but no longer counts
    // as offered, so fe_stop in this half cycle does not wait for it again.
    function automatic void fe_take();
        int s;
        if (!fe_offered)
            return;
        fe_offered = 1'b0;
        fe_lines_taken++;
        if (fe_offered_line >= 0 && fe_offered_line == fe_watch_line)
            fe_watch_cycle = dsp_cycle;
        if (!fe_valid || unchecked_traffic)
            return;
        for (int c = 0; c < 4; c++) begin
            if (fe_start[c]) begin
                if (play_number[c] >= 0) begin
                    play_state[c][play_number[c]] = PLAY_CUT;
                    play_number[c] = -1;
                end
                if (marks_sent[c] == NUMBERS)
                    fail("bench: symbol numbers wrapped within one run");
                s = marks_sent[c] % NUMBERS;
                marks_sent[c]++;
                play_number[c] = s;
                play_state[c][s] = PLAY_OPEN;
                play_source[c][s] = fe_offered_line >= 0 ? case_symbol_at(c, fe_offered_line) : fe_offered_line;
                play_enabled[c][s] = bench_enabled[c];
                play_mark_cycle[c][s] = dsp_cycle;
                beats_left[c] = bench_cp[c] + SIZE;
            end
            if (play_number[c] >= 0) begin
                beats_left[c]--;
                if (beats_left[c] == 0) begin
                    s = play_number[c];
                    play_number[c] = -1;
                    play_last_cycle[c][s] = dsp_cycle;
                    if (!play_enabled[c][s]) begin
                        play_state[c][s] = PLAY_IGNORED;
                    end else if (play_source[c][s] == FE_ZERO || play_source[c][s] == FE_IMPULSE) begin
                        play_state[c][s] = PLAY_EXPECTED;
                        if (!play_optional[c][s])
                            expected_symbols++;
                    end else if (play_source[c][s] < 0 || case_pair_first[c][play_source[c][s]] < 0) begin
                        play_state[c][s] = PLAY_IGNORED;
                        fail($sformatf("bench: channel %0d symbol %0d is complete but the case has no pairs for it", c, s));
                    end else begin
                        play_state[c][s] = PLAY_EXPECTED;
                        if (!play_optional[c][s])
                            expected_symbols++;
                    end
                end
            end
        end
    endfunction

    function automatic void fe_drive();
        logic [135:0] line;
        while (fe_remaining == 0 && fe_segment_count.size() > 0) begin
            fe_cursor = fe_segment_first.pop_front();
            fe_remaining = fe_segment_count.pop_front();
            fe_length = fe_remaining;
            fe_mask = fe_segment_mask.pop_front();
        end
        if (fe_remaining == 0) begin
            fe_offered = 1'b0;
            fe_offered_line = -1;
            fe_valid = 1'b0;
            fe_start = 4'd0;
            fe_data = {$urandom, $urandom, $urandom, $urandom};
            return;
        end
        if (fe_cursor <= FE_ZERO) begin
            line = {3'd0, 1'b1, fe_remaining == fe_length ? 4'hF : 4'h0, 128'd0};
            if (fe_cursor == FE_IMPULSE && fe_length - fe_remaining == impulse_beat)
                line[127:0] = {4{32'h0001_0000}};
            fe_offered_line = fe_cursor;
        end else if (fe_cursor < 0) begin
            line = {3'd0, fe_cursor == FE_JUNK, 4'd0, $urandom, $urandom, $urandom, $urandom};
            fe_offered_line = -1;
        end else begin
            line = fe_mem[fe_cursor];
            fe_offered_line = fe_cursor;
            fe_cursor++;
        end
        fe_remaining--;
        fe_offered = 1'b1;
        fe_valid = line[132];
        fe_start = line[131:128] & fe_mask;
        fe_data = line[127:0];
    endfunction

    function automatic void fe_play(int first, int count, logic [3:0] mask);
        fe_segment_first.push_back(first);
        fe_segment_count.push_back(count);
        fe_segment_mask.push_back(mask);
        fe_lines_queued += count;
    endfunction

    function automatic void fe_play_symbol(int c, int s);
        fe_play(case_mark_line[c][s], symbol_lines(c, s), 4'd1 << c);
    endfunction

    function automatic void fe_idle(int count, bit valid);
        fe_play(valid ? FE_JUNK : FE_INVALID, count, 4'd0);
    endfunction

    // Its transform is known without the model: all zero, or (1, 0) in
    // every bin, with exponent 0.
    function automatic void fe_play_synthetic(int c, bit impulse);
        impulse_beat = bench_cp[c];
        fe_play(impulse ? FE_IMPULSE : FE_ZERO, bench_cp[c] + SIZE, 4'd1 << c);
    endfunction

    // Drops what is left of the program; the beat on the port is still taken.
    function automatic void fe_stop();
        fe_segment_first.delete();
        fe_segment_count.delete();
        fe_segment_mask.delete();
        fe_remaining = 0;
        fe_lines_queued = fe_lines_taken + (fe_offered ? 1 : 0);
    endfunction

    task automatic fe_wait();
        while (fe_lines_taken < fe_lines_queued)
            @(posedge fe_clk);
    endtask

    task automatic fe_wait_lines(longint count);
        while (fe_lines_taken < count)
            @(posedge fe_clk);
    endtask

    // BURST RECEIVER
    localparam int RX_NONE    = 0;
    localparam int RX_PARTIAL = 1;
    localparam int RX_DONE    = 2;
    localparam int RX_CUT     = 3;

    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_SHARE  = 3;             // high in a set share of readout cycles

    int           ready_mode       = READY_HIGH;
    int           ready_percent    = 100;
    int           share_credit     = 0;
    bit           stream_lenient   = 1'b0;       // numbers may be skipped and symbols cut
    int           rx_symbol [4];
    int           rx_index [4];
    int           rx_previous [4];
    int           rx_state [4][NUMBERS];
    int           rx_exponent [4][NUMBERS];
    longint       rx_first_cycle [4][NUMBERS];
    longint       rx_last_cycle [4][NUMBERS];
    int           received_symbols = 0;
    longint       pairs_received   = 0;
    longint       last_pair_cycle  = 0;
    longint       readout_cycles   = 0;
    longint       readout_ready    = 0;
    int           pair_failures    = 0;
    bit           bur_offer_held   = 1'b0;
    logic [79:0]  bur_offer        = 80'd0;
    int           est_low_edges    = 0;

    function automatic void burst_edge();
        if (checks_on) begin
            if (bur_offer_held && (!s_bur_valid || {s_bur_tag, s_bur_data} !== bur_offer))
                fail("bur_valid fell or the pair changed before it was taken");
            if (est_low_edges >= 3 && s_bur_valid)
                fail("bur_valid is high after the third clk_est edge of rst_est_n");
        end
        if (s_bur_valid) begin
            readout_cycles++;
            if (s_bur_ready)
                readout_ready++;
        end
        if (s_bur_valid && s_bur_ready)
            stream_pair(s_bur_tag, s_bur_data);
        bur_offer_held = s_bur_valid && !s_bur_ready && s_rst_est_n;
        bur_offer = {s_bur_tag, s_bur_data};
        est_low_edges = s_rst_est_n ? 0 : est_low_edges + 1;
    endfunction

    function automatic void burst_drive();
        case (ready_mode)
            READY_HIGH:   bur_ready = 1'b1;
            READY_LOW:    bur_ready = 1'b0;
            READY_RANDOM: bur_ready = $urandom_range(99) < ready_percent;
            default: begin
                // bur_valid here is already the offer of the next clk_est edge
                bur_ready = 1'b1;
                if (bur_valid) begin
                    share_credit += 100 - ready_percent;
                    if (share_credit >= 100) begin
                        share_credit -= 100;
                        bur_ready = 1'b0;
                    end
                end
            end
        endcase
    endfunction

    function automatic int next_expected_number(int c);
        for (int s = rx_previous[c] + 1; s < marks_sent[c]; s++)
            if (play_state[c][s] == PLAY_EXPECTED || play_state[c][s] == PLAY_OPEN)
                return s;
        return -1;
    endfunction

    function automatic void pair_fail(string what);
        pair_failures++;
        if (pair_failures <= 8)
            fail(what);
        else
            failures++;
    endfunction

    function automatic void stream_pair(logic [15:0] tag, logic [63:0] data);
        int c;
        int s;
        int source;
        int line;
        logic [79:0] expected;
        c = tag[15:14];
        s = tag[6:0];
        pairs_received++;
        last_pair_cycle = dsp_cycle;
        if (unchecked_traffic)
            return;

        // first pair opens a symbol
        if (tag[13]) begin
            if (rx_symbol[c] >= 0) begin
                if (!stream_lenient || !play_optional[c][rx_symbol[c]])
                    pair_fail($sformatf("channel %0d symbol %0d ended after %0d pairs without its last pair",
                                        c, rx_symbol[c], rx_index[c]));
                rx_state[c][rx_symbol[c]] = RX_CUT;
                rx_symbol[c] = -1;
            end
            if (s >= marks_sent[c] || play_state[c][s] == PLAY_NONE || play_state[c][s] == PLAY_IGNORED
                || (play_state[c][s] == PLAY_CUT && !play_optional[c][s])) begin
                pair_fail($sformatf("channel %0d symbol %0d was never sent complete on an enabled channel (tag %h)", c, s, tag));
                return;
            end
            if (rx_state[c][s] != RX_NONE) begin
                pair_fail($sformatf("channel %0d symbol %0d arrived twice", c, s));
                return;
            end
            if (s <= rx_previous[c])
                pair_fail($sformatf("channel %0d symbol %0d arrived after symbol %0d", c, s, rx_previous[c]));
            else if (!stream_lenient && s != next_expected_number(c))
                pair_fail($sformatf("channel %0d symbol %0d arrived where symbol %0d was due", c, s, next_expected_number(c)));
            rx_previous[c] = s;
            rx_symbol[c] = s;
            rx_index[c] = 0;
            rx_state[c][s] = RX_PARTIAL;
            rx_first_cycle[c][s] = dsp_cycle;
        end else if (rx_symbol[c] != s) begin
            pair_fail($sformatf("channel %0d pair with tag %h outside an open symbol", c, tag));
            return;
        end

        // compare with the case
        source = play_source[c][s];
        if (source == FE_ZERO || source == FE_IMPULSE) begin
            expected = {2'(c), rx_index[c] == 0, rx_index[c] == PAIRS - 1, 5'd0, s[6:0],
                        source == FE_IMPULSE ? 64'h0001_0000_0001_0000 : 64'd0};
        end else if (source < 0 || case_pair_first[c][source] < 0 || rx_index[c] >= PAIRS) begin
            pair_fail($sformatf("channel %0d symbol %0d: pair %0d has nothing to compare with", c, s, rx_index[c]));
            return;
        end else begin
            line = chan_lines[c][case_pair_first[c][source] + rx_index[c]];
            expected = bur_mem[line];
            expected[70:64] = s[6:0];
        end
        if ({tag, data} !== expected)
            pair_fail($sformatf("channel %0d symbol %0d pair %0d: got tag %h data %h, expected tag %h data %h",
                                c, s, rx_index[c], tag, data, expected[79:64], expected[63:0]));
        rx_index[c]++;
        if (tag[12]) begin
            rx_state[c][s] = RX_DONE;
            rx_exponent[c][s] = tag[11:7];
            rx_last_cycle[c][s] = dsp_cycle;
            rx_symbol[c] = -1;
            if (!play_optional[c][s])
                received_symbols++;
        end
    endfunction

    // Every complete symbol of an enabled channel must have arrived whole,
    // unless a reset or a drop may have taken it. Returns symbols missing.
    function automatic int stream_missing(int c, bit report);
        int missing;
        missing = 0;
        for (int s = 0; s < marks_sent[c]; s++)
            if (play_state[c][s] == PLAY_EXPECTED && !play_optional[c][s] && rx_state[c][s] != RX_DONE) begin
                missing++;
                if (report)
                    fail($sformatf("channel %0d symbol %0d was sent but its pairs did not all arrive", c, s));
            end
        if (report && rx_symbol[c] >= 0 && !play_optional[c][rx_symbol[c]])
            fail($sformatf("channel %0d symbol %0d is still open", c, rx_symbol[c]));
        return missing;
    endfunction

    function automatic int count_cut(int c);
        int count;
        count = 0;
        for (int s = 0; s < marks_sent[c]; s++)
            if (play_state[c][s] == PLAY_CUT && play_enabled[c][s])
                count++;
        return count;
    endfunction

    function automatic int count_received(int c);
        int count;
        count = 0;
        for (int s = 0; s < marks_sent[c]; s++)
            if (rx_state[c][s] == RX_DONE)
                count++;
        return count;
    endfunction

    // STREAM WAITS
    task automatic wait_stream(longint cycles);
        longint limit;
        limit = dsp_cycle + cycles;
        while ((fe_lines_taken < fe_lines_queued || received_symbols < expected_symbols) && dsp_cycle < limit)
            @(posedge ctl_tick);
        if (fe_lines_taken < fe_lines_queued || received_symbols < expected_symbols)
            fail($sformatf("stream: %0d of %0d symbols arrived within %0d clk_dsp cycles", received_symbols,
                           expected_symbols, cycles));
    endtask

    // Waits until no pair has moved for the given number of clk_dsp cycles.
    task automatic wait_quiet(longint quiet, longint cycles);
        longint limit;
        limit = dsp_cycle + cycles;
        while ((fe_lines_taken < fe_lines_queued || dsp_cycle - last_pair_cycle < quiet) && dsp_cycle < limit)
            @(posedge ctl_tick);
        if (dsp_cycle >= limit)
            fail("stream did not go quiet");
    endtask

    task automatic wait_pairs(int c, int s, int count, longint cycles);
        longint limit;
        limit = dsp_cycle + cycles;
        while (!(rx_symbol[c] == s && rx_index[c] >= count) && rx_state[c][s] != RX_DONE && dsp_cycle < limit)
            @(posedge est_tick);
        if (!(rx_symbol[c] == s && rx_index[c] >= count) && rx_state[c][s] != RX_DONE)
            fail($sformatf("channel %0d symbol %0d: %0d pairs did not arrive", c, s, count));
    endtask

    task automatic wait_symbol(int c, int s, longint cycles);
        longint limit;
        limit = dsp_cycle + cycles;
        while (rx_state[c][s] != RX_DONE && dsp_cycle < limit)
            @(posedge ctl_tick);
        if (rx_state[c][s] != RX_DONE)
            fail($sformatf("channel %0d symbol %0d did not arrive whole", c, s));
    endtask

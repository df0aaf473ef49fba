    // FE_CLK PERIOD OF EACH RUN
    // One channel at 2.5 clk_dsp cycles a beat loads the engine as four
    // channels do at 102.4 MHz, and a case with at most two symbols on each
    // channel can never run out of capture buffers.
    function automatic real fe_period_of(string name);
        case (name)
            "workload": return 9.765625;
            "window":   return 2.0 * dsp_period;
            "mixed":    return 10.0 * dsp_period;
            "reset_fe": return 4.0 * dsp_period;
            default:    return 2.5 * dsp_period;
        endcase
    endfunction

    function automatic longint lines_cycles(longint lines);
        return $rtoi(lines * fe_period / dsp_period) + 60000;
    endfunction

    // WORKLOAD
    task automatic run_workload();
        int channel;
        int last;
        longint four_channel;
        longint transform;
        longint update;
        watchdog_limit = 400000;
        start_run("workload", 1, 1);
        channel = arm_mem[0];
        arm_probe(channel, arm_mem[1], OK);

        // four aligned channels
        last = case_marks[0] - 1;
        fe_watch_line = 0;
        for (int c = 0; c < 4; c++)
            if (case_end_line[c][last] - 1 > fe_watch_line)
                fe_watch_line = case_end_line[c][last] - 1;
        fe_play(0, fe_lines, 4'hF);
        wait_stream(lines_cycles(fe_lines));
        four_channel = 0;
        for (int c = 0; c < 4; c++)
            if (rx_last_cycle[c][last] - fe_watch_cycle > four_channel)
                four_channel = rx_last_cycle[c][last] - fe_watch_cycle;
        $display("FIGURE four_channel_cycles %0d", four_channel);
        if (four_channel > 40960)
            fail($sformatf("four aligned channels took %0d clk_dsp cycles, bound 40960", four_channel));
        dsp_cycles(1000);
        check_case_counts();

        // probe, update, coefficients and offset
        check_probe_status(channel, status_mem[0]);
        start_update(OK);
        update = 2 * reply_latency;
        $display("FIGURE update_cycles %0d", update);
        if (update > 4160)
            fail($sformatf("update took %0d clk_est cycles, bound 4160", update));
        check_probe_status(channel, coef_status_mem[0]);
        check_coefficients(0, PAIRS);
        check_offset(offset_mem[0]);

        // one isolated symbol
        fe_play_symbol(0, 0);
        wait_symbol(0, case_marks[0], lines_cycles(symbol_lines(0, 0)));
        transform = rx_first_cycle[0][case_marks[0]] - play_last_cycle[0][case_marks[0]];
        $display("FIGURE transform_cycles %0d", transform);
        if (transform > 6400)
            fail($sformatf("isolated symbol took %0d clk_dsp cycles to its first pair, bound 6400", transform));
        dsp_cycles(1000);
        for (int c = 0; c < 4; c++)
            stream_missing(c, 1);
        check_counts(0, case_marks[0] + 1, 0);
    endtask

    // CASES PLAYED AS THEY ARE
    task automatic run_case_only(string name);
        watchdog_limit = 300000;
        start_run(name, 0, 1);
        fe_play(0, fe_lines, 4'hF);
        wait_stream(lines_cycles(fe_lines));
        dsp_cycles(2000);
        for (int c = 0; c < 4; c++)
            stream_missing(c, 1);
        check_case_counts();
    endtask

    // Mixed prefixes with a register change at a set line, as the case has
    // it, and a prefix write in the middle of each channel's last symbol,
    // which must only take effect at a later fe_start.
    task automatic run_mixed();
        int change_line;
        int last;
        int lines [4];
        logic [31:0] second [4];
        watchdog_limit = 300000;
        start_run("mixed", 0, 1);
        $readmemh("tests/cases/mixed/config2.hex", second);
        change_line = read_length("tests/cases/mixed/config2_beat.hex");
        fe_play(0, fe_lines, 4'hF);

        fe_wait_lines(change_line);
        for (int c = 0; c < 4; c++)
            if (second[c] != config_mem[c])
                configure(c, second[c]);

        for (int c = 0; c < 4; c++) begin
            last = case_marks[c] - 1;
            lines[c] = (second[c][31] && last >= 0 && case_end_line[c][last] >= 0) ? case_mark_line[c][last] + 600 : -1;
        end
        for (int step = 0; step < 4; step++) begin
            int next;
            next = -1;
            for (int c = 0; c < 4; c++)
                if (lines[c] >= 0 && (next < 0 || lines[c] < lines[next]))
                    next = c;
            if (next >= 0) begin
                fe_wait_lines(lines[next]);
                write_config(next, 1, bench_cp[next] == 640 ? 400 : 640, OK);
                lines[next] = -1;
            end
        end

        wait_stream(lines_cycles(fe_lines));
        dsp_cycles(2000);
        for (int c = 0; c < 4; c++)
            stream_missing(c, 1);
        check_case_counts();
    endtask

    // PROBES IN A ROW
    task automatic run_probe();
        int channel;
        logic [63:0] again;
        watchdog_limit = 500000;
        start_run("probe", 1, 1);
        channel = arm_mem[0];
        start_update(NO_DATA);
        read_coefficients(0, PAIRS, NO_DATA);
        check_offset(64'd0);

        // first probe
        arm_probe(channel, arm_mem[1], OK);
        fe_play(0, fe_lines, 4'hF);
        wait_stream(lines_cycles(fe_lines));
        dsp_cycles(1000);
        check_case_counts();
        check_probe_status(channel, status_mem[0]);

        // the same symbols again with no update between: the first one
        // loads the average afresh
        again = arm_mem[1];
        again[6:0] = 7'(arm_mem[1][6:0] + marks_sent[channel]);
        arm_probe(channel, again, OK);
        fe_play(0, fe_lines, 4'hF);
        wait_stream(lines_cycles(fe_lines));
        dsp_cycles(1000);
        check_probe_status(channel, status_mem[0]);
        start_update(OK);
        check_probe_status(channel, coef_status_mem[0]);
        check_coefficients(0, PAIRS);
        check_coefficients(1000, 37);
        check_offset(offset_mem[0]);
        start_update(NO_DATA);

        // a probe over the same symbols after the update
        again = arm_mem[1];
        again[6:0] = 7'(arm_mem[1][6:0] + marks_sent[channel]);
        arm_probe(channel, again, OK);
        arm_probe(channel, again, BUSY);
        start_update(BUSY);
        check_coefficients(500, 64);
        fe_play(0, fe_lines, 4'hF);
        wait_stream(lines_cycles(fe_lines));
        dsp_cycles(1000);
        check_probe_status(channel, status_mem[0]);

        // update and coefficient read back to back
        build(OP_UPDATE, 0, 0, 0);
        issue(OK, 0, UPDATE_BOUND);
        build(OP_COEF, 0, 0, 1);
        add(64'(PAIRS) << 16);
        issue(OK, PAIRS);
        collect();
        collect();
        for (int j = 0; j < reply.size(); j++)
            if (reply[j] !== coef_mem[j]) begin
                fail($sformatf("probe after an update: coefficient pair %0d is %h, expected %h", j, reply[j], coef_mem[j]));
                break;
            end
        check_offset(offset_mem[0]);
        start_update(NO_DATA);
        check_probe_status(channel, coef_status_mem[0]);

        // a zero symbol, then an impulse
        synthetic_probe(channel, 1'b0);
        synthetic_probe(channel, 1'b1);

        // the lowest probe level, whose coefficients span exponents 4 to 15
        start_run("probe_low", 1, 1);
        channel = arm_mem[0];
        arm_probe(channel, arm_mem[1], OK);
        fe_play(0, fe_lines, 4'hF);
        wait_stream(lines_cycles(fe_lines));
        dsp_cycles(1000);
        check_case_counts();
        check_probe_status(channel, status_mem[0]);
        start_update(OK);
        check_probe_status(channel, coef_status_mem[0]);
        check_coefficients(0, PAIRS);
        check_offset(offset_mem[0]);
    endtask

    // BACKPRESSURE
    // The peaks case has one channel at CP 96, which at 2.5 clk_dsp cycles a
    // beat gives the engine the load of four channels at the shortest prefix.
    int           kept_total    = 0;
    int           dropped_total = 0;

    // Sorts the symbols from number first on into kept and dropped, and lets
    // the dropped ones go missing.
    function automatic void settle_drops(int first);
        for (int s = first; s < marks_sent[0]; s++)
            if (play_state[0][s] == PLAY_EXPECTED) begin
                if (rx_state[0][s] == RX_DONE) begin
                    kept_total++;
                end else if (rx_state[0][s] == RX_NONE) begin
                    dropped_total++;
                    play_optional[0][s] = 1'b1;
                    expected_symbols--;
                    $display("backpressure: symbol %0d dropped", s);
                end else begin
                    fail($sformatf("symbol %0d arrived only in part", s));
                end
            end
    endfunction

    task automatic run_backpressure();
        int averaged;
        int exponent;
        int first;
        real share;
        watchdog_limit = 500000;
        stream_lenient = 1'b1;
        start_run("peaks", 0, 1);
        arm_probe(0, arm_word(1, 4, 16'h1234, 1), OK);

        // bur_ready low from the first pair of symbol 0 for three symbols
        fe_play(0, fe_lines, 4'h1);
        fe_play_symbol(0, 0);
        fe_play_symbol(0, 1);
        wait_pairs(0, 0, 1, lines_cycles(symbol_lines(0, 0)));
        ready_mode = READY_LOW;
        dsp_cycles(31000);
        ready_mode = READY_HIGH;
        wait_quiet(16000, lines_cycles(fe_lines_queued - fe_lines_taken) + 40000);

        // dropped symbols never appear, their numbers are skipped
        settle_drops(0);
        $display("backpressure: %0d symbols kept, %0d dropped", kept_total, dropped_total);
        if (dropped_total == 0)
            fail("bur_ready held low for three symbols, yet no symbol was dropped");
        if (rx_state[0][marks_sent[0] - 1] != RX_DONE)
            fail("the last symbol after the drops did not arrive");
        check_counts(0, kept_total, dropped_total);

        // the probe window 1 to 4 counts only the symbols that arrived, and
        // with its last symbol dropped it ends at the next one
        averaged = 0;
        exponent = 0;
        for (int s = 1; s <= 4; s++)
            if (rx_state[0][s] == RX_DONE) begin
                averaged++;
                if (rx_exponent[0][s] > exponent)
                    exponent = rx_exponent[0][s];
            end
        if (averaged == 0 || averaged == 4)
            fail($sformatf("bench: %0d of the 4 symbols of the probe window arrived", averaged));
        read_status(0);
        check_word("status word 1 after a probe with drops", status_word[1],
                   64'(averaged) << 3 | 64'(1) << 11 | 64'(exponent) << 14, 64'hFFFF_FFFF_FFFF_FFFF);

        // a window whose symbols are all dropped ends at the next symbol that
        // arrives, with nothing averaged and nothing to update
        first = marks_sent[0];
        arm_probe(0, arm_word(first + 4, 2, 16'h4321, 1), OK);
        fe_play(0, fe_lines, 4'h1);
        wait_pairs(0, first, 1, lines_cycles(symbol_lines(0, 0)));
        ready_mode = READY_LOW;
        dsp_cycles(42000);
        ready_mode = READY_HIGH;
        wait_quiet(16000, lines_cycles(fe_lines_queued - fe_lines_taken) + 40000);
        settle_drops(first);
        for (int s = first + 4; s < first + 6; s++)
            if (rx_state[0][s] != RX_NONE)
                fail($sformatf("bench: symbol %0d of a window meant to be dropped arrived", s));
        read_status(0);
        check_word("status word 1 with the whole window dropped", status_word[1], 64'd1, 64'h8_3FFF);
        fe_play_symbol(0, 0);
        wait_symbol(0, first + 6, lines_cycles(symbol_lines(0, 0)));
        dsp_cycles(1000);
        read_status(0);
        check_word("status word 1 after a window with nothing averaged", status_word[1], 64'd0, 64'h8_3FFF);
        start_update(NO_DATA);
        settle_drops(first + 6);
        check_counts(0, kept_total, dropped_total);

        // bur_ready high in 77% of readout cycles: nothing dropped
        ready_mode = READY_SHARE;
        ready_percent = 77;
        readout_cycles = 0;
        readout_ready = 0;
        first = marks_sent[0];
        fe_play(0, fe_lines, 4'h1);
        wait_stream(lines_cycles(fe_lines) + 20000);
        dsp_cycles(2000);
        share = readout_cycles > 0 ? 100.0 * readout_ready / readout_cycles : 0.0;
        $display("backpressure: bur_ready high in %.1f%% of %0d readout cycles", share, readout_cycles);
        if (share < 77.0)
            fail($sformatf("bench: bur_ready share %.1f%% is below 77%%", share));
        for (int s = first; s < marks_sent[0]; s++)
            if (rx_state[0][s] != RX_DONE)
                fail($sformatf("symbol %0d dropped with bur_ready high in 77%% of readout cycles", s));
        check_counts(0, kept_total + marks_sent[0] - first, dropped_total);
        stream_missing(0, 1);
    endtask

    // PACKETS
    task automatic good_request();
        read_status(0);
        check_word("status word 0 between malformed packets", status_word[0], 64'h3_0000_0000, 64'hFFFF_FFFF_FFFF_FFFF);
        check_word("status word 1 between malformed packets", status_word[1], 64'd0, 64'hFFFF_FFFF_FFFF_FFFF);
        check_word("status word 2 between malformed packets", status_word[2], 64'd0, 64'hFFFF_FFFF_FFFF_FFFF);
    endtask

    task automatic garbage(int count);
        for (int i = 0; i < count; i++)
            add({$urandom, $urandom});
    endtask

    // Flips the parity bit, or sets one reserved bit and keeps parity.
    function automatic void spoil_header(int bit_index);
        request_words[0][bit_index] = ~request_words[0][bit_index];
        if (bit_index != 0)
            request_words[0][0] = ~request_words[0][0];
    endfunction

    task automatic run_packets();
        int reserved [8] = '{56, 57, 12, 15, 8, 11, 1, 7};
        int opcodes [3] = '{0, 8, 15};
        int busy_words [5] = '{10, 20, 30, 40, 50};
        int taken;
        watchdog_limit = 400000;
        start_run("workload", 0, 0);
        out_ready_percent = 70;
        in_gap_percent = 20;

        // nothing to update or read yet
        start_update(NO_DATA);
        read_coefficients(0, 1, NO_DATA);
        good_request();

        // malformed packets, each followed by a good request
        build(OP_CONFIG, 0, 1, 1);
        transact(BAD_LENGTH, 0);
        good_request();
        build(OP_CONFIG, 0, 1, 1);
        add(64'd200);
        add(64'd200);
        transact(BAD_LENGTH, 0);
        good_request();
        build(OP_TWIDDLE, 0, 4, 3);
        garbage(3);
        transact(BAD_LENGTH, 0);
        good_request();
        build(OP_TWIDDLE, 0, 4, 2);
        garbage(3);
        transact(BAD_LENGTH, 0);
        good_request();
        build(OP_TWIDDLE, 0, 4, 10);
        garbage(10);
        transact(BAD_LENGTH, 0);
        good_request();
        build(OP_TWIDDLE, 0, 4, 0);
        transact(BAD_LENGTH, 0);
        good_request();
        foreach (opcodes[i]) begin
            build(opcodes[i], 0, 0, 0);
            transact(BAD_OPCODE, 0);
            good_request();
        end
        build(9, 0, 0, 0);
        garbage(1);
        transact(BAD_LENGTH, 0);
        good_request();
        build(8, 1, 7, 2);
        garbage(2);
        transact(BAD_OPCODE, 0);
        good_request();
        build(OP_STATUS, 0, 0, 0);
        spoil_header(0);
        transact(BAD_HEADER, 0);
        good_request();
        build(OP_CONFIG, 0, 1, 1);
        spoil_header(0);
        transact(BAD_HEADER, 0);
        good_request();
        foreach (reserved[i]) begin
            build(OP_STATUS, 0, 0, 0);
            spoil_header(reserved[i]);
            transact(BAD_HEADER, 0);
            good_request();
        end

        // fields that the opcode does not use are echoed
        build(OP_STATUS, 2, 16'h1234, 0);
        transact(OK, 3);
        build(OP_OFFSET, 3, 16'hABCD, 0);
        transact(OK, 1);

        // values out of range
        write_config(0, 3, 1, BAD_VALUE);
        write_config(0, 0, 2, BAD_VALUE);
        write_config(0, 1, 95, BAD_VALUE);
        write_config(0, 1, 641, BAD_VALUE);
        write_config(0, 1, 1024 + 96, BAD_VALUE);
        write_config(0, 2, 16, BAD_VALUE);
        write_config(0, 2, 256, BAD_VALUE);
        write_config(0, 2, 96, BAD_VALUE);
        arm_probe(0, arm_word(0, 0, 1, 0), BAD_VALUE);
        arm_probe(0, arm_word(0, 33, 1, 0), BAD_VALUE);
        arm_probe(0, arm_word(0, 1, 0, 0), BAD_VALUE);
        read_coefficients(0, 0, BAD_VALUE);
        read_coefficients(0, PAIRS + 1, BAD_VALUE);
        write_twiddle(256, 128'd0, BAD_VALUE);
        good_request();

        // an armed probe on a disabled channel blocks neither update nor status
        arm_probe(3, arm_word(0, 1, 1, 0), OK);
        arm_probe(3, arm_word(0, 1, 1, 0), BUSY);
        start_update(BUSY);
        read_status(3);
        check_word("status word 1 with a probe armed on channel 3", status_word[1], 64'h7, 64'hFFFF_FFFF_FFFF_FFFF);

        // requests back to back
        build(OP_STATUS, 0, 0, 0);
        issue(OK, 3);
        build(OP_CONFIG, 0, 1, 1);
        add(64'd256);
        issue(OK, 0);
        build(OP_STATUS, 1, 0, 0);
        spoil_header(0);
        issue(BAD_HEADER, 0);
        build(OP_STATUS, 1, 0, 0);
        issue(OK, 3);
        build(0, 2, 0, 0);
        issue(BAD_OPCODE, 0);
        build(OP_CONFIG, 0, 2, 1);
        add(64'd128);
        issue(OK, 0);
        repeat (6) collect();
        bench_cp[0] = 256;
        bench_rolloff[0] = 128;

        // twiddle writes refused while a channel is enabled or busy
        configure(0, config_mem[0]);
        write_twiddle(busy_words[0], {$urandom, $urandom, $urandom, $urandom}, BUSY);
        taken = fe_lines_taken;
        fe_play_symbol(0, 0);
        fe_wait_lines(taken + 1000);
        write_twiddle(busy_words[1], {$urandom, $urandom, $urandom, $urandom}, BUSY);
        fe_wait();
        write_twiddle(busy_words[2], {$urandom, $urandom, $urandom, $urandom}, BUSY);
        wait_symbol(0, 0, 40000);

        // refused values keep the registers, and a write in the middle of
        // a symbol waits for the next fe_start
        write_config(0, 1, 641, BAD_VALUE);
        write_config(0, 2, 16, BAD_VALUE);
        taken = fe_lines_taken;
        fe_play_symbol(0, 1);
        fe_wait_lines(taken + 1000);
        write_config(0, 0, 0, OK);
        write_config(0, 1, 400, OK);
        write_twiddle(busy_words[3], {$urandom, $urandom, $urandom, $urandom}, BUSY);
        fe_wait();
        write_twiddle(busy_words[4], {$urandom, $urandom, $urandom, $urandom}, BUSY);
        wait_symbol(0, 1, 40000);
        dsp_cycles(2000);
        build(OP_TWIDDLE, 0, busy_words[0], 8);
        for (int k = 0; k < 4; k++) begin
            add(twiddle_mem[busy_words[0] + k][63:0]);
            add(twiddle_mem[busy_words[0] + k][127:64]);
        end
        transact(OK, 0);

        // channel 0 now ignores its symbol, channel 1 shows the table intact
        configure(1, config_mem[1]);
        fe_play(case_mark_line[0][2], symbol_lines(0, 2), 4'b0011);
        wait_stream(lines_cycles(symbol_lines(0, 2)));
        dsp_cycles(2000);
        stream_missing(0, 1);
        stream_missing(1, 1);
        check_counts(0, 2, 0);
        check_counts(1, 1, 0);
    endtask

    // RESETS AT EVERY EDGE
    // What the block owes follows from the request words that the fabric saw
    // taken before the reset ended, since a word lost inside the block at the
    // reset's edge shows only as a missing response or wrong framing later.
    localparam int EDGE_FIRST = -16;           // clk_dsp edges from the first word's edge
    localparam int EDGE_LAST  = 63;

    function automatic bit abort_word(logic [63:0] word);
        return word[63:60] == OP_ABORT && word[39:24] == 0 && word[11:8] == ABORTED && word[57:56] == 0
               && word[15:12] == 0 && word[7:1] == 0 && ^word == 1'b0;
    endfunction

    // Returns the index of the next kept packet, having judged the one that
    // belongs to the request, if it is there.
    function automatic int judge_kept(string what, int packet, int first, logic [63:0] request, int length,
                                      bit owed, bit may_close, bit may_abort, bit before_reset);
        logic [63:0] head;
        int size;
        int data;
        if (packet >= kept_sizes.size() || kept_words[first][23:16] != request[23:16]) begin
            if (owed)
                fail($sformatf("%s: no response", what));
            else
                edge_unanswered++;
            return packet;
        end
        head = kept_words[first];
        size = kept_sizes[packet];
        if (before_reset && kept_offered[packet] >= edge_release_cycle)
            fail($sformatf("%s: a request taken whole before the reset was answered after it", what));
        if (head === reply_header(request, OK, length)) begin
            data = length;
        end else if (may_abort && head === reply_header(request, ABORTED, 0)) begin
            data = 0;
        end else begin
            fail($sformatf("%s: response header %h", what, head));
            return packet + 1;
        end
        if (size != data + 1) begin
            if (may_close && size >= 2 && size <= data + 1 && abort_word(kept_words[first + size - 1]))
                edge_closed++;
            else
                fail($sformatf("%s: response of %0d words for a header of length %0d", what, size, data));
        end
        return packet + 1;
    endfunction

    // The forked branches write these, so they live outside the task.
    logic [63:0]  edge_status_request;
    logic [63:0]  edge_write_request;
    int           edge_words_taken;
    longint       edge_release_cycle;

    task automatic packet_edge_point(bit dsp, bit est, bit ctl, int lead);
        longint words_before;
        longint limit;
        int packet;
        int first;
        int failed;
        int value;
        int issue_edges;
        string port;
        string where;
        failed = failures;
        port = dsp ? "rst_dsp_n" : est ? "rst_est_n" : "rst_ctl_n";
        where = $sformatf("%s falling %0d clk_dsp edges after the first word's edge", port, lead);
        value = bench_cp[0];
        issue_edges = lead < 0 ? (3 - lead) / 4 + 1 : 0;
        kept_words.delete();
        kept_sizes.delete();
        kept_offered.delete();
        keep_responses = 1'b1;
        edge_words_taken = 0;
        @(posedge ctl_tick);
        words_before = in_words_taken;
        fork
            begin
                repeat (issue_edges) @(posedge ctl_tick);
                build(OP_STATUS, 0, 0, 0);
                edge_status_request = request_words[0];
                issue(-1, 0);
                build(OP_CONFIG, 0, 1, 1);
                add(64'(value));
                edge_write_request = request_words[0];
                issue(-1, 0);
            end
            begin
                repeat (lead + 4 * issue_edges) @(posedge clk_dsp);
                #0.1;
                assert_resets(dsp, est, ctl, 1'b0);
                repeat (64) @(posedge clk_dsp);
                #0.1;
                edge_words_taken = int'(in_words_taken - words_before);
                edge_release_cycle = ctl_cycle;
                release_resets();
                if (ctl)
                    reset_bench_config();
            end
        join

        // everything offered is taken, and every response has left
        limit = dsp_cycle + 4000;
        while ((in_queue.size() > 0 || in_offered) && dsp_cycle < limit)
            @(posedge ctl_tick);
        repeat (RESPONSE_BOUND + 8) @(posedge ctl_tick);
        keep_responses = 1'b0;
        if (in_queue.size() > 0 || in_offered)
            fail($sformatf("%s: the request words were not all taken after the reset", where));

        // status read, then the write
        packet = 0;
        first = 0;
        packet = judge_kept({where, ", status read"}, packet, first, edge_status_request, 3, !ctl || edge_words_taken < 1,
                            ctl, !ctl, ctl && edge_words_taken >= 1);
        first = 0;
        for (int i = 0; i < packet; i++)
            first += kept_sizes[i];
        packet = judge_kept({where, ", write"}, packet, first, edge_write_request, 0, !ctl || edge_words_taken < 2, ctl,
                            !ctl, ctl && edge_words_taken >= 3);
        for (int i = packet; i < kept_sizes.size(); i++) begin
            first = 0;
            for (int j = 0; j < i; j++)
                first += kept_sizes[j];
            fail($sformatf("%s: a response that no request owes, header %h", where, kept_words[first]));
        end
        if (ctl && edge_words_taken == 2 && packet > 1)
            fail($sformatf("%s: the write cut after its header was answered", where));

        // framing is right again
        build(OP_STATUS, 0, 0, 0);
        issue(OK, 3);
        collect(4000);
        build(OP_CONFIG, 0, 1, 1);
        add(64'(bench_cp[0]));
        issue(OK, 0);
        collect(4000);

        // a full reset clears the framing flags, so the next point starts clean
        edge_cut[edge_words_taken > 3 ? 3 : edge_words_taken]++;
        if (failures != failed) begin
            edge_failed++;
            $display("bench: %s failed, full reset", where);
            full_reset();
        end
    endtask

    int           edge_cut [4];                // points by request words taken before the reset ended
    int           edge_closed;
    int           edge_unanswered;
    int           edge_failed;

    task automatic packet_edge_sweep(bit dsp, bit est, bit ctl);
        out_ready_percent = 70;
        in_gap_percent = 0;
        edge_closed = 0;
        edge_unanswered = 0;
        edge_failed = 0;
        for (int i = 0; i < 4; i++)
            edge_cut[i] = 0;
        for (int lead = EDGE_FIRST; lead <= EDGE_LAST; lead++)
            packet_edge_point(dsp, est, ctl, lead);
        $display("bench: %0d reset edges, %0d, %0d, %0d and %0d with 0 to 3 request words taken before",
                 EDGE_LAST - EDGE_FIRST + 1, edge_cut[0], edge_cut[1], edge_cut[2], edge_cut[3]);
        $display("bench: %0d responses closed by the abort word, %0d requests unanswered, %0d edges failed",
                 edge_closed, edge_unanswered, edge_failed);
        out_ready_percent = 100;
    endtask

    // A symbol's readout is cut by the reset falling in each clk_dsp cycle
    // of the clk_ctl cycle, with bur_ready random. Pairs taken before it are
    // compared as usual, and the symbol after the last cut must be exact.
    task automatic stream_edge_sweep(int channel, bit dsp, bit est);
        int number;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        for (int phase = 0; phase < 4; phase++) begin
            number = marks_sent[channel];
            play_optional[channel][number] = 1'b1;
            fe_play_symbol(channel, 0);
            wait_pairs(channel, number, 200 + 400 * phase, 60000);
            @(posedge ctl_tick);
            repeat (phase) @(posedge clk_dsp);
            #0.1;
            assert_resets(dsp, est, 1'b0, 1'b0);
            repeat (64) @(posedge clk_dsp);
            #0.1;
            release_resets();
            fe_wait();
        end
        ready_mode = READY_HIGH;
        number = marks_sent[channel];
        fe_play_symbol(channel, 1);
        wait_symbol(channel, number, 60000);
    endtask

    // RESET OF CLK_CTL ALONE
    task automatic run_reset_ctl();
        int channel;
        int request;
        longint taken;
        logic [63:0] cut;
        watchdog_limit = 300000;
        start_run("probe", 1, 0);
        channel = arm_mem[0];

        // in the middle of a request: the rest is discarded through last
        build(OP_TWIDDLE, 0, 4, 8);
        for (int k = 0; k < 4; k++) begin
            add(twiddle_mem[4 + k][63:0]);
            add(twiddle_mem[4 + k][127:64]);
        end
        taken = in_words_taken;
        issue(-1, 0);
        while (in_words_taken < taken + 4)
            @(posedge ctl_tick);
        pulse_reset(0, 0, 1, 0);
        reset_bench_config();
        access_after_reset(channel);

        // a response and a request open together
        build(OP_STATUS, channel, 0, 0);
        out_ready_limit = out_words_taken + 1;
        issue(OK, 3, RESPONSE_BOUND, KIND_CLOSED);
        build(OP_TWIDDLE, 0, 8, 8);
        for (int k = 0; k < 4; k++) begin
            add(twiddle_mem[8 + k][63:0]);
            add(twiddle_mem[8 + k][127:64]);
        end
        taken = in_words_taken;
        for (int i = 0; i < 3; i++) begin
            in_queue.push_back({1'b0, request_words[i]});
            in_owner.push_back(-1);
        end
        while (in_words_taken < taken + 4 || out_words_taken < out_ready_limit)
            @(posedge ctl_tick);
        dsp_cycles(40);
        pulse_reset(0, 0, 1, 0);
        reset_bench_config();
        dsp_cycles(24);
        out_ready_limit = -1;
        for (int i = 3; i < request_words.size(); i++) begin
            in_queue.push_back({i == request_words.size() - 1, request_words[i]});
            in_owner.push_back(-1);
        end
        collect();
        access_after_reset(channel);

        // an update cut by the reset leaves neither estimates nor coefficients
        configure_case();
        arm_probe(channel, arm_mem[1], OK);
        fe_play(0, fe_lines, 4'hF);
        wait_stream(lines_cycles(fe_lines));
        dsp_cycles(1000);
        check_probe_status(channel, status_mem[0]);
        build(OP_UPDATE, 0, 0, 0);
        request = request_count;
        issue(-1, 0);
        while (!req_taken.exists(request))
            @(posedge ctl_tick);
        dsp_cycles(400);
        pulse_reset(0, 0, 1, 0);
        reset_bench_config();
        access_after_reset(channel);
        cut = status_mem[0];
        cut[11] = 1'b0;
        check_word("status word 1 after an update cut by rst_ctl_n", status_word[1], cut, 64'hFFFF_FFFF_FFFF_FFFF);
        start_update(NO_DATA);
        read_coefficients(0, 1, NO_DATA);

        // registers are back at reset, so the channel ignores its symbol
        fe_play_symbol(channel, 0);
        wait_quiet(8000, lines_cycles(symbol_lines(channel, 0)));
        stream_missing(channel, 1);
        check_counts(channel, case_marks[channel], 0);

        packet_edge_sweep(1'b0, 1'b0, 1'b1);
    endtask

    // RESET OF CLK_DSP ALONE
    task automatic run_reset_dsp();
        int request;
        int number;
        int delay;
        longint taken;
        watchdog_limit = 400000;
        stream_lenient = 1'b1;
        start_run("workload", 0, 0);
        configure(0, config_mem[0]);

        // a whole symbol first
        fe_play_symbol(0, 0);
        wait_symbol(0, 0, 40000);

        // mid-capture, at a random beat: the FIFO is flushed and the next
        // symbol must come out exactly
        play_optional[0][marks_sent[0]] = 1'b1;
        taken = fe_lines_taken;
        fe_play_symbol(0, 1);
        fe_wait_lines(taken + $urandom_range(300, 3000));
        pulse_reset(1, 0, 0, 0);
        access_after_reset(0);
        fe_wait();

        // mid-transform
        play_optional[0][marks_sent[0]] = 1'b1;
        fe_play_symbol(0, 2);
        fe_wait();
        dsp_cycles(2500);
        pulse_reset(1, 0, 0, 0);
        access_after_reset(0);

        // mid-readout of a probed symbol: the probe ends aborted
        number = marks_sent[0];
        arm_probe(0, arm_word(number, 1, 16'h5A5A, 0), OK);
        play_optional[0][number] = 1'b1;
        fe_play_symbol(0, 0);
        wait_pairs(0, number, 600, 60000);
        pulse_reset(1, 0, 0, 0);
        access_after_reset(0);
        fe_play_symbol(0, 1);
        wait_symbol(0, number + 1, 60000);
        read_status(0);
        check_word("status word 1 after a probe symbol cut by rst_dsp_n", status_word[1], 64'h8_0000,
                   64'h8_3807);

        // halfway through a twiddle write, timed from a whole one: ABORTED,
        // and the table keeps its contents
        write_config(0, 0, 0, OK);
        wait_quiet(4000, 40000);
        build(OP_TWIDDLE, 0, 100, 8);
        for (int k = 0; k < 4; k++) begin
            add(twiddle_mem[100 + k][63:0]);
            add(twiddle_mem[100 + k][127:64]);
        end
        transact(OK, 0);
        delay = reply_latency / 2;
        request_words[0] = header(OP_TWIDDLE, 0, 100, 8, next_tag, 0);
        next_tag = (next_tag + 1) % 256;
        request = request_count;
        issue(ABORTED, 0);
        while (!req_taken.exists(request))
            @(posedge ctl_tick);
        repeat (delay) @(posedge ctl_tick);
        pulse_reset(1, 0, 0, 0);
        collect();
        access_after_reset(0);
        write_twiddle(100, twiddle_mem[100], OK);

        // the next symbol is exact
        write_config(0, 0, 1, OK);
        number = marks_sent[0];
        fe_play_symbol(0, 2);
        wait_symbol(0, number, 60000);
        dsp_cycles(1000);
        stream_missing(0, 1);

        packet_edge_sweep(1'b1, 1'b0, 1'b0);
        stream_edge_sweep(0, 1'b1, 1'b0);
        dsp_cycles(1000);
        stream_missing(0, 1);
    endtask

    // RESET OF CLK_EST ALONE
    task automatic run_reset_est();
        int channel;
        longint taken;
        logic [63:0] again;
        watchdog_limit = 400000;
        stream_lenient = 1'b1;
        start_run("probe", 1, 1);
        channel = arm_mem[0];

        // mid-readout of a probe symbol
        arm_probe(channel, arm_mem[1], OK);
        play_optional[channel][1] = 1'b1;
        fe_play(0, fe_lines, 4'hF);
        wait_pairs(channel, 1, 700, lines_cycles(2 * symbol_lines(channel, 0)));
        pulse_reset(0, 1, 0, 0);
        access_after_reset(channel);
        wait_stream(lines_cycles(fe_lines));
        dsp_cycles(1000);
        read_status(channel);
        check_word("status word 1 after rst_est_n in a probe", status_word[1], 64'h8_0000 | 64'(channel) << 1, 64'h8_3807);
        check_word("status word 2 after rst_est_n in a probe", status_word[2], 64'd0, 64'h100_0000_0000);
        start_update(NO_DATA);

        // a whole probe and update
        again = arm_mem[1];
        again[6:0] = 7'(arm_mem[1][6:0] + marks_sent[channel]);
        arm_probe(channel, again, OK);
        fe_play(0, fe_lines, 4'hF);
        wait_stream(lines_cycles(fe_lines));
        dsp_cycles(1000);
        check_probe_status(channel, status_mem[0]);
        start_update(OK);
        check_probe_status(channel, coef_status_mem[0]);

        // a coefficient read cut by the reset ends with the abort word
        build(OP_COEF, 0, 0, 1);
        add(64'(PAIRS) << 16);
        issue(OK, PAIRS, RESPONSE_BOUND, KIND_CUT);
        taken = out_words_taken;
        while (out_words_taken < taken + 200)
            @(posedge ctl_tick);
        pulse_reset(0, 1, 0, 0);
        collect();
        for (int j = 0; j < reply.size(); j++)
            if (reply[j] !== coef_mem[j]) begin
                fail($sformatf("coefficient pair %0d before the abort word is %h, expected %h", j, reply[j], coef_mem[j]));
                break;
            end
        access_after_reset(channel);
        check_word("status word 1 after rst_est_n", status_word[1], 64'd0, 64'h3801);
        check_word("status word 2 after rst_est_n", status_word[2], 64'd0, 64'h100_0000_0000);
        read_coefficients(0, 1, NO_DATA);
        stream_missing(channel, 1);

        packet_edge_sweep(1'b0, 1'b1, 1'b0);
        stream_edge_sweep(channel, 1'b0, 1'b1);
        dsp_cycles(1000);
        stream_missing(channel, 1);
    endtask

    // RESET OF FE_CLK, AND BOTH FIFO SIDES
    // fe_clk is four clk_dsp cycles here, so each loop starts the reset in
    // another clk_dsp cycle of the fe_clk cycle.
    task automatic reset_in_phase(int phase, bit with_dsp);
        @(posedge fe_clk);
        repeat (phase) @(posedge clk_dsp);
        #0.1;
        assert_resets(with_dsp, 1'b0, 1'b0, 1'b1);
        repeat (16) @(posedge fe_clk);
        repeat (phase) @(posedge clk_dsp);
        #0.1;
        release_resets();
    endtask

    task automatic run_reset_fe();
        int cut;
        int number;
        longint taken;
        watchdog_limit = 600000;
        stream_lenient = 1'b1;
        start_run("workload", 0, 0);
        configure(0, config_mem[0]);
        for (int phase = 0; phase < 4; phase++) begin
            // rst_fe_n alone in the middle of a symbol
            cut = $urandom_range(200, 1500);
            play_optional[0][marks_sent[0]] = 1'b1;
            taken = fe_lines_taken;
            fe_play(case_mark_line[0][0], cut + 300, 4'h1);
            fe_wait_lines(taken + cut);
            reset_in_phase(phase, 1'b0);
            fe_wait();
            number = marks_sent[0];
            fe_play_symbol(0, 1);

            // both resets together while beats without marks flow
            fe_wait();
            while (rx_state[0][number] != RX_DONE && dsp_cycle < play_mark_cycle[0][number] + 40000) begin
                fe_idle(200, 1'b1);
                fe_wait();
            end
            if (rx_state[0][number] != RX_DONE)
                fail($sformatf("symbol %0d after rst_fe_n in phase %0d did not arrive", number, phase));
            taken = fe_lines_taken;
            fe_idle(600, 1'b1);
            fe_wait_lines(taken + $urandom_range(50, 400));
            reset_in_phase(phase, 1'b1);
            fe_wait();
            number = marks_sent[0];
            fe_play_symbol(0, 2);
            fe_wait();
        end
        wait_stream(60000);
        dsp_cycles(1000);
        stream_missing(0, 1);
    endtask

    // DIVIDER ALIGNMENT AND A FULL RESET FROM RANDOM TRAFFIC
    task automatic random_traffic(longint cycles);
        longint limit;
        int c;
        limit = dsp_cycle + cycles;
        while (dsp_cycle < limit) begin
            case ($urandom_range(5))
                0: begin
                    c = $urandom_range(fe_lines - 600);
                    fe_play(c, $urandom_range(50, 500), 4'($urandom));
                end
                1: fe_idle($urandom_range(10, 100), 1'($urandom));
                2: begin
                    build($urandom_range(1, 7), $urandom_range(3), 0, 0);
                    garbage($urandom_range(0, 3));
                    spoil_header(0);
                    issue(-1, 0);
                end
                3: begin
                    build(OP_CONFIG, $urandom_range(3), $urandom_range(2), 1);
                    add(64'($urandom_range(700)));
                    issue(-1, 0);
                end
                4: begin
                    build(OP_ARM, $urandom_range(3), 0, 1);
                    add(arm_word($urandom_range(127), $urandom_range(1, 8), $urandom_range(1, 65535), $urandom_range(7)));
                    issue(-1, 0);
                end
                default: begin
                    build(OP_STATUS, $urandom_range(3), 0, 0);
                    issue(-1, 0);
                end
            endcase
            dsp_cycles($urandom_range(50, 400));
            if ($urandom_range(40) == 0)
                pulse_reset(1'($urandom), 1'($urandom), 1'($urandom), 1'($urandom));
        end
    endtask

    task automatic run_divsync();
        watchdog_limit = 400000;
        start_run("workload", 0, 0);
        configure(0, config_mem[0]);

        // a symbol and requests, then div_sync again at the same phase
        fe_play_symbol(0, 0);
        repeat (3) read_status(0);
        wait_symbol(0, 0, 40000);
        pulse_div_sync();
        fe_play_symbol(0, 1);
        read_status(0);
        wait_pairs(0, 1, 200, 40000);
        pulse_div_sync();
        read_status(0);
        wait_symbol(0, 1, 40000);
        pulse_div_sync();
        check_counts(0, 2, 0);

        // random traffic, then a full reset from wherever it stands
        unchecked_traffic = 1'b1;
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        out_ready_percent = 60;
        in_gap_percent = 30;
        random_traffic(20000 + $urandom_range(20000));
        fe_stop();
        full_reset();
        unchecked_traffic = 1'b0;
        ready_mode = READY_HIGH;
        out_ready_percent = 100;
        in_gap_percent = 0;

        // everything starts again from zero
        for (int c = 0; c < 4; c++) begin
            read_status(c);
            check_word($sformatf("status word 0 of channel %0d after a full reset", c), status_word[0], 64'h3_0000_0000,
                       64'hFFFF_FFFF_FFFF_FFFF);
            check_word("status word 1 after a full reset", status_word[1], 64'd0, 64'hFFFF_FFFF_FFFF_FFFF);
            check_word("status word 2 after a full reset", status_word[2], 64'd0, 64'hFFFF_FFFF_FFFF_FFFF);
        end

        // marks on the disabled channel use up numbers 0 to 99, so the next
        // symbol sets the upper bits of the tag's number
        for (int i = 0; i < 100; i++)
            fe_play(case_mark_line[0][2], 1, 4'h1);
        fe_wait();
        configure(0, config_mem[0]);
        fe_play_symbol(0, 2);
        wait_symbol(0, 100, 40000);
        dsp_cycles(1000);
        stream_missing(0, 1);
        check_counts(0, 1, 0);
    endtask

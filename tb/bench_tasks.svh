    // RESETS
    function automatic int full_reset_cycles();
        int fe_cycles;
        fe_cycles = $rtoi($ceil(16.0 * fe_period / dsp_period)) + 1;
        return fe_cycles > 64 ? fe_cycles : 64;
    endfunction

    task automatic dsp_cycles(int count);
        repeat (count) @(negedge clk_dsp);
    endtask

    // Drives div_sync so that the edge it is sampled on is two clk_dsp edges
    // before a clk_ctl edge, the phase that the dividers already run at.
    task automatic pulse_div_sync();
        if (phase_known)
            while (divider_phase != 1)
                @(negedge clk_dsp);
        else
            @(negedge clk_dsp);
        div_sync = 1'b1;
        @(negedge clk_dsp);
        div_sync = 1'b0;
    endtask

    // All four resets low together, div_sync pulsed while they are low, and
    // the bench's own state cleared with the block's.
    task automatic full_reset();
        int length;
        @(negedge clk_dsp);
        rst_dsp_n = 1'b0;
        rst_est_n = 1'b0;
        rst_ctl_n = 1'b0;
        rst_fe_n = 1'b0;
        length = full_reset_cycles();
        dsp_cycles(8);
        pulse_div_sync();
        dsp_cycles(length - 10);
        reset_packet_state();
        reset_stream_state();
        reset_bench_config();
        rst_dsp_n = 1'b1;
        rst_est_n = 1'b1;
        rst_ctl_n = 1'b1;
        @(negedge fe_clk);
        rst_fe_n = 1'b1;
        checks_on = 1'b1;
        wait_ready();
    endtask

    task automatic wait_ready();
        longint limit;
        limit = dsp_cycle + 4 * 64;
        while (!pkt_in_ready && dsp_cycle < limit)
            @(negedge clk_dsp);
        if (!pkt_in_ready)
            fail("pkt_in_ready did not rise within 64 clk_ctl cycles of the reset's end");
    endtask

    // One reset port low for its minimum length: 64 clk_dsp cycles, or 16
    // fe_clk cycles for rst_fe_n. Starts at a clk_dsp falling edge.
    task automatic pulse_reset(bit dsp, bit est, bit ctl, bit fe);
        int length;
        length = 64;
        if (fe && $rtoi($ceil(16.0 * fe_period / dsp_period)) > length)
            length = $rtoi($ceil(16.0 * fe_period / dsp_period));
        @(negedge clk_dsp);
        assert_resets(dsp, est, ctl, fe);
        if (fe && !dsp && !est && !ctl) begin
            repeat (16) @(posedge fe_clk);
            @(negedge fe_clk);
        end else begin
            dsp_cycles(length);
        end
        release_resets();
    endtask

    function automatic void assert_resets(bit dsp, bit est, bit ctl, bit fe);
        if (dsp) rst_dsp_n = 1'b0;
        if (est) rst_est_n = 1'b0;
        if (ctl) rst_ctl_n = 1'b0;
        if (fe) rst_fe_n = 1'b0;
    endfunction

    function automatic void release_resets();
        rst_dsp_n = 1'b1;
        rst_est_n = 1'b1;
        rst_ctl_n = 1'b1;
        rst_fe_n = 1'b1;
    endfunction

    // Called as a reset ends, so the status read is offered from the first
    // cycle that pkt_in_ready may rise.
    task automatic access_after_reset(int channel);
        read_status(channel);
    endtask

    // TWIDDLES AND CONFIGURATION
    task automatic load_twiddles();
        for (int w = 0; w < 256; w += 4) begin
            build(OP_TWIDDLE, 0, w, 8);
            for (int k = 0; k < 4; k++) begin
                add(twiddle_mem[w + k][63:0]);
                add(twiddle_mem[w + k][127:64]);
            end
            issue(OK, 0);
        end
        for (int w = 0; w < 256; w += 4)
            collect();
    endtask

    task automatic write_twiddle(int word, logic [127:0] value, int status);
        build(OP_TWIDDLE, 0, word, 2);
        add(value[63:0]);
        add(value[127:64]);
        transact(status, 0);
    endtask

    task automatic write_config(int channel, int address, int value, int status);
        build(OP_CONFIG, channel, address, 1);
        add(64'(value));
        transact(status, 0);
        if (status == OK)
            case (address)
                0: bench_enabled[channel] = value[0];
                1: bench_cp[channel] = value;
                2: bench_rolloff[channel] = value;
                default: ;
            endcase
    endtask

    // Writes prefix and roll-off in the order that keeps CP > roll-off.
    task automatic configure(int channel, logic [31:0] value);
        if (value[7:0] < bench_cp[channel]) begin
            write_config(channel, 2, value[7:0], OK);
            write_config(channel, 1, value[25:16], OK);
        end else begin
            write_config(channel, 1, value[25:16], OK);
            write_config(channel, 2, value[7:0], OK);
        end
        write_config(channel, 0, value[31], OK);
    endtask

    task automatic configure_case();
        for (int c = 0; c < 4; c++)
            configure(c, config_mem[c]);
    endtask

    // The first steps of every run.
    task automatic start_run(string name, bit with_probe, bit with_config);
        load_case(name, with_probe);
        full_reset();
        load_twiddles();
        if (with_config)
            configure_case();
    endtask

    // STATUS
    logic [63:0]  status_word [3];

    task automatic read_status(int channel);
        build(OP_STATUS, channel, 0, 0);
        transact(OK, 3);
        for (int i = 0; i < 3; i++)
            status_word[i] = reply.size() > i ? reply[i] : 64'hx;
    endtask

    function automatic void check_word(string what, logic [63:0] got, logic [63:0] expected, logic [63:0] mask);
        if ((got & mask) !== (expected & mask))
            fail($sformatf("%s: %h, expected %h under mask %h", what, got, expected, mask));
    endfunction

    // Word 0 of a channel against its symbol counts, with both idle bits set
    // and the bits above them clear.
    task automatic check_counts(int channel, int captured, int dropped);
        read_status(channel);
        check_word($sformatf("status word 0 of channel %0d", channel), status_word[0],
                   {30'd0, 2'b11, 16'(captured), 16'(dropped)}, 64'hFFFF_FFFF_FFFF_FFFF);
    endtask

    task automatic check_case_counts();
        for (int c = 0; c < 4; c++) begin
            read_status(c);
            check_word($sformatf("status word 0 of channel %0d", c), status_word[0], {30'd0, 2'b11, counts_mem[c]},
                       64'hFFFF_FFFF_FFFF_FFFF);
            if (counts_mem[c] !== {16'(count_received(c)), 16'(count_cut(c))})
                fail($sformatf("bench and case disagree on the counts of channel %0d: %h", c, counts_mem[c]));
        end
    endtask

    // PROBE REQUESTS
    task automatic arm_probe(int channel, logic [63:0] word, int status);
        build(OP_ARM, channel, 0, 1);
        add(word);
        transact(status, 0);
    endtask

    function automatic logic [63:0] arm_word(int first, int count, int seed, int shift);
        return {29'd0, shift[2:0], seed[15:0], count[7:0], 1'b0, first[6:0]};
    endfunction

    task automatic start_update(int status);
        build(OP_UPDATE, 0, 0, 0);
        transact(status, 0, status == OK ? UPDATE_BOUND : RESPONSE_BOUND);
    endtask

    task automatic read_coefficients(int first, int count, int status);
        build(OP_COEF, 0, 0, 1);
        add(64'(first) | (64'(count) << 16));
        transact(status, status == OK ? count : 0);
    endtask

    task automatic check_coefficients(int first, int count);
        read_coefficients(first, count, OK);
        for (int j = 0; j < reply.size() && j < count; j++)
            if (reply[j] !== coef_mem[first + j]) begin
                fail($sformatf("coefficient pair %0d: %h, expected %h", first + j, reply[j], coef_mem[first + j]));
                break;
            end
    endtask

    task automatic check_offset(logic [63:0] expected);
        build(OP_OFFSET, 0, 0, 0);
        transact(OK, 1);
        if (reply.size() == 1)
            check_word("timing offset", reply[0], expected, 64'hFFFF_FFFF_FFFF_FFFF);
    endtask

    // Status words 1 and 2 against the case after a probe, and again after
    // an update.
    task automatic check_probe_status(int channel, logic [63:0] word1);
        read_status(channel);
        check_word("status word 1", status_word[1], word1, 64'hFFFF_FFFF_FFFF_FFFF);
        check_word("status word 2", status_word[2], offset_mem[0], 64'hFFFF_FFFF_FFFF_FFFF);
    endtask

    // PROBE OF A SYMBOL THE BENCH CAN WORK OUT
    // A zero symbol gives a zero average, zero coefficients and no valid
    // offset. An impulse gives +-1 in every estimate, so every coefficient
    // takes exponent 15 with a mantissa of -8,192 or 8,191 (8,192 clipped),
    // and the offset comes from the pattern's sign changes.
    bit           pattern [SIZE];

    function automatic void make_pattern(int seed);
        logic [15:0] state;
        state = seed[15:0];
        for (int k = 0; k < SIZE; k++) begin
            pattern[k] = state[0];
            state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
        end
    endfunction

    function automatic logic [63:0] impulse_offset_word();
        longint x;
        longint y;
        longint angle;
        longint step;
        longint turn;
        x = 0;
        for (int k = 0; k < SIZE - 1; k++)
            x += (pattern[k] == pattern[k + 1]) ? 1 : -1;
        if (x == 0)
            return 64'h1_0000_0000;
        y = 0;
        angle = 0;
        if (x < 0) begin
            x = -x;
            angle = 64'sd1 << 17;
        end
        for (int i = 0; i < 18; i++) begin
            step = longint'($floor($atan(2.0 ** (-i)) * 262144.0 / (2.0 * 3.14159265358979323846) + 0.5));
            if (y >= 0) begin
                turn = x + (y >>> i);
                y = y - (x >>> i);
                angle += step;
            end else begin
                turn = x - (y >>> i);
                y = y + (x >>> i);
                angle -= step;
            end
            x = turn;
        end
        angle = ((angle + (64'sd1 << 17)) % (64'sd1 << 18) + (64'sd1 << 18)) % (64'sd1 << 18) - (64'sd1 << 17);
        return {23'd0, 1'b1, 8'd1, 32'(-angle)};
    endfunction

    function automatic logic [31:0] synthetic_coefficient(bit impulse, int k);
        if (!impulse)
            return 32'd0;
        return pattern[k] ? 32'h8000_000F : 32'h7FFC_000F;
    endfunction

    task automatic synthetic_probe(int channel, bit impulse);
        int number;
        int first;
        logic [63:0] offset;
        logic [63:0] word1;
        number = marks_sent[channel];
        arm_probe(channel, arm_word(number, 1, 16'hB00F, 0), OK);
        fe_play_synthetic(channel, impulse);
        wait_stream(lines_cycles(bench_cp[channel] + SIZE));
        dsp_cycles(1000);
        make_pattern(16'hB00F);
        offset = impulse ? impulse_offset_word() : 64'h1_0000_0000;
        word1 = 64'(channel) << 1 | 64'd1 << 3;
        read_status(channel);
        check_word("status word 1 after a synthetic probe", status_word[1], word1 | 64'd1 << 11, 64'hFFFF_FFFF_FFFF_FFFF);
        check_word("status word 2 after a synthetic probe", status_word[2], offset, offset_mask(offset));
        start_update(OK);
        read_status(channel);
        check_word("status word 1 after a synthetic update", status_word[1], word1 | 64'd1 << 12, 64'hFFFF_FFFF_FFFF_FFFF);
        for (int part = 0; part < 2; part++) begin
            first = part * (PAIRS - 64);
            read_coefficients(first, 64, OK);
            for (int j = 0; j < reply.size(); j++)
                if (reply[j] !== {synthetic_coefficient(impulse, 2 * (first + j) + 1), synthetic_coefficient(impulse, 2 * (first + j))}) begin
                    fail($sformatf("synthetic probe: coefficient pair %0d is %h", first + j, reply[j]));
                    break;
                end
        end
        build(OP_OFFSET, 0, 0, 0);
        transact(OK, 1);
        if (reply.size() == 1)
            check_word("timing offset after a synthetic probe", reply[0], offset, offset_mask(offset));
    endtask

    // The offset field means nothing while bit 40 is clear.
    function automatic logic [63:0] offset_mask(logic [63:0] offset);
        return offset[40] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_0000_0000;
    endfunction

    // END OF RUN
    function automatic void final_checks();
        if (exp_request.size() != 0)
            fail($sformatf("%0d expected responses were never collected", exp_request.size()));
    endfunction

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -73,7 +73,7 @@
   on every cycle.
 - Every response that the bench expects as ``OK`` to opcode 8 (identification
   read, from release 1.3) carries one data word, the identification word
-  ``0x0000_0000_0401_CB04`` (release 1.4). A run prints how many it checked.
+  ``0x0000_0000_0501_CB04`` (release 1.5). A run prints how many it checked.
 
 Runs
 ----
@@ -146,30 +146,50 @@
    * - ``reset_ctl``
      - probe
      - ``rst_ctl_n`` in a request, with a request and a response both open
-       (abort word), and in an update; registers back at reset; then the
-       reset edge sweep of the packet port. Three more resets follow, each
-       with an identification read as the first request after it: a plain
-       one, one in an identification request whose header is taken (discarded
-       through its last, no response) and one in an identification response
-       whose word is held (abort word). Then a second edge sweep, and last a
-       third with an identification read in the status read's place.
+       (abort word), and in an update; registers back at reset; a four-word
+       twiddle write that carries the table's own values, cut 0 to 39
+       clk_dsp edges after its last word is taken (no response, or a whole
+       one before the reset ends, and both must occur), and then a symbol
+       that must be exact; then the reset edge sweep of the packet port. Three more resets follow,
+       each with an identification read as the first request after it: a
+       plain one, one in an identification request whose header is taken
+       (discarded through its last, no response) and one in an
+       identification response whose word is held (abort word). Then a
+       second edge sweep, and last a third with an identification read in
+       the status read's place.
    * - ``reset_dsp``
      - workload
      - ``rst_dsp_n`` in capture at a random beat, in a transform, in a
        probed symbol's readout, and halfway through a twiddle write
-       (``ABORTED``); the symbol after each reset must be exact; then the
-       reset edge sweeps of the packet port and the stream. Last, one more
-       reset with an identification read as the first request after it, a
-       second packet edge sweep and a third with an identification read in
-       the status read's place.
+       (``ABORTED``); a one-word twiddle write with every channel disabled,
+       cut 0 to 39 clk_dsp edges after its last word is taken, then queued
+       behind a status response that ``pkt_out_ready`` holds until 0 to 32
+       clk_ctl edges from a set point, with the reset falling 10 edges in,
+       in each clk_dsp phase. Every write is answered ``ABORTED`` or ``OK``
+       and never ``BUSY``, and each sweep must see both. A status read
+       queued in the same way has its words built while the reset holds,
+       with capture and engine idle set in word 0. The symbol after each
+       reset must be exact; then the reset edge sweeps of the packet port
+       and the stream. Last, one more reset with an identification read as the first
+       request after it, a second packet edge sweep and a third with an
+       identification read in the status read's place.
    * - ``reset_est``
      - probe
      - ``rst_est_n`` in the readout of a probe symbol, and in a coefficient
-       read, which must end with the abort word; then the reset edge sweeps
-       of the packet port and the stream. Last, one more reset with an
-       identification read as the first request after it, a second packet
-       edge sweep and a third with an identification read in the status
-       read's place.
+       read, which must end with the abort word; an arm of another channel
+       cut 0 to 39 clk_dsp edges after its last word is taken, each from a
+       record of an impulse probe with one symbol averaged, after which
+       status word 1 holds that record or the new channel with nothing
+       averaged, exponent 0 and bit 19 (the only record allowed after
+       ``OK``); a 64-pair coefficient read cut 0 to 20 clk_dsp edges after
+       its last word, each after its own impulse probe and update, answered
+       ``ABORTED`` with no data or ``OK`` with the impulse's coefficients,
+       whole or closed by the abort word, and never ``NO_DATA`` or ``BUSY``.
+       Both sweeps must see ``ABORTED`` and ``OK``. Then the reset edge
+       sweeps of the packet port and the stream. Last, one more
+       reset with an identification read as the first request after it, a
+       second packet edge sweep and a third with an identification read in
+       the status read's place.
    * - ``reset_fe``
      - workload
      - ``rst_fe_n`` alone in a symbol, and ``rst_fe_n`` with ``rst_dsp_n``
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -876,6 +876,373 @@
         wait_symbol(channel, number, 60000);
     endtask
 
+    // REQUESTS CUT AFTER THEIR LAST WORD
+    // The reset falls lead clk_dsp edges after the clk_ctl edge that took the
+    // request's last word, 0.1 ns after an edge as in the sweeps above, and is
+    // held for its minimum length.
+    task automatic reset_after_request(int request, int lead, bit dsp, bit est, bit ctl);
+        while (!req_taken.exists(request))
+            @(posedge ctl_tick);
+        repeat (lead) @(posedge clk_dsp);
+        #0.1;
+        assert_resets(dsp, est, ctl, 1'b0);
+        repeat (64) @(posedge clk_dsp);
+        #0.1;
+        edge_release_cycle = ctl_cycle;
+        release_resets();
+    endtask
+
+    localparam int CUT_LEADS = 40;            // leads 0 to 39
+
+    // Queues the request in request_words with its responses kept, cuts it,
+    // and waits out the response bound. Returns the status of the one
+    // response, or -1 if there is none. A response with data words may be
+    // closed by the abort word.
+    task automatic cut_request(string what, int lead, bit dsp, bit est, bit ctl, output int status, input int length = 0);
+        int request;
+        int packet;
+        logic [63:0] asked;
+        asked = request_words[0];
+        request = request_count;
+        kept_words.delete();
+        kept_sizes.delete();
+        kept_offered.delete();
+        keep_responses = 1'b1;
+        issue(-1, 0);
+        reset_after_request(request, lead, dsp, est, ctl);
+        if (ctl)
+            reset_bench_config();
+        repeat (RESPONSE_BOUND + 8) @(posedge ctl_tick);
+        keep_responses = 1'b0;
+        status = kept_sizes.size() > 0 ? int'(kept_words[0][11:8]) : -1;
+        packet = judge_kept(what, 0, 0, asked, length, !ctl, ctl || length > 0, !ctl, ctl);
+        if (packet < kept_sizes.size())
+            fail($sformatf("%s: %0d responses to one request", what, kept_sizes.size()));
+    endtask
+
+    // A sweep whose outcomes never changed did not reach the edge it is for.
+    function automatic void check_window(string sweep, string first, int first_count, string second, int second_count);
+        if (first_count == 0 || second_count == 0)
+            fail($sformatf("%s: %0d %s and %0d %s, the window was not hit", sweep, first_count, first, second_count,
+                           second));
+    endfunction
+
+    // rst_ctl_n after a whole twiddle write. The words carry the values that
+    // they already hold, so the table must stay as loaded, and the symbol
+    // after the sweep shows any other word written.
+    task automatic twiddle_ctl_sweep(int channel);
+        int status;
+        int answered;
+        int cut;
+        int number;
+        answered = 0;
+        cut = 0;
+        for (int lead = 0; lead < CUT_LEADS; lead++) begin
+            build(OP_TWIDDLE, 0, 150, 8);
+            for (int k = 0; k < 4; k++) begin
+                add(twiddle_mem[150 + k][63:0]);
+                add(twiddle_mem[150 + k][127:64]);
+            end
+            cut_request($sformatf("twiddle write cut by rst_ctl_n %0d clk_dsp edges after its last word", lead), lead,
+                        1'b0, 1'b0, 1'b1, status);
+            if (status == OK)
+                answered++;
+            if (status < 0)
+                cut++;
+        end
+        $display("bench: %0d twiddle writes cut by rst_ctl_n, %0d answered before the reset, %0d with no response",
+                 CUT_LEADS, answered, cut);
+        check_window("twiddle writes cut by rst_ctl_n", "answered", answered, "with no response", cut);
+
+        configure(channel, config_mem[channel]);
+        number = marks_sent[channel];
+        fe_play_symbol(channel, 0);
+        wait_symbol(channel, number, lines_cycles(symbol_lines(channel, 0)));
+        write_config(channel, 0, 0, OK);
+    endtask
+
+    // rst_dsp_n after a one-word twiddle write, with every channel disabled
+    // and the engine idle: ABORTED while the write waits for clk_dsp, OK once
+    // it is done, never BUSY.
+    task automatic twiddle_dsp_sweep();
+        int status;
+        int aborted;
+        int answered;
+        aborted = 0;
+        answered = 0;
+        for (int lead = 0; lead < CUT_LEADS; lead++) begin
+            build(OP_TWIDDLE, 0, 0, 2);
+            add(twiddle_mem[0][63:0]);
+            add(twiddle_mem[0][127:64]);
+            cut_request($sformatf("twiddle write cut by rst_dsp_n %0d clk_dsp edges after its last word", lead), lead,
+                        1'b1, 1'b0, 1'b0, status);
+            if (status == ABORTED)
+                aborted++;
+            if (status == OK)
+                answered++;
+        end
+        $display("bench: %0d twiddle writes cut by rst_dsp_n, %0d ABORTED, %0d OK", CUT_LEADS, aborted, answered);
+        check_window("twiddle writes cut by rst_dsp_n", "ABORTED", aborted, "OK", answered);
+    endtask
+
+    // HELD RESPONSES ACROSS RST_DSP_N
+    // A status response that pkt_out_ready holds keeps the requests behind it
+    // waiting. A twiddle write's last word is taken only once that response
+    // has been queued, and never while clk_dsp is in reset or in the four
+    // clk_ctl cycles after, so its check comes before the reset, in it, or
+    // a few clk_ctl cycles after its end.
+    localparam int HELD_RESET = 10;          // clk_ctl edges from the start to the reset's fall
+    localparam int HELD_LAST  = 32;          // pkt_out_ready let go 0 to 32 clk_ctl edges from the start
+
+    // Queues a status read of channel 0 and then the requests in request_words
+    // with pkt_out_ready low, and returns once the status response waits on
+    // the port and no more request words are taken.
+    task automatic queue_behind_held(output logic [63:0] held, output logic [63:0] asked);
+        logic [63:0] words [$];
+        longint taken;
+        longint limit;
+        kept_words.delete();
+        kept_sizes.delete();
+        kept_offered.delete();
+        keep_responses = 1'b1;
+        out_ready_limit = out_words_taken;
+        words = request_words;
+        asked = words[0];
+        build(OP_STATUS, 0, 0, 0);
+        held = request_words[0];
+        issue(-1, 0);
+        request_words = words;
+        issue(-1, 0);
+        limit = dsp_cycle + 2000;
+        taken = -1;
+        while ((!pkt_out_valid || taken != in_words_taken) && dsp_cycle < limit) begin
+            taken = in_words_taken;
+            repeat (4) @(posedge ctl_tick);
+        end
+        if (!pkt_out_valid)
+            fail("status response held by pkt_out_ready did not reach the port");
+    endtask
+
+    // Judges the held status response and the one behind it, and returns the
+    // latter's status, or -1 if it has none.
+    function automatic int judge_held(string what, logic [63:0] held, logic [63:0] asked, int length, bit may_abort);
+        int packet;
+        int first;
+        packet = judge_kept({what, ", held status read"}, 0, 0, held, 3, 1'b1, 1'b0, 1'b0, 1'b0);
+        first = packet > 0 ? kept_sizes[0] : 0;
+        packet = judge_kept(what, packet, first, asked, length, 1'b1, 1'b0, may_abort, 1'b0);
+        if (packet < kept_sizes.size())
+            fail($sformatf("%s: %0d responses to two requests", what, kept_sizes.size()));
+        return kept_sizes.size() > 1 ? int'(kept_words[first][11:8]) : -1;
+    endfunction
+
+    // rst_dsp_n falls at a set edge in the given clk_dsp phase, and
+    // pkt_out_ready rises hold clk_ctl edges after the start. The twiddle
+    // write's check then lands before the reset, in it, or at the first word
+    // that the port takes after it: ABORTED or OK, never BUSY.
+    task automatic held_twiddle_point(int phase, int hold, output int status);
+        logic [63:0] held;
+        logic [63:0] asked;
+        string what;
+        what = $sformatf("twiddle write behind a held response, rst_dsp_n in phase %0d, pkt_out_ready low for %0d clk_ctl edges",
+                         phase, hold);
+        build(OP_TWIDDLE, 0, 0, 2);
+        add(twiddle_mem[0][63:0]);
+        add(twiddle_mem[0][127:64]);
+        queue_behind_held(held, asked);
+        @(posedge ctl_tick);
+        fork
+            begin
+                repeat (4 * HELD_RESET + phase) @(posedge clk_dsp);
+                #0.1;
+                assert_resets(1'b1, 1'b0, 1'b0, 1'b0);
+                repeat (64) @(posedge clk_dsp);
+                #0.1;
+                edge_release_cycle = ctl_cycle;
+                release_resets();
+            end
+            begin
+                repeat (hold) @(posedge ctl_tick);
+                out_ready_limit = -1;
+            end
+        join
+        repeat (RESPONSE_BOUND + 8) @(posedge ctl_tick);
+        keep_responses = 1'b0;
+        status = judge_held(what, held, asked, 0, 1'b1);
+    endtask
+
+    task automatic held_twiddle_sweep();
+        int status;
+        int aborted;
+        int answered;
+        aborted = 0;
+        answered = 0;
+        out_ready_percent = 100;
+        for (int phase = 0; phase < 4; phase++)
+            for (int hold = 0; hold <= HELD_LAST; hold++) begin
+                held_twiddle_point(phase, hold, status);
+                if (status == ABORTED)
+                    aborted++;
+                if (status == OK)
+                    answered++;
+            end
+        $display("bench: %0d twiddle writes behind a held response across rst_dsp_n, %0d ABORTED, %0d OK",
+                 4 * (HELD_LAST + 1), aborted, answered);
+        check_window("twiddle writes behind a held response", "ABORTED", aborted, "OK", answered);
+    endtask
+
+    // A status read behind a held response, with pkt_out_ready let go three
+    // clk_ctl edges after rst_dsp_n falls, so that its words are built while
+    // clk_dsp is in reset. Both idle bits must read 1.
+    task automatic held_status_in_reset();
+        logic [63:0] held;
+        logic [63:0] asked;
+        logic [63:0] word;
+        longint start;
+        string what;
+        out_ready_percent = 100;
+        for (int phase = 0; phase < 4; phase++) begin
+            what = $sformatf("status read built in rst_dsp_n, phase %0d", phase);
+            build(OP_STATUS, phase, 0, 0);
+            queue_behind_held(held, asked);
+            @(posedge ctl_tick);
+            start = ctl_cycle;
+            fork
+                begin
+                    repeat (phase) @(posedge clk_dsp);
+                    #0.1;
+                    assert_resets(1'b1, 1'b0, 1'b0, 1'b0);
+                    repeat (64) @(posedge clk_dsp);
+                    #0.1;
+                    edge_release_cycle = ctl_cycle;
+                    release_resets();
+                end
+                begin
+                    repeat (3) @(posedge ctl_tick);
+                    out_ready_limit = -1;
+                end
+            join
+            repeat (RESPONSE_BOUND + 8) @(posedge ctl_tick);
+            keep_responses = 1'b0;
+            if (judge_held(what, held, asked, 3, 1'b0) != OK || kept_sizes[1] != 4)
+                continue;
+
+            // a word is queued at least two clk_ctl edges before it is taken
+            if (kept_offered[1] <= start + 3 || last_response_end > edge_release_cycle)
+                fail($sformatf("%s: response on the port from clk_ctl edge %0d to %0d, reset from %0d to %0d", what,
+                               kept_offered[1], last_response_end, start, edge_release_cycle));
+            word = kept_words[kept_sizes[0] + 1];
+            check_word({what, ": status word 0 bits 63:32"}, word, {30'd0, 2'b11, 32'd0}, 64'hFFFF_FFFF_0000_0000);
+        end
+    endtask
+
+    // ONE PROBE SYMBOL
+    // An impulse on the channel, averaged alone. The record then holds one
+    // symbol averaged and no abort, and the update makes every coefficient
+    // known to the bench.
+    localparam logic [15:0] IMPULSE_SEED = 16'hB00F;
+
+    task automatic impulse_probe(int channel, bit update);
+        arm_probe(channel, arm_word(marks_sent[channel], 1, IMPULSE_SEED, 0), OK);
+        fe_play_synthetic(channel, 1'b1);
+        wait_stream(lines_cycles(bench_cp[channel] + SIZE));
+        dsp_cycles(1000);
+        if (update)
+            start_update(OK);
+    endtask
+
+    // rst_est_n after an arm. The probe record in status word 1 must stay as
+    // it was, or hold the new channel with the probe ended by the reset:
+    // nothing averaged, exponent 0 and bit 19. An arm answered OK must leave
+    // the latter. Each arm names a channel other than the record's, and the
+    // record holds a probe with a symbol averaged, so that the new channel
+    // over the old fields matches neither.
+    task automatic arm_est_sweep(int probed);
+        int status;
+        int aborted;
+        int answered;
+        int restored;
+        int channel;
+        logic [63:0] record;
+        logic [63:0] ended;
+        string what;
+        aborted = 0;
+        answered = 0;
+        restored = 0;
+        read_status(0);
+        record = status_word[1];
+        $display("bench: probe record before the arms cut by rst_est_n: %h", record);
+        for (int lead = 0; lead < CUT_LEADS; lead++) begin
+            if (record[10:3] == 0 || record[19]) begin
+                impulse_probe(probed, 1'b0);
+                read_status(probed);
+                record = status_word[1];
+                check_word("probe record before an arm cut by rst_est_n", record, 64'(probed) << 1 | 64'd1 << 3,
+                           64'h8_07FF);
+                restored++;
+            end
+
+            // the reset clears estimates, coefficients and update valid
+            record &= ~64'h3800;
+            channel = (record[2:1] + 1) % 4;
+            what = $sformatf("arm of channel %0d cut by rst_est_n %0d clk_dsp edges after its last word", channel, lead);
+            build(OP_ARM, channel, 0, 1);
+            add(arm_word(100, 1, 77, 0));
+            cut_request(what, lead, 1'b0, 1'b1, 1'b0, status);
+            if (status == ABORTED)
+                aborted++;
+            if (status == OK)
+                answered++;
+            ended = 64'h8_0000 | 64'(channel) << 1;
+            read_status(channel);
+            if (status_word[1] !== ended && (status != ABORTED || status_word[1] !== record))
+                fail($sformatf("%s: status word 1 %h, expected %h%s", what, status_word[1], ended,
+                               status == ABORTED ? $sformatf(" or %h", record) : ""));
+            record = status_word[1];
+        end
+        $display("bench: %0d arms cut by rst_est_n, %0d ABORTED, %0d OK, %0d probe records restored", CUT_LEADS,
+                 aborted, answered, restored);
+        check_window("arms cut by rst_est_n", "ABORTED", aborted, "OK", answered);
+    endtask
+
+    // rst_est_n after a coefficient read, each from a fresh probe and update.
+    // ABORTED with no data, or OK with its pairs whole or closed by the abort
+    // word, never NO_DATA or BUSY.
+    localparam int COEF_LEADS = 21;           // leads 0 to 20
+    localparam int COEF_PAIRS = 64;
+
+    task automatic coef_est_sweep(int channel);
+        int status;
+        int aborted;
+        int answered;
+        logic [63:0] expected;
+        string what;
+        aborted = 0;
+        answered = 0;
+        make_pattern(IMPULSE_SEED);
+        for (int lead = 0; lead < COEF_LEADS; lead++) begin
+            impulse_probe(channel, 1'b1);
+            what = $sformatf("coefficient read cut by rst_est_n %0d clk_dsp edges after its last word", lead);
+            build(OP_COEF, 0, 0, 1);
+            add(64'(COEF_PAIRS) << 16);
+            cut_request(what, lead, 1'b0, 1'b1, 1'b0, status, COEF_PAIRS);
+            if (status == ABORTED)
+                aborted++;
+            if (status != OK)
+                continue;
+            answered++;
+            for (int j = 0; j + 1 < kept_sizes[0]; j++) begin
+                expected = {synthetic_coefficient(1'b1, 2 * j + 1), synthetic_coefficient(1'b1, 2 * j)};
+                if (kept_words[j + 1] !== expected && !(j + 2 == kept_sizes[0] && abort_word(kept_words[j + 1]))) begin
+                    fail($sformatf("%s: pair %0d is %h, expected %h", what, j, kept_words[j + 1], expected));
+                    break;
+                end
+            end
+        end
+        $display("bench: %0d coefficient reads cut by rst_est_n, %0d ABORTED, %0d OK", COEF_LEADS, aborted, answered);
+        check_window("coefficient reads cut by rst_est_n", "ABORTED", aborted, "OK", answered);
+    endtask
+
     // RESET OF CLK_CTL ALONE
     task automatic run_reset_ctl();
         int channel;
@@ -956,6 +1323,9 @@
         stream_missing(channel, 1);
         check_counts(channel, case_marks[channel], 0);
 
+        // twiddle writes cut after their last word, then an exact symbol
+        twiddle_ctl_sweep(channel);
+
         packet_edge_sweep(1'b0, 1'b0, 1'b1);
 
         // IDENTIFICATION AFTER RST_CTL_N
@@ -1017,7 +1387,7 @@
         int number;
         int delay;
         longint taken;
-        watchdog_limit = 400000;
+        watchdog_limit = 500000;
         stream_lenient = 1'b1;
         start_run("workload", 0, 0);
         configure(0, config_mem[0]);
@@ -1081,6 +1451,13 @@
         access_after_reset(0);
         write_twiddle(100, twiddle_mem[100], OK);
 
+        // one-word twiddle writes cut after their last word
+        twiddle_dsp_sweep();
+
+        // requests behind a held response across the reset
+        held_twiddle_sweep();
+        held_status_in_reset();
+
         // the next symbol is exact
         write_config(0, 0, 1, OK);
         number = marks_sent[0];
@@ -1111,7 +1488,7 @@
         int channel;
         longint taken;
         logic [63:0] again;
-        watchdog_limit = 400000;
+        watchdog_limit = 2000000;
         stream_lenient = 1'b1;
         start_run("probe", 1, 1);
         channel = arm_mem[0];
@@ -1161,6 +1538,10 @@
         read_coefficients(0, 1, NO_DATA);
         stream_missing(channel, 1);
 
+        // arms and coefficient reads cut after their last word
+        arm_est_sweep(channel);
+        coef_est_sweep(channel);
+
         packet_edge_sweep(1'b0, 1'b1, 1'b0);
         stream_edge_sweep(channel, 1'b0, 1'b1);
         dsp_cycles(1000);
--- a/tb/channelbill_tb.sv
+++ b/tb/channelbill_tb.sv
@@ -28,7 +28,7 @@
     localparam int ABORTED    = 7;
 
     // IDENTIFICATION WORD
-    localparam logic [63:0] IDENT_WORD = 64'h0000_0000_0401_CB04;   // block code 0xCB04, release 1.4
+    localparam logic [63:0] IDENT_WORD = 64'h0000_0000_0501_CB04;   // block code 0xCB04, release 1.5
 
     // RESPONSE BOUNDS, CLK_CTL CYCLES
     localparam int RESPONSE_BOUND = 64;

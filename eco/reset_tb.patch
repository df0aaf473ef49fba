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
@@ -146,30 +146,40 @@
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
+       one before the reset ends), and then a symbol that must be exact; then
+       the reset edge sweep of the packet port. Three more resets follow,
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
+       (``ABORTED``); a one-word twiddle write with every channel disabled,
+       cut 0 to 39 clk_dsp edges after its last word is taken, answered
+       ``ABORTED`` or ``OK`` and never ``BUSY``; the symbol after each reset
+       must be exact; then the reset edge sweeps of the packet port and the
+       stream. Last, one more reset with an identification read as the first
+       request after it, a second packet edge sweep and a third with an
+       identification read in the status read's place.
+   * - ``reset_est``
+     - probe
+     - ``rst_est_n`` in the readout of a probe symbol, and in a coefficient
+       read, which must end with the abort word; an arm of another channel
+       cut 0 to 39 clk_dsp edges after its last word is taken, answered
+       ``ABORTED`` or ``OK``, after which status word 1 holds the previous
+       probe record unchanged or the new channel with nothing averaged,
+       exponent 0 and bit 19 (the only record allowed after ``OK``); then the
        reset edge sweeps of the packet port and the stream. Last, one more
        reset with an identification read as the first request after it, a
        second packet edge sweep and a third with an identification read in
        the status read's place.
-   * - ``reset_est``
-     - probe
-     - ``rst_est_n`` in the readout of a probe symbol, and in a coefficient
-       read, which must end with the abort word; then the reset edge sweeps
-       of the packet port and the stream. Last, one more reset with an
-       identification read as the first request after it, a second packet
-       edge sweep and a third with an identification read in the status
-       read's place.
    * - ``reset_fe``
      - workload
      - ``rst_fe_n`` alone in a symbol, and ``rst_fe_n`` with ``rst_dsp_n``
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -876,6 +876,129 @@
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
+    // response, or -1 if there is none.
+    task automatic cut_request(string what, int lead, bit dsp, bit est, bit ctl, output int status);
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
+        packet = judge_kept(what, 0, 0, asked, 0, !ctl, ctl, !ctl, ctl);
+        if (packet < kept_sizes.size())
+            fail($sformatf("%s: %0d responses to one request", what, kept_sizes.size()));
+    endtask
+
+    // rst_ctl_n after a whole twiddle write. The words carry the values that
+    // they already hold, so the table must stay as loaded, and the symbol
+    // after the sweep shows any other word written.
+    task automatic twiddle_ctl_sweep(int channel);
+        int status;
+        int answered;
+        int number;
+        answered = 0;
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
+        end
+        $display("bench: %0d twiddle writes cut by rst_ctl_n, %0d answered before the reset", CUT_LEADS, answered);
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
+        aborted = 0;
+        for (int lead = 0; lead < CUT_LEADS; lead++) begin
+            build(OP_TWIDDLE, 0, 0, 2);
+            add(twiddle_mem[0][63:0]);
+            add(twiddle_mem[0][127:64]);
+            cut_request($sformatf("twiddle write cut by rst_dsp_n %0d clk_dsp edges after its last word", lead), lead,
+                        1'b1, 1'b0, 1'b0, status);
+            if (status == ABORTED)
+                aborted++;
+        end
+        $display("bench: %0d twiddle writes cut by rst_dsp_n, %0d ABORTED", CUT_LEADS, aborted);
+    endtask
+
+    // rst_est_n after an arm. The probe record in status word 1 must stay as
+    // it was, or hold the new channel with the probe ended by the reset:
+    // nothing averaged, exponent 0 and bit 19. An arm answered OK must leave
+    // the latter. Each arm names a channel other than the record's.
+    task automatic arm_est_sweep();
+        int status;
+        int aborted;
+        int channel;
+        logic [63:0] record;
+        logic [63:0] ended;
+        string what;
+        aborted = 0;
+        read_status(0);
+        record = status_word[1];
+        $display("bench: probe record before the arms cut by rst_est_n: %h", record);
+        for (int lead = 0; lead < CUT_LEADS; lead++) begin
+            channel = (record[2:1] + 1) % 4;
+            what = $sformatf("arm of channel %0d cut by rst_est_n %0d clk_dsp edges after its last word", channel, lead);
+            build(OP_ARM, channel, 0, 1);
+            add(arm_word(100, 1, 77, 0));
+            cut_request(what, lead, 1'b0, 1'b1, 1'b0, status);
+            if (status == ABORTED)
+                aborted++;
+            ended = 64'h8_0000 | 64'(channel) << 1;
+            read_status(channel);
+            if (status_word[1] !== ended && (status != ABORTED || status_word[1] !== record))
+                fail($sformatf("%s: status word 1 %h, expected %h%s", what, status_word[1], ended,
+                               status == ABORTED ? $sformatf(" or %h", record) : ""));
+            record = status_word[1];
+        end
+        $display("bench: %0d arms cut by rst_est_n, %0d ABORTED", CUT_LEADS, aborted);
+    endtask
+
     // RESET OF CLK_CTL ALONE
     task automatic run_reset_ctl();
         int channel;
@@ -956,6 +1079,9 @@
         stream_missing(channel, 1);
         check_counts(channel, case_marks[channel], 0);
 
+        // twiddle writes cut after their last word, then an exact symbol
+        twiddle_ctl_sweep(channel);
+
         packet_edge_sweep(1'b0, 1'b0, 1'b1);
 
         // IDENTIFICATION AFTER RST_CTL_N
@@ -1081,6 +1207,9 @@
         access_after_reset(0);
         write_twiddle(100, twiddle_mem[100], OK);
 
+        // one-word twiddle writes cut after their last word
+        twiddle_dsp_sweep();
+
         // the next symbol is exact
         write_config(0, 0, 1, OK);
         number = marks_sent[0];
@@ -1161,6 +1290,9 @@
         read_coefficients(0, 1, NO_DATA);
         stream_missing(channel, 1);
 
+        // arms cut after their last word
+        arm_est_sweep();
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

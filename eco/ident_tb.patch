--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,6 +71,9 @@
   edges and must take an offered word within 16.
 - ``ds_out`` equals ``ds_in`` of two clk_dsp cycles before, with random data
   on every cycle.
+- Every response that the bench expects as ``OK`` to opcode 8 (identification
+  read, from release 1.3) carries one data word, the identification word
+  ``0x0000_0000_0301_CB04``. A run prints how many it checked.
 
 Runs
 ----
@@ -111,7 +114,9 @@
        estimates, coefficients (exponent 15) and offset the bench works out
        from the plan; last, the ``probe_low`` case at the lowest probe level,
        with status, update, every coefficient and the offset against the
-       model
+       model; then identification reads right before and right after a read of
+       all 2,048 pairs, queued together with ``pkt_out_ready`` low 30% of the
+       time, which must come back in order and whole
    * - ``backpressure``
      - peaks
      - ``bur_ready`` low for three symbol periods: dropped symbols, skipped
@@ -127,36 +132,59 @@
        probe on a disabled channel with update and status behind it;
        requests back to back; twiddle writes refused while a channel is
        enabled, capturing or transforming; register writes in the middle of a
-       symbol. ``pkt_out_ready`` is low 30% of the time.
+       symbol. ``pkt_out_ready`` is low 30% of the time. The run ends with
+       identification reads: length 0 on every channel with addresses 0 to
+       0xFFFF echoed; lengths 1 and 0xFFFF and data words before ``last``
+       (``BAD_LENGTH``); bad parity and each reserved field, also with a wrong
+       length (``BAD_HEADER``); opcodes 0 and 9 to 15 as ``BAD_OPCODE`` with 0
+       to 3 matching words, ``BAD_LENGTH`` with too few or too many and
+       ``BAD_HEADER`` with bad parity; six identification reads back to back
+       among other requests; sixteen with ``pkt_out_ready`` low 70% of the
+       time, and sixteen more queued while it is held low for 500 clk_ctl
+       cycles.
    * - ``reset_ctl``
      - probe
      - ``rst_ctl_n`` in a request, with a request and a response both open
        (abort word), and in an update; registers back at reset; then the
-       reset edge sweep of the packet port
+       reset edge sweep of the packet port. Three more resets follow, each
+       with an identification read as the first request after it: a plain
+       one, one in an identification request whose header is taken (discarded
+       through its last, no response) and one in an identification response
+       whose word is held (abort word). Last, a second edge sweep.
    * - ``reset_dsp``
      - workload
      - ``rst_dsp_n`` in capture at a random beat, in a transform, in a
        probed symbol's readout, and halfway through a twiddle write
        (``ABORTED``); the symbol after each reset must be exact; then the
-       reset edge sweeps of the packet port and the stream
+       reset edge sweeps of the packet port and the stream. Last, one more
+       reset with an identification read as the first request after it, and
+       a second packet edge sweep.
    * - ``reset_est``
      - probe
      - ``rst_est_n`` in the readout of a probe symbol, and in a coefficient
        read, which must end with the abort word; then the reset edge sweeps
-       of the packet port and the stream
+       of the packet port and the stream. Last, one more reset with an
+       identification read as the first request after it, and a second packet
+       edge sweep.
    * - ``reset_fe``
      - workload
      - ``rst_fe_n`` alone in a symbol, and ``rst_fe_n`` with ``rst_dsp_n``
-       while beats flow, each started in every clk_dsp phase of fe_clk
+       while beats flow, each started in every clk_dsp phase of fe_clk; then
+       both again in beats without marks, in every phase, each followed by an
+       identification read
    * - ``divsync``
      - workload
      - more ``div_sync`` pulses at the running phase, then random traffic and
        random resets, a full reset from wherever that left the block, and a
        clean start whose symbol is number 100, after 100 marks on the
-       disabled channel
+       disabled channel; last, random traffic again and a full reset whose
+       first request is an identification read
 
 Every reset in these runs is held for exactly its minimum length, and a
 request is queued as each one ends.
+The first request after the power-up reset is a twiddle write in every run.
+An identification read is the first request only after the resets added at
+the end of the reset runs and of ``divsync``.
 
 The block's own registers cannot be given a random start from the bench. The
 ``divsync`` run randomizes only the inputs before its full reset. Sign-off
@@ -204,7 +232,9 @@
 none. No other response may appear. Every point then sends a status read and a
 write that must be answered normally, which a framing flag left wrong by a
 lost word would swallow. A point that fails is followed by a full reset, so
-the next point starts clean. The stream sweep cuts four readouts, with
+the next point starts clean. The second packet sweep of each reset run
+repeats every point with an identification read after the write. The stream
+sweep cuts four readouts, with
 ``rst_dsp_n`` or ``rst_est_n`` falling in each clk_dsp cycle of a clk_ctl
 cycle and ``bur_ready`` high 70% of the time. Pairs taken before the reset
 are compared with the case, and the symbol after the last cut must arrive
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -129,6 +129,7 @@
     task automatic run_probe();
         int channel;
         logic [63:0] again;
+        int ident_before;
         watchdog_limit = 500000;
         start_run("probe", 1, 1);
         channel = arm_mem[0];
@@ -206,6 +207,29 @@
         check_probe_status(channel, coef_status_mem[0]);
         check_coefficients(0, PAIRS);
         check_offset(offset_mem[0]);
+
+        // identification reads around a whole coefficient read
+        out_ready_percent = 70;
+        ident_before = ident_checked;
+        issue_ident(1, 16'hA5A5);
+        build(OP_COEF, 0, 0, 1);
+        add(64'(PAIRS) << 16);
+        issue(OK, PAIRS);
+        issue_ident(2, 16'h5A5A);
+        collect();
+        if (ident_checked != ident_before + 1)
+            fail("the identification read before a whole coefficient read was not answered first");
+        collect();
+        for (int j = 0; j < reply.size(); j++)
+            if (reply[j] !== coef_mem[j]) begin
+                fail($sformatf("coefficient pair %0d between identification reads is %h, expected %h", j, reply[j],
+                               coef_mem[j]));
+                break;
+            end
+        collect();
+        if (ident_checked != ident_before + 2)
+            fail("the identification read after a whole coefficient read was not answered");
+        out_ready_percent = 100;
     endtask
 
     // BACKPRESSURE
@@ -344,9 +368,11 @@
 
     task automatic run_packets();
         int reserved [8] = '{56, 57, 12, 15, 8, 11, 1, 7};
-        int opcodes [3] = '{0, 8, 15};
+        int opcodes [3] = '{0, 9, 15};
         int busy_words [5] = '{10, 20, 30, 40, 50};
         int taken;
+        int ident_before;
+        int unknown [8] = '{0, 9, 10, 11, 12, 13, 14, 15};
         watchdog_limit = 400000;
         start_run("workload", 0, 0);
         out_ready_percent = 70;
@@ -392,7 +418,7 @@
         good_request();
         build(8, 1, 7, 2);
         garbage(2);
-        transact(BAD_OPCODE, 0);
+        transact(BAD_LENGTH, 0);
         good_request();
         build(OP_STATUS, 0, 0, 0);
         spoil_header(0);
@@ -500,6 +526,118 @@
         stream_missing(1, 1);
         check_counts(0, 2, 0);
         check_counts(1, 1, 0);
+
+        // IDENTIFICATION READS
+        // An identification read stands for the good request after each
+        // malformed packet here, since the status counts are no longer zero.
+        read_ident(0, 0);
+        read_ident(1, 16'h0001);
+        read_ident(2, $urandom_range(16'h0002, 16'hFFFD));
+        read_ident(3, 16'hFFFF);
+
+        // lengths that opcode 8 does not allow, and words that do not match
+        build(OP_IDENT, 1, 16'h0808, 1);
+        garbage(1);
+        transact(BAD_LENGTH, 0);
+        read_ident(1, 16'h0808);
+        build(OP_IDENT, 2, 0, 0);
+        garbage(1);
+        transact(BAD_LENGTH, 0);
+        read_ident(2, 0);
+        build(OP_IDENT, 3, 16'hFFFF, 0);
+        garbage(3);
+        transact(BAD_LENGTH, 0);
+        read_ident(3, 16'hFFFF);
+        build(OP_IDENT, 0, 0, 1);
+        transact(BAD_LENGTH, 0);
+        read_ident(0, 0);
+        build(OP_IDENT, 0, 0, 16'hFFFF);
+        garbage(2);
+        transact(BAD_LENGTH, 0);
+        read_ident(0, 0);
+
+        // bad parity and reserved bits, also with a wrong length
+        build(OP_IDENT, 1, 16'h00FF, 0);
+        spoil_header(0);
+        transact(BAD_HEADER, 0);
+        read_ident(1, 16'h00FF);
+        foreach (reserved[i]) begin
+            build(OP_IDENT, i % 4, 16'(i), 0);
+            spoil_header(reserved[i]);
+            transact(BAD_HEADER, 0);
+            read_ident(i % 4, 16'(i));
+        end
+        build(OP_IDENT, 2, 0, 0);
+        garbage(2);
+        spoil_header(0);
+        transact(BAD_HEADER, 0);
+        build(OP_IDENT, 3, 0, 1);
+        garbage(1);
+        spoil_header(57);
+        transact(BAD_HEADER, 0);
+        read_ident(3, 0);
+
+        // unknown opcodes, with words that match the length or not
+        for (int op = 9; op <= 14; op++) begin
+            build(op, op % 4, op == 9 ? 7 : 16'(op * 4097), op == 9 ? 2 : 0);
+            garbage(op == 9 ? 2 : 0);
+            transact(BAD_OPCODE, 0);
+        end
+        read_ident(1, 16'h0009);
+        foreach (unknown[i]) begin
+            build(unknown[i], i % 4, 16'h0100 * i, 1);
+            garbage(1);
+            transact(BAD_OPCODE, 0);
+            build(unknown[i], 3 - i % 4, 16'hFFFF - i, 3);
+            garbage(3);
+            transact(BAD_OPCODE, 0);
+            build(unknown[i], 0, 0, 1);
+            transact(BAD_LENGTH, 0);
+            build(unknown[i], 1, 0, 0);
+            garbage(2);
+            transact(BAD_LENGTH, 0);
+            build(unknown[i], 2, 0, 0);
+            spoil_header(0);
+            transact(BAD_HEADER, 0);
+            read_ident(i % 4, 16'h0100 * i);
+        end
+
+        // back to back with other requests, all issued before the first
+        // answer is collected
+        ident_before = ident_checked;
+        issue_ident(0, 16'h0001);
+        issue_ident(3, 16'hFFFE);
+        build(OP_STATUS, 1, 0, 0);
+        issue(OK, 3);
+        issue_ident(1, 16'h1234);
+        build(OP_IDENT, 2, 0, 1);
+        add(64'd0);
+        issue(BAD_LENGTH, 0);
+        issue_ident(2, 16'h5555);
+        build(10, 0, 0, 0);
+        issue(BAD_OPCODE, 0);
+        issue_ident(0, 16'h0000);
+        issue_ident(1, 16'h0100);
+        repeat (9) collect();
+        if (ident_checked != ident_before + 6)
+            fail($sformatf("%0d of 6 identification reads back to back were checked", ident_checked - ident_before));
+
+        // pkt_out_ready low 70% of the time, alone and back to back
+        out_ready_percent = 30;
+        for (int i = 0; i < 8; i++)
+            read_ident(i % 4, $urandom_range(16'hFFFF));
+        for (int i = 0; i < 8; i++)
+            issue_ident(i % 4, $urandom_range(16'hFFFF));
+        repeat (8) collect();
+
+        // pkt_out_ready held low while sixteen identification reads queue up
+        out_ready_limit = out_words_taken;
+        for (int i = 0; i < 16; i++)
+            issue_ident(i % 4, 16'h2000 + i);
+        dsp_cycles(2000);
+        out_ready_limit = -1;
+        repeat (16) collect();
+        out_ready_percent = 70;
     endtask
 
     // RESETS AT EVERY EDGE
@@ -554,6 +692,7 @@
     logic [63:0]  edge_write_request;
     int           edge_words_taken;
     longint       edge_release_cycle;
+    bit           edge_ident = 1'b0;         // each point ends with an identification read
 
     task automatic packet_edge_point(bit dsp, bit est, bit ctl, int lead);
         longint words_before;
@@ -638,6 +777,8 @@
         add(64'(bench_cp[0]));
         issue(OK, 0);
         collect(4000);
+        if (edge_ident)
+            read_ident(lead & 3, 16'(lead));
 
         // a full reset clears the framing flags, so the next point starts clean
         edge_cut[edge_words_taken > 3 ? 3 : edge_words_taken]++;
@@ -778,6 +919,55 @@
         check_counts(channel, case_marks[channel], 0);
 
         packet_edge_sweep(1'b0, 1'b0, 1'b1);
+
+        // IDENTIFICATION AFTER RST_CTL_N
+        pulse_reset(0, 0, 1, 0);
+        reset_bench_config();
+        read_ident(channel, 16'hFFFF - channel);
+        read_status(channel);
+
+        // an identification request open at the reset is discarded through
+        // its last, with no response
+        build(OP_IDENT, 1, 16'h0808, 0);
+        garbage(2);
+        taken = in_words_taken;
+        in_queue.push_back({1'b0, request_words[0]});
+        in_owner.push_back(-1);
+        while (in_words_taken < taken + 1)
+            @(posedge ctl_tick);
+        dsp_cycles(40);
+        pulse_reset(0, 0, 1, 0);
+        reset_bench_config();
+        dsp_cycles(24);
+        for (int i = 1; i < request_words.size(); i++) begin
+            in_queue.push_back({i == request_words.size() - 1, request_words[i]});
+            in_owner.push_back(-1);
+        end
+        read_ident(channel, 16'h0808);
+        read_status(channel);
+
+        // an identification response whose word is held at the reset is
+        // closed by the abort word
+        build(OP_IDENT, 2, 16'hFFFF, 0);
+        out_ready_limit = out_words_taken + 1;
+        issue(OK, 1, RESPONSE_BOUND, KIND_CLOSED);
+        while (out_words_taken < out_ready_limit)
+            @(posedge ctl_tick);
+        dsp_cycles(40);
+        if (!pkt_out_valid || !pkt_out_last || pkt_out_data !== IDENT_WORD)
+            fail($sformatf("identification response held after its header: valid %b last %b data %h", pkt_out_valid,
+                           pkt_out_last, pkt_out_data));
+        pulse_reset(0, 0, 1, 0);
+        reset_bench_config();
+        dsp_cycles(24);
+        out_ready_limit = -1;
+        collect();
+        read_ident(channel, 16'h0FFF);
+        read_status(channel);
+
+        edge_ident = 1'b1;
+        packet_edge_sweep(1'b0, 1'b0, 1'b1);
+        edge_ident = 1'b0;
     endtask
 
     // RESET OF CLK_DSP ALONE
@@ -862,6 +1052,14 @@
         stream_edge_sweep(0, 1'b1, 1'b0);
         dsp_cycles(1000);
         stream_missing(0, 1);
+
+        // IDENTIFICATION AFTER RST_DSP_N
+        pulse_reset(1, 0, 0, 0);
+        read_ident(0, 16'hFFFF);
+        read_status(0);
+        edge_ident = 1'b1;
+        packet_edge_sweep(1'b1, 1'b0, 1'b0);
+        edge_ident = 1'b0;
     endtask
 
     // RESET OF CLK_EST ALONE
@@ -923,6 +1121,14 @@
         stream_edge_sweep(channel, 1'b0, 1'b1);
         dsp_cycles(1000);
         stream_missing(channel, 1);
+
+        // IDENTIFICATION AFTER RST_EST_N
+        pulse_reset(0, 1, 0, 0);
+        read_ident(channel, 16'hFFFF - channel);
+        read_status(channel);
+        edge_ident = 1'b1;
+        packet_edge_sweep(1'b0, 1'b1, 1'b0);
+        edge_ident = 1'b0;
     endtask
 
     // RESET OF FE_CLK, AND BOTH FIFO SIDES
@@ -979,6 +1185,19 @@
         wait_stream(60000);
         dsp_cycles(1000);
         stream_missing(0, 1);
+
+        // IDENTIFICATION AFTER RST_FE_N
+        // Both resets fall in beats without marks, in every clk_dsp phase.
+        for (int phase = 0; phase < 4; phase++) begin
+            taken = fe_lines_taken;
+            fe_idle(600, 1'b1);
+            fe_wait_lines(taken + $urandom_range(50, 300));
+            reset_in_phase(phase, 1'b0);
+            read_ident(phase, 16'hF000 | phase);
+            reset_in_phase(phase, 1'b1);
+            read_ident(phase, 16'h0F00 | phase);
+            fe_wait();
+        end
     endtask
 
     // DIVIDER ALIGNMENT AND A FULL RESET FROM RANDOM TRAFFIC
@@ -1073,4 +1292,24 @@
         dsp_cycles(1000);
         stream_missing(0, 1);
         check_counts(0, 1, 0);
+
+        // IDENTIFICATION AFTER A FULL RESET
+        // The closing checks are made here as well, because the full reset
+        // clears the bench's list of expected responses.
+        final_checks();
+        unchecked_traffic = 1'b1;
+        ready_mode = READY_RANDOM;
+        out_ready_percent = 60;
+        in_gap_percent = 30;
+        random_traffic(10000 + $urandom_range(10000));
+        fe_stop();
+        full_reset();
+        unchecked_traffic = 1'b0;
+        ready_mode = READY_HIGH;
+        out_ready_percent = 100;
+        in_gap_percent = 0;
+        read_ident(3, 16'hCB04);
+        read_status(0);
+        check_word("status word 0 after a full reset and an identification read", status_word[0], 64'h3_0000_0000,
+                   64'hFFFF_FFFF_FFFF_FFFF);
     endtask
--- a/tb/bench_tasks.svh
+++ b/tb/bench_tasks.svh
@@ -94,6 +94,23 @@
         read_status(channel);
     endtask
 
+    // IDENTIFICATION
+    // The data word of every OK response to opcode 8 is checked where the
+    // response is collected.
+    function automatic void issue_ident(int channel, int address);
+        build(OP_IDENT, channel, address, 0);
+        issue(OK, 1);
+    endfunction
+
+    task automatic read_ident(int channel, int address);
+        int checked;
+        checked = ident_checked;
+        issue_ident(channel, address);
+        collect();
+        if (ident_checked != checked + 1 || reply.size() != 1 || reply[0] !== IDENT_WORD)
+            fail($sformatf("identification read on channel %0d, address %h: no identification word", channel, address));
+    endtask
+
     // TWIDDLES AND CONFIGURATION
     task automatic load_twiddles();
         for (int w = 0; w < 256; w += 4) begin
--- a/tb/channelbill_tb.sv
+++ b/tb/channelbill_tb.sv
@@ -15,6 +15,7 @@
     localparam int OP_COEF    = 5;
     localparam int OP_OFFSET  = 6;
     localparam int OP_STATUS  = 7;
+    localparam int OP_IDENT   = 8;         // from release 1.3
     localparam int OP_ABORT   = 15;
 
     localparam int OK         = 0;
@@ -26,6 +27,9 @@
     localparam int NO_DATA    = 6;
     localparam int ABORTED    = 7;
 
+    // IDENTIFICATION WORD
+    localparam logic [63:0] IDENT_WORD = 64'h0000_0000_0301_CB04;   // block code 0xCB04, release 1.3
+
     // RESPONSE BOUNDS, CLK_CTL CYCLES
     localparam int RESPONSE_BOUND = 64;
     localparam int UPDATE_BOUND   = 2080;     // 4,160 clk_est cycles, one lane
@@ -106,6 +110,7 @@
     function automatic void end_run();
         $display("bench: %0d pairs and %0d symbols received, %0d responses, %0d fe beats", pairs_received,
                  received_symbols, responses_done, fe_lines_taken);
+        $display("bench: %0d identification words checked", ident_checked);
         if (failures == 0)
             $display("BENCH PASS");
         else
--- a/tb/packet_bench.svh
+++ b/tb/packet_bench.svh
@@ -47,6 +47,7 @@
     logic [63:0]  request_words [$];
     logic [63:0]  reply [$];
     longint       reply_latency = 0;         // clk_ctl cycles, last request word to reply header
+    int           ident_checked = 0;         // OK responses to opcode 8 whose data word was checked
 
     // Responses that a reset may cut are kept whole, packet after packet,
     // and judged by the run.
@@ -226,6 +227,12 @@
         end else begin
             if (reply.size() != int'(expected[39:24]))
                 fail($sformatf("request %0d: %0d response data words, expected %0d", request, reply.size(), expected[39:24]));
+            // identification word
+            if (expected[63:60] == OP_IDENT && expected[11:8] == OK && reply.size() == 1) begin
+                ident_checked++;
+                if (reply[0] !== IDENT_WORD)
+                    fail($sformatf("request %0d: identification word %h, expected %h", request, reply[0], IDENT_WORD));
+            end
             if (!req_taken.exists(request)) begin
                 fail($sformatf("request %0d answered before its last word was taken", request));
             end else begin

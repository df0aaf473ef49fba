--- a/tb/README.rst
+++ b/tb/README.rst
@@ -73,7 +73,7 @@
   on every cycle.
 - Every response that the bench expects as ``OK`` to opcode 8 (identification
   read, from release 1.3) carries one data word, the identification word
-  ``0x0000_0000_0301_CB04``. A run prints how many it checked.
+  ``0x0000_0000_0401_CB04`` (release 1.4). A run prints how many it checked.
 
 Runs
 ----
@@ -127,21 +127,22 @@
        77% of readout cycles with nothing dropped
    * - ``packets``
      - workload
-     - short, long, odd and unknown packets, bad parity and each reserved
-       field, each followed by a good request; values out of range; an armed
-       probe on a disabled channel with update and status behind it;
-       requests back to back; twiddle writes refused while a channel is
-       enabled, capturing or transforming; register writes in the middle of a
-       symbol. ``pkt_out_ready`` is low 30% of the time. The run ends with
-       identification reads: length 0 on every channel with addresses 0 to
-       0xFFFF echoed; lengths 1 and 0xFFFF and data words before ``last``
-       (``BAD_LENGTH``); bad parity and each reserved field, also with a wrong
-       length (``BAD_HEADER``); opcodes 0 and 9 to 15 as ``BAD_OPCODE`` with 0
-       to 3 matching words, ``BAD_LENGTH`` with too few or too many and
-       ``BAD_HEADER`` with bad parity; six identification reads back to back
-       among other requests; sixteen with ``pkt_out_ready`` low 70% of the
-       time, and sixteen more queued while it is held low for 500 clk_ctl
-       cycles.
+     - an identification read queued as the power-up reset ends, before the
+       twiddle table is loaded; short, long, odd and unknown packets, bad
+       parity and each reserved field, each followed by a good request;
+       values out of range; an armed probe on a disabled channel with update
+       and status behind it; requests back to back; twiddle writes refused
+       while a channel is enabled, capturing or transforming; register writes
+       in the middle of a symbol. ``pkt_out_ready`` is low 30% of the time.
+       The run ends with identification reads: length 0 on every channel
+       with addresses 0 to 0xFFFF echoed; lengths 1 and 0xFFFF and data words
+       before ``last`` (``BAD_LENGTH``); bad parity and each reserved field,
+       also with a wrong length (``BAD_HEADER``); opcodes 0 and 9 to 15 as
+       ``BAD_OPCODE`` with 0 to 3 matching words, ``BAD_LENGTH`` with too few
+       or too many and ``BAD_HEADER`` with bad parity; six identification
+       reads back to back among other requests; sixteen with
+       ``pkt_out_ready`` low 70% of the time, and sixteen more queued while
+       it is held low for 500 clk_ctl cycles.
    * - ``reset_ctl``
      - probe
      - ``rst_ctl_n`` in a request, with a request and a response both open
@@ -150,22 +151,25 @@
        with an identification read as the first request after it: a plain
        one, one in an identification request whose header is taken (discarded
        through its last, no response) and one in an identification response
-       whose word is held (abort word). Last, a second edge sweep.
+       whose word is held (abort word). Then a second edge sweep, and last a
+       third with an identification read in the status read's place.
    * - ``reset_dsp``
      - workload
      - ``rst_dsp_n`` in capture at a random beat, in a transform, in a
        probed symbol's readout, and halfway through a twiddle write
        (``ABORTED``); the symbol after each reset must be exact; then the
        reset edge sweeps of the packet port and the stream. Last, one more
-       reset with an identification read as the first request after it, and
-       a second packet edge sweep.
+       reset with an identification read as the first request after it, a
+       second packet edge sweep and a third with an identification read in
+       the status read's place.
    * - ``reset_est``
      - probe
      - ``rst_est_n`` in the readout of a probe symbol, and in a coefficient
        read, which must end with the abort word; then the reset edge sweeps
        of the packet port and the stream. Last, one more reset with an
-       identification read as the first request after it, and a second packet
-       edge sweep.
+       identification read as the first request after it, a second packet
+       edge sweep and a third with an identification read in the status
+       read's place.
    * - ``reset_fe``
      - workload
      - ``rst_fe_n`` alone in a symbol, and ``rst_fe_n`` with ``rst_dsp_n``
@@ -182,9 +186,12 @@
 
 Every reset in these runs is held for exactly its minimum length, and a
 request is queued as each one ends.
-The first request after the power-up reset is a twiddle write in every run.
-An identification read is the first request only after the resets added at
-the end of the reset runs and of ``divsync``.
+The first request after the power-up reset is a twiddle write in every run
+but ``packets``, where it is an identification read offered while
+``pkt_in_ready`` is still low. An identification read is also the first
+request after the resets added at the end of the reset runs and of
+``divsync``, and at every point of the third packet sweep whose reset falls
+before the read is taken.
 
 The block's own registers cannot be given a random start from the bench. The
 ``divsync`` run randomizes only the inputs before its full reset. Sign-off
@@ -233,8 +240,15 @@
 write that must be answered normally, which a framing flag left wrong by a
 lost word would swallow. A point that fails is followed by a full reset, so
 the next point starts clean. The second packet sweep of each reset run
-repeats every point with an identification read after the write. The stream
-sweep cuts four readouts, with
+repeats every point with an identification read after the write. The third
+puts an identification read in the status read's place, so that its request
+word and both words of its response meet the reset at every clk_ctl edge
+around the assertion, and it also ends each point with an identification
+read. A whole response must carry the identification word. With
+``rst_ctl_n`` its data word may be the abort word instead once the header has
+left. With ``rst_dsp_n`` and ``rst_est_n`` the read must be answered ``OK``,
+because it needs neither domain. The run prints how many identification
+words came whole across the reset. The stream sweep cuts four readouts, with
 ``rst_dsp_n`` or ``rst_est_n`` falling in each clk_dsp cycle of a clk_ctl
 cycle and ``bur_ready`` high 70% of the time. Pairs taken before the reset
 are compared with the case, and the symbol after the last cut must arrive
@@ -268,6 +282,30 @@
 and a non-zero exit. Add ``rtl/scan_mux.v`` to the list where the reset
 synchronizers use it.
 
+Opcode check of the parser
+--------------------------
+
+A parser whose opcode check takes every opcode as known cannot be told apart
+at the ports. It passes an unknown opcode with a well-formed frame to the
+executor as ``OK``, and the executor answers it ``BAD_OPCODE`` all the same.
+``tests/cases/ident_opcode_proof.sh`` shows this from a start of zeros with
+every input free, in two proofs. First, a PDR proof runs the changed parser
+beside the block's parser and executor: every other parser output is equal in
+every cycle, and whenever the executor reads the frame status, the two are
+equal or are ``BAD_OPCODE`` and ``OK`` with an unknown opcode. Second, an
+induction over equal registers shows that the executor does not change when
+its frame status is forced to ``OK`` outside its check state, and in the check
+state where it is ``BAD_OPCODE`` with an unknown opcode. The script takes the
+patched RTL and prints ``PROOF PASS`` or ``PROOF FAIL``. Its two other
+variants must fail: ``release12`` leaves opcode 8 out of the changed parser's
+known list, and ``unguarded`` forces the status without the opcode condition.
+
+.. code-block:: sh
+
+    tests/cases/ident_opcode_proof.sh build/eco2/src/rtl
+    tests/cases/ident_opcode_proof.sh build/eco2/src/rtl release12
+    tests/cases/ident_opcode_proof.sh build/eco2/src/rtl unguarded
+
 Running one run by hand
 -----------------------
 
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -374,7 +374,7 @@
         int ident_before;
         int unknown [8] = '{0, 9, 10, 11, 12, 13, 14, 15};
         watchdog_limit = 400000;
-        start_run("workload", 0, 0);
+        start_run("workload", 0, 0, 1'b1);
         out_ready_percent = 70;
         in_gap_percent = 20;
 
@@ -687,12 +687,27 @@
         return packet + 1;
     endfunction
 
+    // The data word of an identification response kept through a reset, which
+    // rst_ctl_n may replace with the abort word once the header has left.
+    function automatic void judge_ident_word(string what, bit may_close);
+        if (kept_sizes[0] != 2 || kept_words[0] !== reply_header(edge_status_request, OK, 1))
+            return;
+        if (kept_words[1] === IDENT_WORD)
+            edge_ident_whole++;
+        else if (may_close && abort_word(kept_words[1]))
+            edge_closed++;
+        else
+            fail($sformatf("%s, identification read: data word %h, expected %h", what, kept_words[1], IDENT_WORD));
+    endfunction
+
     // The forked branches write these, so they live outside the task.
     logic [63:0]  edge_status_request;
     logic [63:0]  edge_write_request;
     int           edge_words_taken;
     longint       edge_release_cycle;
     bit           edge_ident = 1'b0;         // each point ends with an identification read
+    bit           edge_swept_ident = 1'b0;   // an identification read takes the status read's place
+    int           edge_ident_whole;
 
     task automatic packet_edge_point(bit dsp, bit est, bit ctl, int lead);
         longint words_before;
@@ -719,7 +734,10 @@
         fork
             begin
                 repeat (issue_edges) @(posedge ctl_tick);
-                build(OP_STATUS, 0, 0, 0);
+                if (edge_swept_ident)
+                    build(OP_IDENT, lead & 3, 16'(lead), 0);
+                else
+                    build(OP_STATUS, 0, 0, 0);
                 edge_status_request = request_words[0];
                 issue(-1, 0);
                 build(OP_CONFIG, 0, 1, 1);
@@ -750,11 +768,18 @@
         if (in_queue.size() > 0 || in_offered)
             fail($sformatf("%s: the request words were not all taken after the reset", where));
 
-        // status read, then the write
+        // status or identification read, then the write
         packet = 0;
         first = 0;
-        packet = judge_kept({where, ", status read"}, packet, first, edge_status_request, 3, !ctl || edge_words_taken < 1,
-                            ctl, !ctl, ctl && edge_words_taken >= 1);
+        if (edge_swept_ident) begin
+            packet = judge_kept({where, ", identification read"}, packet, first, edge_status_request, 1,
+                                !ctl || edge_words_taken < 1, ctl, 1'b0, ctl && edge_words_taken >= 1);
+            if (packet == 1)
+                judge_ident_word(where, ctl);
+        end else begin
+            packet = judge_kept({where, ", status read"}, packet, first, edge_status_request, 3, !ctl || edge_words_taken < 1,
+                                ctl, !ctl, ctl && edge_words_taken >= 1);
+        end
         first = 0;
         for (int i = 0; i < packet; i++)
             first += kept_sizes[i];
@@ -800,6 +825,7 @@
         edge_closed = 0;
         edge_unanswered = 0;
         edge_failed = 0;
+        edge_ident_whole = 0;
         for (int i = 0; i < 4; i++)
             edge_cut[i] = 0;
         for (int lead = EDGE_FIRST; lead <= EDGE_LAST; lead++)
@@ -808,9 +834,21 @@
                  EDGE_LAST - EDGE_FIRST + 1, edge_cut[0], edge_cut[1], edge_cut[2], edge_cut[3]);
         $display("bench: %0d responses closed by the abort word, %0d requests unanswered, %0d edges failed",
                  edge_closed, edge_unanswered, edge_failed);
+        if (edge_swept_ident)
+            $display("bench: %0d identification words whole across the reset", edge_ident_whole);
         out_ready_percent = 100;
     endtask
 
+    // The sweep again with an identification read in the status read's place,
+    // so that its request and both words of its response meet every edge.
+    task automatic ident_edge_sweep(bit dsp, bit est, bit ctl);
+        edge_ident = 1'b1;
+        edge_swept_ident = 1'b1;
+        packet_edge_sweep(dsp, est, ctl);
+        edge_swept_ident = 1'b0;
+        edge_ident = 1'b0;
+    endtask
+
     // A symbol's readout is cut by the reset falling in each clk_dsp cycle
     // of the clk_ctl cycle, with bur_ready random. Pairs taken before it are
     // compared as usual, and the symbol after the last cut must be exact.
@@ -968,6 +1006,9 @@
         edge_ident = 1'b1;
         packet_edge_sweep(1'b0, 1'b0, 1'b1);
         edge_ident = 1'b0;
+
+        // identification read and write over every edge
+        ident_edge_sweep(1'b0, 1'b0, 1'b1);
     endtask
 
     // RESET OF CLK_DSP ALONE
@@ -1060,6 +1101,9 @@
         edge_ident = 1'b1;
         packet_edge_sweep(1'b1, 1'b0, 1'b0);
         edge_ident = 1'b0;
+
+        // identification read and write over every edge
+        ident_edge_sweep(1'b1, 1'b0, 1'b0);
     endtask
 
     // RESET OF CLK_EST ALONE
@@ -1129,6 +1173,9 @@
         edge_ident = 1'b1;
         packet_edge_sweep(1'b0, 1'b1, 1'b0);
         edge_ident = 1'b0;
+
+        // identification read and write over every edge
+        ident_edge_sweep(1'b0, 1'b1, 1'b0);
     endtask
 
     // RESET OF FE_CLK, AND BOTH FIFO SIDES
--- a/tb/bench_tasks.svh
+++ b/tb/bench_tasks.svh
@@ -162,10 +162,27 @@
             configure(c, config_mem[c]);
     endtask
 
-    // The first steps of every run.
-    task automatic start_run(string name, bit with_probe, bit with_config);
+    // The first steps of every run. With ident_first, an identification read
+    // is queued as the reset ends and is the first request the block sees.
+    task automatic start_run(string name, bit with_probe, bit with_config, bit ident_first = 1'b0);
+        int checked;
         load_case(name, with_probe);
-        full_reset();
+        if (ident_first) begin
+            checked = ident_checked;
+            fork
+                full_reset();
+                begin
+                    wait (!rst_ctl_n);
+                    wait (rst_ctl_n);
+                    issue_ident(1, 16'h5AA5);
+                end
+            join
+            collect();
+            if (ident_checked != checked + 1)
+                fail("identification read as the first request after the reset: no identification word");
+        end else begin
+            full_reset();
+        end
         load_twiddles();
         if (with_config)
             configure_case();
--- a/tb/channelbill_tb.sv
+++ b/tb/channelbill_tb.sv
@@ -28,7 +28,7 @@
     localparam int ABORTED    = 7;
 
     // IDENTIFICATION WORD
-    localparam logic [63:0] IDENT_WORD = 64'h0000_0000_0301_CB04;   // block code 0xCB04, release 1.3
+    localparam logic [63:0] IDENT_WORD = 64'h0000_0000_0401_CB04;   // block code 0xCB04, release 1.4
 
     // RESPONSE BOUNDS, CLK_CTL CYCLES
     localparam int RESPONSE_BOUND = 64;

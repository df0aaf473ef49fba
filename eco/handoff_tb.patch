--- a/tb/README.rst
+++ b/tb/README.rst
@@ -73,7 +73,7 @@
   on every cycle.
 - Every response that the bench expects as ``OK`` to opcode 8 (identification
   read, from release 1.3) carries one data word, the identification word
-  ``0x0000_0000_0501_CB04`` (release 1.5). A run prints how many it checked.
+  ``0x0000_0000_0601_CB04`` (release 1.6). A run prints how many it checked.
 
 Runs
 ----
@@ -134,6 +134,8 @@
        and status behind it; requests back to back; twiddle writes refused
        while a channel is enabled, capturing or transforming; register writes
        in the middle of a symbol. ``pkt_out_ready`` is low 30% of the time.
+       Then the twiddle writes and status reads at the hand-over of a
+       captured symbol to the engine, described below.
        The run ends with identification reads: length 0 on every channel
        with addresses 0 to 0xFFFF echoed; lengths 1 and 0xFFFF and data words
        before ``last`` (``BAD_LENGTH``); bad parity and each reserved field,
@@ -274,6 +276,51 @@
 are compared with the case, and the symbol after the last cut must arrive
 whole.
 
+Writes at the hand-over
+-----------------------
+
+A symbol whose last beat has been captured passes from the front end to the
+idle engine in one clk_dsp cycle. A twiddle write checked at the end of that
+cycle must be ``BUSY``, because the waiting symbol is work of the engine,
+which will read the table for it. Only a check at a clk_ctl edge can meet
+that cycle, and the cycle ends at a clk_ctl edge for one of the four clk_dsp
+cycles of the clk_ctl period in which the last beat can fall.
+
+The ``packets`` run sends 20 symbols of its case on channel 1, one after the
+other, with ``pkt_out_ready`` high and no gaps between request words. Before
+each symbol the channel is enabled, and 300 clk_dsp cycles after
+``fe_start`` it is disabled, so every channel is disabled when the last beat
+arrives. Beats with ``fe_valid`` low ahead of the symbol put its last beat in
+a chosen quarter of the clk_ctl period. fe_clk runs at 2.5 clk_dsp cycles in
+this run, which reaches all four quarters. Each quarter has five symbols,
+each with one request whose last word is held back and taken at a set
+clk_ctl edge:
+
+- three twiddle writes of words 0 to 3 carrying the complements of the loaded
+  words, taken one clk_ctl period before, at and one period after the edge
+  that starts the last beat's clk_ctl period. Each must be answered ``BUSY``.
+- two status reads, taken two periods and one period before that edge.
+
+Every symbol must arrive exact, the last one after all twelve writes. Once
+the engine is done, a write of the loaded words 0 to 3 must be answered
+``OK``, so the sweep fails unless it sees both ``BUSY`` and ``OK``.
+
+The bench cannot see the hand-over, so it finds it in the status reads. With
+``pkt_out_ready`` high, status word 0 holds the idle bits of the clk_ctl edge
+that puts the response header on the port, and a write answered ``BUSY`` puts
+its header there two clk_ctl edges after its check. Both are counted in
+clk_dsp cycles from the last beat. The reads fall on eight consecutive
+cycles, and the last one with engine idle set marks the end of the hand-over
+cycle. Up to that cycle the reads must show engine idle set and capture idle
+clear, and after it the reverse. The sweep fails unless a read without
+engine idle comes exactly one cycle later and one of the writes is checked
+in that cycle. A write that is carried out answers only when it is done, so
+every write's check is placed by the delay from its last word that the
+``BUSY`` answers show. With the design as it stands, the hand-over cycle ends
+15 clk_dsp cycles after the last beat, and the write checked there has its
+last beat in the second clk_dsp cycle of the clk_ctl period (quarter 1 in the
+run's messages) and its last word taken one cycle before that beat.
+
 Divider start states
 --------------------
 
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -366,6 +366,286 @@
             request_words[0][0] = ~request_words[0][0];
     endfunction
 
+    // TWIDDLE WRITES AT THE HAND-OVER OF A CAPTURED SYMBOL
+    // A captured symbol passes from the front end to the idle engine in one
+    // clk_dsp cycle, and a twiddle write checked at the end of that cycle must
+    // be BUSY as at every other point of capture and transform. Only a check
+    // at a clk_ctl edge can meet the cycle, so the last beat is placed in each
+    // quarter of the clk_ctl period, and the request's last word is taken at
+    // clk_ctl edges counted from the one that starts the last beat's period.
+    localparam int HANDOVER_CHANNEL = 1;
+    localparam int HANDOVER_DISABLE = 300;    // clk_dsp cycles from fe_start to the disabling write
+    localparam int HANDOVER_WRITES  = -1;     // first of three edges for the writes
+    localparam int HANDOVER_READS   = -2;     // first of two edges for the status reads
+    localparam int HANDOVER_POINTS  = 20;
+
+    bit           handover_read [HANDOVER_POINTS];
+    int           handover_quarter [HANDOVER_POINTS];
+    int           handover_lead [HANDOVER_POINTS];     // clk_dsp cycles from the last beat to the last word
+    int           handover_at [HANDOVER_POINTS];       // clk_dsp cycles from the last beat to the check or word 0
+    int           handover_delay [HANDOVER_POINTS];    // clk_dsp cycles from the last word to the check
+    int           handover_status [HANDOVER_POINTS];
+    logic [1:0]   handover_idle [HANDOVER_POINTS];     // engine and capture idle in status word 0
+
+    // Waits for an fe_clk edge in the first half of the clk_dsp cycle that
+    // starts a clk_ctl period, and queues the symbol behind enough beats with
+    // fe_valid low to put its last beat in the given quarter of a later
+    // clk_ctl period. Returns the clk_dsp cycle of the last beat.
+    task automatic handover_symbol(int channel, int quarter, output longint last);
+        int lines;
+        int idle;
+        longint limit;
+        real place;
+        lines = symbol_lines(channel, 0);
+        limit = dsp_cycle + 200;
+        do
+            @(posedge fe_clk);
+        while (!(divider_phase == 0 && clk_dsp) && dsp_cycle < limit);
+        if (!(divider_phase == 0 && clk_dsp))
+            fail("bench: no fe_clk edge in the first clk_dsp cycle of a clk_ctl period");
+        for (idle = 0; idle < 16; idle++) begin
+            place = fe_offset / dsp_period + (idle + lines) * fe_period / dsp_period;
+            if ($rtoi($floor(place)) % 4 == quarter)
+                break;
+        end
+        if (idle > 0)
+            fe_idle(idle, 1'b0);
+        fe_play_symbol(channel, 0);
+        last = dsp_cycle + $rtoi($floor(place));
+    endtask
+
+    // Words 0 to 3 as loaded, with every channel disabled and the engine idle.
+    task automatic handover_restore(output int status);
+        logic [63:0] asked;
+        longint limit;
+        build(OP_TWIDDLE, 0, 0, 8);
+        for (int k = 0; k < 4; k++) begin
+            add(twiddle_mem[k][63:0]);
+            add(twiddle_mem[k][127:64]);
+        end
+        asked = request_words[0];
+        kept_words.delete();
+        kept_sizes.delete();
+        kept_offered.delete();
+        keep_responses = 1'b1;
+        issue(-1, 0);
+        limit = dsp_cycle + 8000;
+        while (kept_sizes.size() < 1 && dsp_cycle < limit)
+            @(posedge ctl_tick);
+        keep_responses = 1'b0;
+        status = -1;
+        if (kept_sizes.size() == 1 && kept_words[0] === reply_header(asked, OK, 0))
+            status = OK;
+        else
+            fail($sformatf("twiddle write of the loaded words 0 to 3 with the engine idle: %0d responses, header %h",
+                           kept_sizes.size(), kept_words.size() > 0 ? kept_words[0] : 64'hx));
+    endtask
+
+    // One symbol, its channel disabled during capture, and one request whose
+    // last word is taken step clk_ctl periods after the edge that starts the
+    // last beat's period: a twiddle write of words 0 to 3 with their
+    // complements, or a status read.
+    task automatic handover_point(int point, int channel, int quarter, int step, bit read);
+        logic [63:0] asked;
+        logic [64:0] held;
+        int owner;
+        int number;
+        int request;
+        int status;
+        longint last;
+        longint push;
+        longint pushed;
+        longint limit;
+        string what;
+        write_config(channel, 0, 1, OK);
+        fe_wait();
+        number = marks_sent[channel];
+        handover_symbol(channel, quarter, last);
+        while (marks_sent[channel] == number)
+            @(posedge fe_clk);
+        while (dsp_cycle < play_mark_cycle[channel][number] + HANDOVER_DISABLE)
+            @(negedge clk_dsp);
+        write_config(channel, 0, 0, OK);
+
+        // all but the last word go in at once
+        kept_words.delete();
+        kept_sizes.delete();
+        kept_offered.delete();
+        keep_responses = 1'b1;
+        if (read) begin
+            build(OP_STATUS, channel, 0, 0);
+        end else begin
+            build(OP_TWIDDLE, 0, 0, 8);
+            for (int k = 0; k < 4; k++) begin
+                add(~twiddle_mem[k][63:0]);
+                add(~twiddle_mem[k][127:64]);
+            end
+        end
+        asked = request_words[0];
+        request = request_count;
+        issue(-1, 0);
+        held = in_queue.pop_back();
+        owner = in_owner.pop_back();
+
+        // offered after the clk_ctl edge before the one that takes it
+        push = last - quarter + 4 * step - 4;
+        while (dsp_cycle < push)
+            @(posedge ctl_tick);
+        pushed = ctl_cycle;
+        if (dsp_cycle != push)
+            fail($sformatf("bench: last word at the hand-over queued at clk_dsp cycle %0d, not %0d", dsp_cycle, push));
+        in_queue.push_back(held);
+        in_owner.push_back(owner);
+        limit = dsp_cycle + 16000;
+        while (kept_sizes.size() < 1 && dsp_cycle < limit)
+            @(posedge ctl_tick);
+        repeat (8) @(posedge ctl_tick);
+        keep_responses = 1'b0;
+
+        // CHECK AND WORD 0 IN CLK_DSP CYCLES FROM THE LAST BEAT
+        // Status word 0 holds the idle bits of the clk_ctl edge that puts its
+        // header on the port, with pkt_out_ready high. A write answered BUSY
+        // puts its header there two clk_ctl edges after its check, which
+        // gives the delay from the last word to the check. A write that is
+        // carried out answers only when it is done, so its check is placed by
+        // the delay of the others.
+        what = $sformatf("%s with the last beat in quarter %0d and the last word %0d clk_dsp cycles after it",
+                         read ? "status read" : "twiddle write", quarter, 4 * step - quarter);
+        handover_read[point] = read;
+        handover_quarter[point] = quarter;
+        handover_lead[point] = 4 * step - quarter;
+        handover_at[point] = -1000;
+        handover_delay[point] = -1;
+        handover_status[point] = -1;
+        handover_idle[point] = 2'bxx;
+        if (play_last_cycle[channel][number] != last)
+            fail($sformatf("bench: %s: last beat at clk_dsp cycle %0d, not %0d", what, play_last_cycle[channel][number],
+                           last));
+        if (!req_taken.exists(request) || req_taken[request] != pushed + 1)
+            fail($sformatf("%s: last word not taken at the next clk_ctl edge", what));
+        if (kept_sizes.size() != 1) begin
+            fail($sformatf("%s: %0d responses", what, kept_sizes.size()));
+            return;
+        end
+        if (read) begin
+            handover_at[point] = int'(push - last) + 4 * int'(kept_offered[0] - pushed);
+            if (kept_words[0] !== reply_header(asked, OK, 3) || kept_sizes[0] != 4
+                || last_response_end != kept_offered[0] + 4)
+                fail($sformatf("%s: response header %h, %0d words in %0d clk_ctl cycles", what, kept_words[0],
+                               kept_sizes[0], last_response_end - kept_offered[0]));
+            else
+                handover_idle[point] = kept_words[1][33:32];
+        end else if (kept_words[0] === reply_header(asked, BUSY, 0)) begin
+            handover_status[point] = BUSY;
+            handover_delay[point] = 4 * int'(kept_offered[0] - pushed) - 12;
+        end else if (kept_words[0] === reply_header(asked, OK, 0)) begin
+            handover_status[point] = OK;
+            fail($sformatf("%s: answered OK %0d clk_ctl cycles after its last word", what, kept_offered[0] - pushed - 1));
+        end else begin
+            fail($sformatf("%s: response header %h", what, kept_words[0]));
+        end
+
+        // a write that went through is undone once the engine is idle
+        if (handover_status[point] == OK) begin
+            wait_symbol(channel, number, 60000);
+            dsp_cycles(100);
+            handover_restore(status);
+        end
+    endtask
+
+    task automatic handover_sweep();
+        int channel;
+        int point;
+        int first;
+        int writes;
+        int busy;
+        int answered;
+        int done;
+        int ended;
+        int after;
+        int delay;
+        int met;
+        int status;
+        channel = HANDOVER_CHANNEL;
+        out_ready_percent = 100;
+        in_gap_percent = 0;
+        for (int c = 0; c < 4; c++)
+            if (bench_enabled[c])
+                write_config(c, 0, 0, OK);
+        first = marks_sent[channel];
+        point = 0;
+        for (int quarter = 0; quarter < 4; quarter++) begin
+            for (int step = 0; step < 3; step++)
+                handover_point(point++, channel, quarter, HANDOVER_WRITES + step, 1'b0);
+            for (int step = 0; step < 2; step++)
+                handover_point(point++, channel, quarter, HANDOVER_READS + step, 1'b1);
+        end
+
+        // every symbol exact, the last one after all writes, then a write once the engine is done
+        for (int s = first; s < marks_sent[channel]; s++)
+            wait_symbol(channel, s, 60000);
+        dsp_cycles(100);
+        handover_restore(status);
+        done = status == OK;
+
+        // END OF THE HAND-OVER CYCLE
+        // Engine idle falls at the edge after the hand-over cycle. With the last
+        // beat in each quarter the reads fall on consecutive clk_dsp cycles, so
+        // the last read with engine idle set is at the end of that cycle, and
+        // the first without it must come one cycle later.
+        ended = -1000;
+        after = 1000;
+        for (int i = 0; i < HANDOVER_POINTS; i++)
+            if (handover_read[i]) begin
+                if (handover_idle[i][1] === 1'b1 && handover_at[i] > ended)
+                    ended = handover_at[i];
+                if (handover_idle[i][1] === 1'b0 && handover_at[i] < after)
+                    after = handover_at[i];
+            end
+        if (after != ended + 1)
+            fail($sformatf("status reads at the hand-over: engine idle last set %0d and first clear %0d clk_dsp cycles after the last beat",
+                           ended, after));
+        for (int i = 0; i < HANDOVER_POINTS; i++)
+            if (handover_read[i] && handover_idle[i] !== (handover_at[i] <= ended ? 2'b10 : 2'b01))
+                fail($sformatf("status read %0d clk_dsp cycles after the last beat: engine and capture idle %b, expected %b",
+                               handover_at[i], handover_idle[i], handover_at[i] <= ended ? 2'b10 : 2'b01));
+
+        delay = -1;
+        for (int i = 0; i < HANDOVER_POINTS; i++)
+            if (handover_delay[i] >= 0) begin
+                if (delay >= 0 && handover_delay[i] != delay)
+                    fail($sformatf("twiddle writes at the hand-over checked %0d and %0d clk_dsp cycles after their last word",
+                                   delay, handover_delay[i]));
+                delay = handover_delay[i];
+            end
+        if (delay < 0)
+            fail("no twiddle write at the hand-over was answered BUSY, so none can be placed");
+        writes = 0;
+        busy = 0;
+        answered = 0;
+        met = -1;
+        for (int i = 0; i < HANDOVER_POINTS; i++)
+            if (!handover_read[i]) begin
+                writes++;
+                handover_at[i] = handover_lead[i] + delay;
+                if (handover_status[i] == BUSY)
+                    busy++;
+                if (handover_status[i] == OK)
+                    answered++;
+                if (handover_at[i] == ended)
+                    met = i;
+            end
+        $display("bench: hand-over cycle ends %0d clk_dsp cycles after the last beat; %0d twiddle writes around it, %0d BUSY, %0d OK",
+                 ended, writes, busy, answered);
+        if (met < 0 || delay < 0)
+            fail($sformatf("no twiddle write was checked at the end of the hand-over cycle, %0d clk_dsp cycles after the last beat",
+                           ended));
+        else
+            $display("bench: the write with the last beat in quarter %0d and its last word %0d clk_dsp cycles after it is checked there, answered %0s",
+                     handover_quarter[met], handover_lead[met], handover_status[met] == BUSY ? "BUSY" : "OK");
+        check_window("twiddle writes at the hand-over", "BUSY", busy, "OK once the engine was done", done);
+    endtask
+
     task automatic run_packets();
         int reserved [8] = '{56, 57, 12, 15, 8, 11, 1, 7};
         int opcodes [3] = '{0, 9, 15};
@@ -373,7 +653,7 @@
         int taken;
         int ident_before;
         int unknown [8] = '{0, 9, 10, 11, 12, 13, 14, 15};
-        watchdog_limit = 400000;
+        watchdog_limit = 500000;
         start_run("workload", 0, 0, 1'b1);
         out_ready_percent = 70;
         in_gap_percent = 20;
@@ -527,6 +807,11 @@
         check_counts(0, 2, 0);
         check_counts(1, 1, 0);
 
+        // twiddle writes and status reads at the hand-over of a symbol
+        handover_sweep();
+        out_ready_percent = 70;
+        in_gap_percent = 20;
+
         // IDENTIFICATION READS
         // An identification read stands for the good request after each
         // malformed packet here, since the status counts are no longer zero.
--- a/tb/channelbill_tb.sv
+++ b/tb/channelbill_tb.sv
@@ -28,7 +28,7 @@
     localparam int ABORTED    = 7;
 
     // IDENTIFICATION WORD
-    localparam logic [63:0] IDENT_WORD = 64'h0000_0000_0501_CB04;   // block code 0xCB04, release 1.5
+    localparam logic [63:0] IDENT_WORD = 64'h0000_0000_0601_CB04;   // block code 0xCB04, release 1.6
 
     // RESPONSE BOUNDS, CLK_CTL CYCLES
     localparam int RESPONSE_BOUND = 64;

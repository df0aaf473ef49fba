module channelbill_tb;

    // SIZES
    localparam int FE_DEPTH   = 32768;
    localparam int BUR_DEPTH  = 32768;
    localparam int NUMBERS    = 128;       // symbol numbers on a channel
    localparam int PAIRS      = 2048;
    localparam int SIZE       = 4096;

    // OPCODES AND STATUS CODES
    localparam int OP_CONFIG  = 1;
    localparam int OP_TWIDDLE = 2;
    localparam int OP_ARM     = 3;
    localparam int OP_UPDATE  = 4;
    localparam int OP_COEF    = 5;
    localparam int OP_OFFSET  = 6;
    localparam int OP_STATUS  = 7;
    localparam int OP_ABORT   = 15;

    localparam int OK         = 0;
    localparam int BAD_HEADER = 1;
    localparam int BAD_LENGTH = 2;
    localparam int BAD_OPCODE = 3;
    localparam int BAD_VALUE  = 4;
    localparam int BUSY       = 5;
    localparam int NO_DATA    = 6;
    localparam int ABORTED    = 7;

    // RESPONSE BOUNDS, CLK_CTL CYCLES
    localparam int RESPONSE_BOUND = 64;
    localparam int UPDATE_BOUND   = 2080;     // 4,160 clk_est cycles, one lane
    localparam int READY_BOUND    = 16;       // from a reset's end to the first word taken

    // PORTS
    logic          clk_dsp       = 1'b0;
    logic          div_sync      = 1'b0;
    logic          rst_dsp_n     = 1'b0;
    logic          rst_est_n     = 1'b0;
    logic          rst_ctl_n     = 1'b0;
    logic          fe_clk        = 1'b0;
    logic          rst_fe_n      = 1'b0;
    logic          fe_valid      = 1'b0;
    logic [3:0]    fe_start      = 4'd0;
    logic [127:0]  fe_data       = 128'd0;
    logic [255:0]  ds_in         = 256'd0;
    wire  [255:0]  ds_out;
    wire           bur_valid;
    wire  [63:0]   bur_data;
    wire  [15:0]   bur_tag;
    logic          bur_ready     = 1'b0;
    logic          pkt_in_valid  = 1'b0;
    logic [63:0]   pkt_in_data   = 64'd0;
    logic          pkt_in_last   = 1'b0;
    wire           pkt_in_ready;
    wire           pkt_out_valid;
    wire  [63:0]   pkt_out_data;
    wire           pkt_out_last;
    logic          pkt_out_ready = 1'b1;
    logic          scan_en       = 1'b0;
    logic          scan_mode     = 1'b0;
    logic [15:0]   scan_in       = 16'd0;
    wire  [15:0]   scan_out;

    channelbill dut (
        .clk_dsp       (clk_dsp),
        .div_sync      (div_sync),
        .rst_dsp_n     (rst_dsp_n),
        .rst_est_n     (rst_est_n),
        .rst_ctl_n     (rst_ctl_n),
        .fe_clk        (fe_clk),
        .rst_fe_n      (rst_fe_n),
        .fe_valid      (fe_valid),
        .fe_start      (fe_start),
        .fe_data       (fe_data),
        .ds_in         (ds_in),
        .ds_out        (ds_out),
        .bur_valid     (bur_valid),
        .bur_data      (bur_data),
        .bur_tag       (bur_tag),
        .bur_ready     (bur_ready),
        .pkt_in_valid  (pkt_in_valid),
        .pkt_in_data   (pkt_in_data),
        .pkt_in_last   (pkt_in_last),
        .pkt_in_ready  (pkt_in_ready),
        .pkt_out_valid (pkt_out_valid),
        .pkt_out_data  (pkt_out_data),
        .pkt_out_last  (pkt_out_last),
        .pkt_out_ready (pkt_out_ready),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // RUN SETTINGS
    string   test_name      = "";
    real     dsp_period     = 0.9765625;   // ns
    real     fe_period      = 9.765625;    // ns
    real     fe_offset      = 0.3;         // fe_clk edges sit this far from the clk_dsp grid
    bit      clocks_go      = 1'b0;
    longint  watchdog_limit = 64'd3000000; // clk_dsp cycles

    // VERDICT
    int      failures = 0;

    function automatic void end_run();
        $display("bench: %0d pairs and %0d symbols received, %0d responses, %0d fe beats", pairs_received,
                 received_symbols, responses_done, fe_lines_taken);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d checks failed in test=%s", failures, test_name);
        $finish;
    endfunction

    function automatic void fail(string what);
        failures++;
        if (failures <= 40)
            $display("BENCH FAIL %s (clk_dsp cycle %0d, %0t)", what, dsp_cycle, $realtime);
        if (failures == 200) begin
            $display("BENCH FAIL stopping after 200 failed checks");
            end_run();
        end
    endfunction

    // CLK_DSP AND THE BENCH COPIES OF THE DIVIDED CLOCKS
    longint  dsp_cycle     = 0;
    longint  est_cycle     = 0;
    longint  ctl_cycle     = 0;
    int      divider_phase = 0;            // 0 at a clk_ctl edge, even at a clk_est edge
    bit      phase_known   = 1'b0;
    bit      sync_sampled  = 1'b0;
    bit      sync_delayed  = 1'b0;
    bit      est_edge      = 1'b0;         // the last clk_dsp edge was a clk_est edge
    bit      ctl_edge      = 1'b0;         // and a clk_ctl edge
    logic    est_tick      = 1'b0;
    logic    ctl_tick      = 1'b0;
    bit      checks_on     = 1'b0;

    initial begin : dsp_clock
        longint half_count;
        real    edge_at;
        half_count = 0;
        wait (clocks_go);
        forever begin
            half_count++;
            edge_at = $floor(half_count * dsp_period * 500.0 + 0.5) / 1000.0;
            #(edge_at - $realtime);
            if (half_count % 2 == 1)
                dsp_rise();
            else
                dsp_fall();
        end
    end

    // The divided clocks rise on the second clk_dsp edge after the one that
    // samples div_sync high, so the bench keeps its own phase count from that
    // pulse.
    function automatic void dsp_rise();
        sample_ports();
        if (sync_delayed) begin
            divider_phase = 0;
            phase_known = 1'b1;
        end else begin
            divider_phase = (divider_phase + 1) % 4;
        end
        sync_delayed = sync_sampled;
        sync_sampled = div_sync;
        est_edge = phase_known && (divider_phase % 2 == 0);
        ctl_edge = phase_known && (divider_phase == 0);
        dsp_cycle++;
        if (dsp_cycle > watchdog_limit) begin
            fail($sformatf("watchdog: test=%s still running", test_name));
            end_run();
        end
        if (est_edge) begin
            est_cycle++;
            burst_edge();
        end
        if (ctl_edge) begin
            ctl_cycle++;
            packet_edge();
        end
        clk_dsp = 1'b1;
        est_tick = est_edge;
        ctl_tick = ctl_edge;
    endfunction

    function automatic void dsp_fall();
        clk_dsp = 1'b0;
        est_tick = 1'b0;
        ctl_tick = 1'b0;
        drive_passthrough();
        if (est_edge)
            burst_drive();
        if (ctl_edge)
            packet_drive();
    endfunction

    // PORT SAMPLES JUST BEFORE EACH CLK_DSP EDGE
    logic          s_bur_valid   = 1'b0;
    logic [63:0]   s_bur_data    = 64'd0;
    logic [15:0]   s_bur_tag     = 16'd0;
    logic          s_bur_ready   = 1'b0;
    logic          s_in_valid    = 1'b0;
    logic          s_in_ready    = 1'b0;
    logic          s_out_valid   = 1'b0;
    logic [63:0]   s_out_data    = 64'd0;
    logic          s_out_last    = 1'b0;
    logic          s_out_ready   = 1'b0;
    logic          s_rst_dsp_n   = 1'b0;
    logic          s_rst_est_n   = 1'b0;
    logic          s_rst_ctl_n   = 1'b0;
    logic [255:0]  ds_history [3];
    int            ds_driven     = 0;

    // Outputs of the divided clocks may move only on their own edges, which
    // also shows that the dividers kept the phase that div_sync gave them.
    function automatic void sample_ports();
        if (checks_on) begin
            if (!est_edge && ({bur_valid, bur_tag, bur_data} !== {s_bur_valid, s_bur_tag, s_bur_data}))
                fail($sformatf("bur_* moved on a clk_dsp edge that is not a clk_est edge (%0d after the clk_ctl edge)",
                               divider_phase));
            if (!ctl_edge && ({pkt_in_ready, pkt_out_valid, pkt_out_last, pkt_out_data} !==
                              {s_in_ready, s_out_valid, s_out_last, s_out_data}))
                fail($sformatf("pkt_in_ready or pkt_out_* moved on a clk_dsp edge that is not a clk_ctl edge (%0d after it)",
                               divider_phase));
        end
        if (ds_driven >= 3 && ds_out !== ds_history[2])
            fail($sformatf("ds_out %h is not ds_in of two clk_dsp cycles before, %h", ds_out, ds_history[2]));
        s_bur_valid = bur_valid;
        s_bur_data  = bur_data;
        s_bur_tag   = bur_tag;
        s_bur_ready = bur_ready;
        s_in_valid  = pkt_in_valid;
        s_in_ready  = pkt_in_ready;
        s_out_valid = pkt_out_valid;
        s_out_data  = pkt_out_data;
        s_out_last  = pkt_out_last;
        s_out_ready = pkt_out_ready;
        s_rst_dsp_n = rst_dsp_n;
        s_rst_est_n = rst_est_n;
        s_rst_ctl_n = rst_ctl_n;
    endfunction

    function automatic void drive_passthrough();
        ds_history[2] = ds_history[1];
        ds_history[1] = ds_history[0];
        ds_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        ds_history[0] = ds_in;
        if (ds_driven < 3)
            ds_driven++;
    endfunction

    // FE_CLK
    initial begin : fe_clock
        longint half_count;
        real    edge_at;
        half_count = 0;
        wait (clocks_go);
        forever begin
            half_count++;
            edge_at = fe_offset + $floor(half_count * fe_period * 500.0 + 0.5) / 1000.0;
            #(edge_at - $realtime);
            if (half_count % 2 == 1) begin
                fe_take();
                fe_clk = 1'b1;
            end else begin
                fe_clk = 1'b0;
                fe_drive();
            end
        end
    end

    `include "stream_bench.svh"
    `include "packet_bench.svh"
    `include "bench_tasks.svh"
    `include "bench_runs.svh"

    // RUN SELECTION
    // Each run is its own process, so that no single process holds the
    // whole bench once the simulator has inlined its tasks.
    initial begin : settings
        real period;
        if ($value$plusargs("period_ns=%f", period))
            dsp_period = period;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        for (int i = 0; i < 3; i++)
            ds_history[i] = 256'd0;
        fe_period = fe_period_of(test_name);
        if (!(test_name inside {"workload", "window", "mixed", "peaks", "probe", "backpressure", "packets",
                                "reset_ctl", "reset_dsp", "reset_est", "reset_fe", "divsync"})) begin
            fail($sformatf("unknown test %s", test_name));
            end_run();
        end
        clocks_go = 1'b1;
    end

    `define BENCH_RUN(NAME, BODY) \
        initial begin \
            wait (clocks_go); \
            if (test_name == NAME) begin \
                BODY; \
                final_checks(); \
                end_run(); \
            end \
        end

    `BENCH_RUN("workload", run_workload())
    `BENCH_RUN("window", run_case_only("window"))
    `BENCH_RUN("mixed", run_mixed())
    `BENCH_RUN("peaks", run_case_only("peaks"))
    `BENCH_RUN("probe", run_probe())
    `BENCH_RUN("backpressure", run_backpressure())
    `BENCH_RUN("packets", run_packets())
    `BENCH_RUN("reset_ctl", run_reset_ctl())
    `BENCH_RUN("reset_dsp", run_reset_dsp())
    `BENCH_RUN("reset_est", run_reset_est())
    `BENCH_RUN("reset_fe", run_reset_fe())
    `BENCH_RUN("divsync", run_divsync())

endmodule

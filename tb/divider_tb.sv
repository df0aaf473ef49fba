`timescale 1ns/1ps

module divider_tb;

    localparam real HALF        = 0.48828125;   // half a clk_dsp period, ns
    localparam real SETTLE      = 0.05;         // after an edge, before the outputs are read
    localparam int  CHECK_EDGES = 16;           // clk_dsp edges checked after the pulse
    localparam int  STARTS      = 128;          // 2^5 register states times 2^2 latch states

    // PORTS
    logic clk_dsp   = 1'b1;
    logic fe_clk    = 1'b0;
    logic div_sync  = 1'b0;
    logic rst_dsp_n = 1'b0;
    logic rst_est_n = 1'b0;
    logic rst_ctl_n = 1'b0;
    logic rst_fe_n  = 1'b0;
    logic scan_mode = 1'b0;
    wire  clk_est;
    wire  clk_ctl;
    wire  dsp_reset;
    wire  est_reset;
    wire  ctl_reset;
    wire  fe_reset;
    wire  dsp_reset_fe;
    wire  fe_reset_dsp;
    wire  all_reset_dsp;
    wire  all_reset_ctl;

    clock_control dut (
        .clk_dsp       (clk_dsp),
        .fe_clk        (fe_clk),
        .div_sync      (div_sync),
        .rst_dsp_n     (rst_dsp_n),
        .rst_est_n     (rst_est_n),
        .rst_ctl_n     (rst_ctl_n),
        .rst_fe_n      (rst_fe_n),
        .scan_mode     (scan_mode),
        .clk_est       (clk_est),
        .clk_ctl       (clk_ctl),
        .dsp_reset     (dsp_reset),
        .est_reset     (est_reset),
        .ctl_reset     (ctl_reset),
        .fe_reset      (fe_reset),
        .dsp_reset_fe  (dsp_reset_fe),
        .fe_reset_dsp  (fe_reset_dsp),
        .all_reset_dsp (all_reset_dsp),
        .all_reset_ctl (all_reset_ctl)
    );

    // PHASE ASSERTION
    // Edge D0 samples div_sync high. From D2 on, clk_est is high in the high
    // half of every second clk_dsp cycle and clk_ctl in every fourth, both
    // starting at D2, and both are low while clk_dsp is low.
    int  failures = 0;
    int  edge_index = -1;                       // clk_dsp rising edges since D0
    bit  checking = 1'b0;
    int  start_state = 0;

    always @(posedge clk_dsp) begin
        if (checking) begin
            edge_index++;
            #SETTLE;
            if (edge_index >= 2) begin
                assert (clk_est === ((edge_index - 2) % 2 == 0) && clk_ctl === ((edge_index - 2) % 4 == 0))
                else begin
                    failures++;
                    if (failures <= 20)
                        $display("DIVIDER FAIL start %0d: clk_est %b clk_ctl %b at clk_dsp edge D%0d", start_state,
                                 clk_est, clk_ctl, edge_index);
                end
            end
        end
    end

    always @(negedge clk_dsp) begin
        if (checking && edge_index >= 2) begin
            #SETTLE;
            assert (clk_est === 1'b0 && clk_ctl === 1'b0)
            else begin
                failures++;
                if (failures <= 20)
                    $display("DIVIDER FAIL start %0d: clk_est %b clk_ctl %b while clk_dsp is low after D%0d",
                             start_state, clk_est, clk_ctl, edge_index);
            end
        end
    end

    // START STATES
    // Bits 4:0 load div_sync_q, phase, est_div and ctl_div, which a random
    // start can leave in any of the 32 combinations. Bits 6:5 hold the gate
    // latches for the rest of the high half cycle. The latch output is a net
    // of the kit's cell, so it is forced until clk_dsp falls and the latch
    // opens, which is as long as a start state of the latch can last.
    logic est_latch = 1'b0;
    logic ctl_latch = 1'b0;

    task automatic load_state(int state);
        #0.1;
        dut.div_sync_q = state[4];
        dut.phase = state[3:2];
        dut.est_div = state[1];
        dut.ctl_div = state[0];
        est_latch = state[6];
        ctl_latch = state[5];
        force dut.u_est_gate.u_icg.int_fwire_IQ = est_latch;
        force dut.u_ctl_gate.u_icg.int_fwire_IQ = ctl_latch;
    endtask

    task automatic clock_fall();
        #(HALF - 0.1);
        clk_dsp = 1'b0;
        release dut.u_est_gate.u_icg.int_fwire_IQ;
        release dut.u_ctl_gate.u_icg.int_fwire_IQ;
    endtask

    task automatic clock_rise();
        #HALF clk_dsp = 1'b1;
    endtask

    // One div_sync pulse from each start, sampled at D0, then the phase is
    // checked over CHECK_EDGES edges.
    initial begin
        for (int state = 0; state < STARTS; state++) begin
            start_state = state;
            load_state(state);
            clock_fall();
            div_sync = 1'b1;
            edge_index = -1;
            checking = 1'b1;
            clock_rise();
            #HALF clk_dsp = 1'b0;
            div_sync = 1'b0;
            repeat (CHECK_EDGES + 1) begin
                clock_rise();
                #HALF clk_dsp = 1'b0;
            end
            checking = 1'b0;
            clock_rise();
        end
        if (failures != 0)
            $fatal(1, "DIVIDER FAIL %0d checks failed", failures);
        $display("DIVIDER PASS %0d start states", STARTS);
        $finish;
    end

endmodule

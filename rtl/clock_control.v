// Clock dividers, scan clock bypass and reset synchronizers.
module clock_control (
    input  wire clk_dsp,
    input  wire fe_clk,
    input  wire div_sync,
    input  wire rst_dsp_n,
    input  wire rst_est_n,
    input  wire rst_ctl_n,
    input  wire rst_fe_n,
    input  wire scan_mode,
    output wire clk_est,
    output wire clk_ctl,
    output wire dsp_reset,
    output wire est_reset,
    output wire ctl_reset,
    output wire fe_reset,
    output wire est_port_reset,
    output wire ctl_port_reset,
    output wire dsp_reset_fe,
    output wire fe_reset_dsp,
    output reg  all_reset_dsp,
    output reg  all_reset_ctl
);

    // DIVIDERS
    // Each divided clock is clk_dsp through a clock gate that opens on every
    // second or fourth edge. Its edges are then the root's own, so a register
    // of a divided clock takes the old value of a clk_dsp register at a shared
    // edge, in simulation as in silicon. A divider register that drove the
    // clock itself would give simulation the new value there.
    reg       div_sync_q;
    reg [1:0] phase;              // phase of the next clk_dsp edge
    reg       est_div;            // clk_est rises at the next edge
    reg       ctl_div;            // clk_ctl rises at the next edge

    wire [1:0] next_phase = div_sync_q ? 2'd0 : phase + 2'd1;

    // The divider registers have no reset. The chip's clock controller sends
    // div_sync while the block is in reset, and that pulse sets the phase.
    always @(posedge clk_dsp) begin
        div_sync_q <= div_sync;
        phase <= next_phase;
        est_div <= ~next_phase[0];
        ctl_div <= (next_phase == 2'd0);
    end

    // In scan mode the gates stay open, so clk_dsp clocks every domain.
    clock_gate u_est_gate (
        .clk         (clk_dsp),
        .enable      (est_div),
        .test_enable (scan_mode),
        .gated_clk   (clk_est)
    );

    clock_gate u_ctl_gate (
        .clk         (clk_dsp),
        .enable      (ctl_div),
        .test_enable (scan_mode),
        .gated_clk   (clk_ctl)
    );

    // RESET SYNCHRONIZERS
    // clk_est and clk_ctl have valid/ready ports, whose registers clear one
    // edge before the logic behind them.
    reset_sync u_dsp_reset_sync (
        .clk        (clk_dsp),
        .reset_n    (rst_dsp_n),
        .scan_mode  (scan_mode),
        .reset      (dsp_reset),
        .port_reset ()
    );

    reset_sync #(.PORT_RESET(1)) u_est_reset_sync (
        .clk        (clk_est),
        .reset_n    (rst_est_n),
        .scan_mode  (scan_mode),
        .reset      (est_reset),
        .port_reset (est_port_reset)
    );

    reset_sync #(.PORT_RESET(1)) u_ctl_reset_sync (
        .clk        (clk_ctl),
        .reset_n    (rst_ctl_n),
        .scan_mode  (scan_mode),
        .reset      (ctl_reset),
        .port_reset (ctl_port_reset)
    );

    reset_sync u_fe_reset_sync (
        .clk        (fe_clk),
        .reset_n    (rst_fe_n),
        .scan_mode  (scan_mode),
        .reset      (fe_reset),
        .port_reset ()
    );

    // RESET STATE ACROSS FE_CLK
    bit_sync u_dsp_reset_fe_sync (
        .clk (fe_clk),
        .d   (dsp_reset),
        .q   (dsp_reset_fe)
    );

    bit_sync u_fe_reset_dsp_sync (
        .clk (clk_dsp),
        .d   (fe_reset),
        .q   (fe_reset_dsp)
    );

    // FULL RESET
    wire all_reset = dsp_reset & est_reset & ctl_reset & fe_reset_dsp;

    always @(posedge clk_dsp) begin
        all_reset_dsp <= all_reset;
    end

    always @(posedge clk_ctl) begin
        all_reset_ctl <= all_reset;
    end

endmodule

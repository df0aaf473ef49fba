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
    output wire dsp_reset_fe,
    output wire fe_reset_dsp,
    output reg  all_reset_dsp,
    output reg  all_reset_ctl
);

    // DIVIDERS
    reg div_sync_q;
    reg est_div;
    reg ctl_div;

    // The divider flops have no reset. The chip's clock controller sends
    // div_sync while the block is in reset, and that pulse sets the phase.
    always @(posedge clk_dsp) begin
        div_sync_q <= div_sync;
    end

    always @(posedge clk_dsp) begin
        if (div_sync_q) begin
            est_div <= 1'b1;
            ctl_div <= 1'b1;
        end else begin
            est_div <= ~est_div;
            if (!est_div)
                ctl_div <= ~ctl_div;
        end
    end

    // GENERATED CLOCK PINS
    wire est_div_buffered;
    wire ctl_div_buffered;

    BUFx4_ASAP7_75t_R u_est_div_buf (
        .A (est_div),
        .Y (est_div_buffered)
    );

    BUFx4_ASAP7_75t_R u_ctl_div_buf (
        .A (ctl_div),
        .Y (ctl_div_buffered)
    );

    // SCAN BYPASS
    clock_mux u_est_mux (
        .clk_func  (est_div_buffered),
        .clk_test  (clk_dsp),
        .test_mode (scan_mode),
        .clk_out   (clk_est)
    );

    clock_mux u_ctl_mux (
        .clk_func  (ctl_div_buffered),
        .clk_test  (clk_dsp),
        .test_mode (scan_mode),
        .clk_out   (clk_ctl)
    );

    // RESET SYNCHRONIZERS
    reset_sync u_dsp_reset_sync (
        .clk       (clk_dsp),
        .reset_n   (rst_dsp_n),
        .scan_mode (scan_mode),
        .reset     (dsp_reset)
    );

    reset_sync u_est_reset_sync (
        .clk       (clk_est),
        .reset_n   (rst_est_n),
        .scan_mode (scan_mode),
        .reset     (est_reset)
    );

    reset_sync u_ctl_reset_sync (
        .clk       (clk_ctl),
        .reset_n   (rst_ctl_n),
        .scan_mode (scan_mode),
        .reset     (ctl_reset)
    );

    reset_sync u_fe_reset_sync (
        .clk       (fe_clk),
        .reset_n   (rst_fe_n),
        .scan_mode (scan_mode),
        .reset     (fe_reset)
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

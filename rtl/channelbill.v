// Four-channel OFDMA upstream pre-processor, top level.
module channelbill #(
    parameter PREEQ_LANES = 1
) (
    // CLOCKS AND RESETS
    input  wire          clk_dsp,
    input  wire          div_sync,
    input  wire          rst_dsp_n,
    input  wire          rst_est_n,
    input  wire          rst_ctl_n,
    input  wire          fe_clk,
    input  wire          rst_fe_n,

    // FRONT END, WEST
    input  wire          fe_valid,
    input  wire [3:0]    fe_start,
    input  wire [127:0]  fe_data,

    // PASS-THROUGH, NORTH TO SOUTH
    input  wire [255:0]  ds_in,
    output wire [255:0]  ds_out,

    // BURST RECEIVER, EAST
    output wire          bur_valid,
    output wire [63:0]   bur_data,
    output wire [15:0]   bur_tag,
    input  wire          bur_ready,

    // FABRIC, EAST
    input  wire          pkt_in_valid,
    input  wire [63:0]   pkt_in_data,
    input  wire          pkt_in_last,
    output wire          pkt_in_ready,
    output wire          pkt_out_valid,
    output wire [63:0]   pkt_out_data,
    output wire          pkt_out_last,
    input  wire          pkt_out_ready,

    // SCAN
    input  wire          scan_en,
    input  wire          scan_mode,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out
);

    // CLOCKS AND RESETS
    wire clk_est;
    wire clk_ctl;
    wire dsp_reset;
    wire est_reset;
    wire ctl_reset;
    wire fe_reset;
    wire est_port_reset;      // clears the burst port one clk_est edge before est_reset
    wire ctl_port_reset;      // clears the packet port one clk_ctl edge before ctl_reset
    wire dsp_reset_fe;        // dsp_reset seen in the fe_clk domain
    wire fe_reset_dsp;        // fe_reset seen in the clk_dsp domain
    wire all_reset_dsp;       // every reset asserted together, clk_dsp domain
    wire all_reset_ctl;       // every reset asserted together, clk_ctl domain

    clock_control u_clock_control (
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
        .est_port_reset (est_port_reset),
        .ctl_port_reset (ctl_port_reset),
        .dsp_reset_fe  (dsp_reset_fe),
        .fe_reset_dsp  (fe_reset_dsp),
        .all_reset_dsp (all_reset_dsp),
        .all_reset_ctl (all_reset_ctl)
    );

    // PASS-THROUGH
    passthrough u_passthrough (
        .clk_dsp (clk_dsp),
        .ds_in   (ds_in),
        .ds_out  (ds_out)
    );

    // CONFIGURATION, CLK_CTL REGISTERS
    wire [3:0]   cfg_enable;
    wire [39:0]  cfg_cp_len;       // 10 bits a channel
    wire [31:0]  cfg_rolloff;      // 8 bits a channel

    // CAPTURE BUFFERS, CLK_DSP
    wire         cap_rd_en;
    wire [1:0]   cap_rd_chan;
    wire         cap_rd_buf;
    wire [8:0]   cap_rd_word;
    wire [255:0] cap_rd_data;
    wire         cap_done;
    wire [1:0]   cap_done_chan;
    wire         cap_done_buf;
    wire [6:0]   cap_done_symbol;
    wire [1:0]   cap_done_headroom;
    wire         cap_free;
    wire [1:0]   cap_free_chan;
    wire         cap_free_buf;
    wire         capture_idle;
    wire [63:0]  fe_drop_count;    // 16 bits a channel
    wire [63:0]  fe_symbol_count;  // 16 bits a channel

    frontend u_frontend (
        .fe_clk            (fe_clk),
        .fe_reset          (fe_reset),
        .dsp_reset_fe      (dsp_reset_fe),
        .fe_valid          (fe_valid),
        .fe_start          (fe_start),
        .fe_data           (fe_data),
        .clk_dsp           (clk_dsp),
        .dsp_reset         (dsp_reset),
        .fe_reset_dsp      (fe_reset_dsp),
        .full_reset        (all_reset_dsp),
        .scan_en           (scan_en),
        .cfg_enable        (cfg_enable),
        .cfg_cp_len        (cfg_cp_len),
        .cfg_rolloff       (cfg_rolloff),
        .cap_rd_en         (cap_rd_en),
        .cap_rd_chan       (cap_rd_chan),
        .cap_rd_buf        (cap_rd_buf),
        .cap_rd_word       (cap_rd_word),
        .cap_rd_data       (cap_rd_data),
        .cap_done          (cap_done),
        .cap_done_chan     (cap_done_chan),
        .cap_done_buf      (cap_done_buf),
        .cap_done_symbol   (cap_done_symbol),
        .cap_done_headroom (cap_done_headroom),
        .cap_free          (cap_free),
        .cap_free_chan     (cap_free_chan),
        .cap_free_buf      (cap_free_buf),
        .capture_idle      (capture_idle),
        .drop_count        (fe_drop_count),
        .symbol_count      (fe_symbol_count)
    );

    // TRANSFORM AND READOUT
    wire         tw_wr_toggle;     // clk_ctl
    wire [7:0]   tw_wr_addr;
    wire [127:0] tw_wr_data;
    wire         tw_wr_ack;        // clk_dsp, follows tw_wr_toggle once written
    wire         engine_idle;

    fft_engine u_fft_engine (
        .clk_dsp           (clk_dsp),
        .dsp_reset         (dsp_reset),
        .clk_est           (clk_est),
        .est_reset         (est_reset),
        .est_port_reset    (est_port_reset),
        .scan_en           (scan_en),
        .cap_rd_en         (cap_rd_en),
        .cap_rd_chan       (cap_rd_chan),
        .cap_rd_buf        (cap_rd_buf),
        .cap_rd_word       (cap_rd_word),
        .cap_rd_data       (cap_rd_data),
        .cap_done          (cap_done),
        .cap_done_chan     (cap_done_chan),
        .cap_done_buf      (cap_done_buf),
        .cap_done_symbol   (cap_done_symbol),
        .cap_done_headroom (cap_done_headroom),
        .cap_free          (cap_free),
        .cap_free_chan     (cap_free_chan),
        .cap_free_buf      (cap_free_buf),
        .tw_wr_toggle      (tw_wr_toggle),
        .tw_wr_addr        (tw_wr_addr),
        .tw_wr_data        (tw_wr_data),
        .tw_wr_ack         (tw_wr_ack),
        .engine_idle       (engine_idle),
        .bur_valid         (bur_valid),
        .bur_data          (bur_data),
        .bur_tag           (bur_tag),
        .bur_ready         (bur_ready)
    );

    // ESTIMATORS, CLK_EST
    wire         arm_toggle;       // clk_ctl
    wire [1:0]   arm_chan;
    wire [6:0]   arm_symbol;
    wire [7:0]   arm_count;
    wire [15:0]  arm_seed;
    wire [2:0]   arm_shift;
    wire         arm_ack;          // clk_est, follows arm_toggle
    wire         update_toggle;    // clk_ctl
    wire         update_ack;       // clk_est, follows update_toggle when the update ends
    wire [2:0]   update_result;    // clk_est, valid with update_ack
    wire         coef_rd_toggle;   // clk_ctl
    wire [10:0]  coef_rd_pair;
    wire         coef_rd_ack;      // clk_est, follows coef_rd_toggle
    wire [63:0]  coef_rd_data;
    wire [31:0]  probe_status;     // clk_est
    wire         h_valid;
    wire [63:0]  h_data;
    wire         h_first;
    wire         h_last;
    wire         probe_start;
    wire         probe_end;
    wire         probe_abort;
    wire [63:0]  offset_status;    // clk_est

    probe_estimator #(
        .LANES (PREEQ_LANES)
    ) u_probe_estimator (
        .clk_est        (clk_est),
        .est_reset      (est_reset),
        .ctl_reset      (ctl_reset),
        .dsp_reset      (dsp_reset),
        .scan_en        (scan_en),
        .str_valid      (bur_valid),
        .str_ready      (bur_ready),
        .str_data       (bur_data),
        .str_tag        (bur_tag),
        .arm_toggle     (arm_toggle),
        .arm_chan       (arm_chan),
        .arm_symbol     (arm_symbol),
        .arm_count      (arm_count),
        .arm_seed       (arm_seed),
        .arm_shift      (arm_shift),
        .arm_ack        (arm_ack),
        .update_toggle  (update_toggle),
        .update_ack     (update_ack),
        .update_result  (update_result),
        .coef_rd_toggle (coef_rd_toggle),
        .coef_rd_pair   (coef_rd_pair),
        .coef_rd_ack    (coef_rd_ack),
        .coef_rd_data   (coef_rd_data),
        .status         (probe_status),
        .h_valid        (h_valid),
        .h_data         (h_data),
        .h_first        (h_first),
        .h_last         (h_last),
        .probe_start    (probe_start),
        .probe_end      (probe_end),
        .probe_abort    (probe_abort)
    );

    timing_estimator u_timing_estimator (
        .clk_est     (clk_est),
        .est_reset   (est_reset),
        .h_valid     (h_valid),
        .h_data      (h_data),
        .h_first     (h_first),
        .h_last      (h_last),
        .probe_start (probe_start),
        .probe_end   (probe_end),
        .probe_abort (probe_abort),
        .status      (offset_status)
    );

    // PACKET PORT, CLK_CTL
    packet_port u_packet_port (
        .clk_ctl         (clk_ctl),
        .ctl_reset       (ctl_reset),
        .ctl_port_reset  (ctl_port_reset),
        .all_reset_ctl   (all_reset_ctl),
        .dsp_reset       (dsp_reset),
        .est_reset       (est_reset),
        .pkt_in_valid    (pkt_in_valid),
        .pkt_in_data     (pkt_in_data),
        .pkt_in_last     (pkt_in_last),
        .pkt_in_ready    (pkt_in_ready),
        .pkt_out_valid   (pkt_out_valid),
        .pkt_out_data    (pkt_out_data),
        .pkt_out_last    (pkt_out_last),
        .pkt_out_ready   (pkt_out_ready),
        .cfg_enable      (cfg_enable),
        .cfg_cp_len      (cfg_cp_len),
        .cfg_rolloff     (cfg_rolloff),
        .capture_idle    (capture_idle),
        .engine_idle     (engine_idle),
        .drop_count      (fe_drop_count),
        .symbol_count    (fe_symbol_count),
        .tw_wr_toggle    (tw_wr_toggle),
        .tw_wr_addr      (tw_wr_addr),
        .tw_wr_data      (tw_wr_data),
        .tw_wr_ack       (tw_wr_ack),
        .arm_toggle      (arm_toggle),
        .arm_chan        (arm_chan),
        .arm_symbol      (arm_symbol),
        .arm_count       (arm_count),
        .arm_seed        (arm_seed),
        .arm_shift       (arm_shift),
        .arm_ack         (arm_ack),
        .update_toggle   (update_toggle),
        .update_ack      (update_ack),
        .update_result   (update_result),
        .coef_rd_toggle  (coef_rd_toggle),
        .coef_rd_pair    (coef_rd_pair),
        .coef_rd_ack     (coef_rd_ack),
        .coef_rd_data    (coef_rd_data),
        .probe_status    (probe_status),
        .offset_status   (offset_status)
    );

    // SCAN OUTPUTS, STITCHED IN THE LAYOUT
    assign scan_out = 16'd0;

endmodule

// Fabric packet port in clk_ctl: requests, configuration, handshakes and responses.
module packet_port (
    input  wire          clk_ctl,
    input  wire          ctl_reset,
    input  wire          ctl_port_reset,   // one edge ahead of ctl_reset
    input  wire          all_reset_ctl,
    input  wire          dsp_reset,
    input  wire          est_reset,

    // FABRIC
    input  wire          pkt_in_valid,
    input  wire [63:0]   pkt_in_data,
    input  wire          pkt_in_last,
    output wire          pkt_in_ready,
    output wire          pkt_out_valid,
    output wire [63:0]   pkt_out_data,
    output wire          pkt_out_last,
    input  wire          pkt_out_ready,

    // CONFIGURATION
    output wire [3:0]    cfg_enable,
    output wire [39:0]   cfg_cp_len,
    output wire [31:0]   cfg_rolloff,

    // CLK_DSP STATUS
    input  wire          capture_idle,
    input  wire          engine_idle,
    input  wire [63:0]   drop_count,
    input  wire [63:0]   symbol_count,

    // TWIDDLE WRITES
    output wire          tw_wr_toggle,
    output wire [7:0]    tw_wr_addr,
    output wire [127:0]  tw_wr_data,
    input  wire          tw_wr_ack,

    // ESTIMATOR
    output wire          arm_toggle,
    output wire [1:0]    arm_chan,
    output wire [6:0]    arm_symbol,
    output wire [7:0]    arm_count,
    output wire [15:0]   arm_seed,
    output wire [2:0]    arm_shift,
    input  wire          arm_ack,
    output wire          update_toggle,
    input  wire          update_ack,
    input  wire [2:0]    update_result,
    output wire          coef_rd_toggle,
    output wire [10:0]   coef_rd_pair,
    input  wire          coef_rd_ack,
    input  wire [63:0]   coef_rd_data,
    input  wire [31:0]   probe_status,
    input  wire [63:0]   offset_status
);

    // REQUEST INPUT
    wire        head_valid;
    wire [63:0] head_data;
    wire        head_last;
    wire        head_pop;

    request_queue u_request_queue (
        .clk_ctl       (clk_ctl),
        .ctl_reset     (ctl_reset),
        .port_reset    (ctl_port_reset),
        .all_reset_ctl (all_reset_ctl),
        .dsp_reset     (dsp_reset),
        .est_reset     (est_reset),
        .pkt_in_valid  (pkt_in_valid),
        .pkt_in_data   (pkt_in_data),
        .pkt_in_last   (pkt_in_last),
        .pkt_in_ready  (pkt_in_ready),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_last     (head_last),
        .pop           (head_pop)
    );

    // PARSER
    wire        data_valid;
    wire [2:0]  data_index;
    wire [63:0] data_word;
    wire        request_valid;
    wire [3:0]  request_opcode;
    wire [1:0]  request_channel;
    wire [15:0] request_address;
    wire [2:0]  table_words;
    wire [7:0]  request_tag;
    wire [2:0]  frame_status;
    wire        request_done;

    packet_parser u_packet_parser (
        .clk_ctl       (clk_ctl),
        .ctl_reset     (ctl_reset),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_last     (head_last),
        .pop           (head_pop),
        .data_valid    (data_valid),
        .data_index    (data_index),
        .data_word     (data_word),
        .request_valid (request_valid),
        .opcode        (request_opcode),
        .channel       (request_channel),
        .address       (request_address),
        .table_words   (table_words),
        .tag           (request_tag),
        .frame_status  (frame_status),
        .request_done  (request_done)
    );

    // EXECUTOR
    wire        push;
    wire [63:0] push_data;
    wire        push_last;
    wire        room;

    request_executor u_request_executor (
        .clk_ctl        (clk_ctl),
        .ctl_reset      (ctl_reset),
        .dsp_reset      (dsp_reset),
        .est_reset      (est_reset),
        .request_valid  (request_valid),
        .opcode         (request_opcode),
        .channel        (request_channel),
        .address        (request_address),
        .table_words    (table_words),
        .tag            (request_tag),
        .frame_status   (frame_status),
        .request_done   (request_done),
        .data_valid     (data_valid),
        .data_index     (data_index),
        .data_word      (data_word),
        .cfg_enable     (cfg_enable),
        .cfg_cp_len     (cfg_cp_len),
        .cfg_rolloff    (cfg_rolloff),
        .capture_idle   (capture_idle),
        .engine_idle    (engine_idle),
        .drop_count     (drop_count),
        .symbol_count   (symbol_count),
        .probe_status   (probe_status),
        .offset_status  (offset_status),
        .tw_wr_toggle   (tw_wr_toggle),
        .tw_wr_addr     (tw_wr_addr),
        .tw_wr_data     (tw_wr_data),
        .tw_wr_ack      (tw_wr_ack),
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
        .push           (push),
        .push_data      (push_data),
        .push_last      (push_last),
        .room           (room)
    );

    // RESPONSE OUTPUT
    response_queue u_response_queue (
        .clk_ctl       (clk_ctl),
        .ctl_reset     (ctl_reset),
        .port_reset    (ctl_port_reset),
        .all_reset_ctl (all_reset_ctl),
        .push          (push),
        .push_data     (push_data),
        .push_last     (push_last),
        .room          (room),
        .pkt_out_valid (pkt_out_valid),
        .pkt_out_data  (pkt_out_data),
        .pkt_out_last  (pkt_out_last),
        .pkt_out_ready (pkt_out_ready)
    );

endmodule

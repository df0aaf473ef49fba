// Front end: converter FIFO, four capture channels and their buffers.
module frontend (
    // FE_CLK DOMAIN
    input  wire          fe_clk,
    input  wire          fe_reset,
    input  wire          dsp_reset_fe,
    input  wire          fe_valid,
    input  wire [3:0]    fe_start,
    input  wire [127:0]  fe_data,

    // CLK_DSP DOMAIN
    input  wire          clk_dsp,
    input  wire          dsp_reset,
    input  wire          full_reset,       // every domain in reset together
    input  wire          fe_reset_dsp,
    input  wire          scan_en,

    // CONFIGURATION, CLK_CTL REGISTERS
    input  wire [3:0]    cfg_enable,
    input  wire [39:0]   cfg_cp_len,
    input  wire [31:0]   cfg_rolloff,

    // CAPTURE READ PORT
    input  wire          cap_rd_en,
    input  wire [1:0]    cap_rd_chan,
    input  wire          cap_rd_buf,
    input  wire [8:0]    cap_rd_word,
    output wire [255:0]  cap_rd_data,

    // BUFFER HANDOVER
    output reg           cap_done,
    output reg  [1:0]    cap_done_chan,
    output reg           cap_done_buf,
    output reg  [6:0]    cap_done_symbol,
    output reg  [1:0]    cap_done_headroom,
    input  wire          cap_free,
    input  wire [1:0]    cap_free_chan,
    input  wire          cap_free_buf,

    // STATUS
    output reg           capture_idle,
    output wire [63:0]   drop_count,
    output wire [63:0]   symbol_count
);

    // PORT REGISTERS
    reg         port_valid;
    reg [3:0]   port_start;
    reg [127:0] port_data;

    always @(posedge fe_clk) begin
        if (fe_reset)
            port_valid <= 1'b0;
        else
            port_valid <= fe_valid;
    end

    always @(posedge fe_clk) begin
        port_start <= fe_start;
        port_data <= fe_data;
    end

    // CONVERTER FIFO
    wire         beat_valid;
    wire [131:0] beat;
    wire         flush;

    async_fifo #(
        .WIDTH (132)
    ) u_fifo (
        .wr_clk        (fe_clk),
        .wr_reset      (fe_reset),
        .wr_peer_reset (dsp_reset_fe),
        .wr_en         (port_valid),
        .wr_data       ({port_start, port_data}),
        .rd_clk        (clk_dsp),
        .rd_reset      (dsp_reset),
        .rd_peer_reset (fe_reset_dsp),
        .rd_valid      (beat_valid),
        .rd_data       (beat),
        .rd_flush      (flush),
        .scan_en       (scan_en)
    );

    // CAPTURE CHANNELS
    wire [3:0]    read_en;
    wire [3:0]    free_en;
    wire [1023:0] read_data;
    wire [15:0]   mem_ce;
    wire [15:0]   mem_we;
    wire [127:0]  mem_addr;
    wire [1023:0] mem_wdata;
    wire [4095:0] mem_rdata;
    wire [3:0]    done_pending;
    wire [3:0]    done_buf;
    wire [27:0]   done_symbol;
    wire [7:0]    done_headroom;
    wire [3:0]    done_ack;
    wire [3:0]    busy;

    assign read_en[0] = cap_rd_en & (cap_rd_chan == 2'd0);
    assign free_en[0] = cap_free & (cap_free_chan == 2'd0);

    assign read_en[1] = cap_rd_en & (cap_rd_chan == 2'd1);
    assign free_en[1] = cap_free & (cap_free_chan == 2'd1);

    assign read_en[2] = cap_rd_en & (cap_rd_chan == 2'd2);
    assign free_en[2] = cap_free & (cap_free_chan == 2'd2);

    assign read_en[3] = cap_rd_en & (cap_rd_chan == 2'd3);
    assign free_en[3] = cap_free & (cap_free_chan == 2'd3);

    capture_channel u_channel_0 (
        .clk_dsp       (clk_dsp),
        .dsp_reset     (dsp_reset),
        .full_reset    (full_reset),
        .flush         (flush),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_start    (beat[128]),
        .beat_sample   (beat[31:0]),
        .cfg_enable    (cfg_enable[0]),
        .cfg_cp_len    (cfg_cp_len[9:0]),
        .cfg_rolloff   (cfg_rolloff[7:0]),
        .read_en       (read_en[0]),
        .read_buf      (cap_rd_buf),
        .read_word     (cap_rd_word),
        .read_data     (read_data[255:0]),
        .free_en       (free_en[0]),
        .free_buf      (cap_free_buf),
        .mem_ce        (mem_ce[3:0]),
        .mem_we        (mem_we[3:0]),
        .mem_addr      (mem_addr[31:0]),
        .mem_wdata     (mem_wdata[255:0]),
        .mem_rdata     (mem_rdata[1023:0]),
        .done_pending  (done_pending[0]),
        .done_buf      (done_buf[0]),
        .done_symbol   (done_symbol[6:0]),
        .done_headroom (done_headroom[1:0]),
        .done_ack      (done_ack[0]),
        .busy          (busy[0]),
        .drop_count    (drop_count[15:0]),
        .symbol_count  (symbol_count[15:0])
    );

    capture_channel u_channel_1 (
        .clk_dsp       (clk_dsp),
        .dsp_reset     (dsp_reset),
        .full_reset    (full_reset),
        .flush         (flush),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_start    (beat[129]),
        .beat_sample   (beat[63:32]),
        .cfg_enable    (cfg_enable[1]),
        .cfg_cp_len    (cfg_cp_len[19:10]),
        .cfg_rolloff   (cfg_rolloff[15:8]),
        .read_en       (read_en[1]),
        .read_buf      (cap_rd_buf),
        .read_word     (cap_rd_word),
        .read_data     (read_data[511:256]),
        .free_en       (free_en[1]),
        .free_buf      (cap_free_buf),
        .mem_ce        (mem_ce[7:4]),
        .mem_we        (mem_we[7:4]),
        .mem_addr      (mem_addr[63:32]),
        .mem_wdata     (mem_wdata[511:256]),
        .mem_rdata     (mem_rdata[2047:1024]),
        .done_pending  (done_pending[1]),
        .done_buf      (done_buf[1]),
        .done_symbol   (done_symbol[13:7]),
        .done_headroom (done_headroom[3:2]),
        .done_ack      (done_ack[1]),
        .busy          (busy[1]),
        .drop_count    (drop_count[31:16]),
        .symbol_count  (symbol_count[31:16])
    );

    capture_channel u_channel_2 (
        .clk_dsp       (clk_dsp),
        .dsp_reset     (dsp_reset),
        .full_reset    (full_reset),
        .flush         (flush),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_start    (beat[130]),
        .beat_sample   (beat[95:64]),
        .cfg_enable    (cfg_enable[2]),
        .cfg_cp_len    (cfg_cp_len[29:20]),
        .cfg_rolloff   (cfg_rolloff[23:16]),
        .read_en       (read_en[2]),
        .read_buf      (cap_rd_buf),
        .read_word     (cap_rd_word),
        .read_data     (read_data[767:512]),
        .free_en       (free_en[2]),
        .free_buf      (cap_free_buf),
        .mem_ce        (mem_ce[11:8]),
        .mem_we        (mem_we[11:8]),
        .mem_addr      (mem_addr[95:64]),
        .mem_wdata     (mem_wdata[767:512]),
        .mem_rdata     (mem_rdata[3071:2048]),
        .done_pending  (done_pending[2]),
        .done_buf      (done_buf[2]),
        .done_symbol   (done_symbol[20:14]),
        .done_headroom (done_headroom[5:4]),
        .done_ack      (done_ack[2]),
        .busy          (busy[2]),
        .drop_count    (drop_count[47:32]),
        .symbol_count  (symbol_count[47:32])
    );

    capture_channel u_channel_3 (
        .clk_dsp       (clk_dsp),
        .dsp_reset     (dsp_reset),
        .full_reset    (full_reset),
        .flush         (flush),
        .scan_en       (scan_en),
        .beat_valid    (beat_valid),
        .beat_start    (beat[131]),
        .beat_sample   (beat[127:96]),
        .cfg_enable    (cfg_enable[3]),
        .cfg_cp_len    (cfg_cp_len[39:30]),
        .cfg_rolloff   (cfg_rolloff[31:24]),
        .read_en       (read_en[3]),
        .read_buf      (cap_rd_buf),
        .read_word     (cap_rd_word),
        .read_data     (read_data[1023:768]),
        .free_en       (free_en[3]),
        .free_buf      (cap_free_buf),
        .mem_ce        (mem_ce[15:12]),
        .mem_we        (mem_we[15:12]),
        .mem_addr      (mem_addr[127:96]),
        .mem_wdata     (mem_wdata[1023:768]),
        .mem_rdata     (mem_rdata[4095:3072]),
        .done_pending  (done_pending[3]),
        .done_buf      (done_buf[3]),
        .done_symbol   (done_symbol[27:21]),
        .done_headroom (done_headroom[7:6]),
        .done_ack      (done_ack[3]),
        .busy          (busy[3]),
        .drop_count    (drop_count[63:48]),
        .symbol_count  (symbol_count[63:48])
    );

    // CAPTURE MACROS, WORD W IN MACRO W[8] AT ADDRESS W[7:0]
    sram_256x256 u_capture_c0_b0_m0 (
        .clk   (clk_dsp),
        .ce    (mem_ce[0]),
        .we    (mem_we[0]),
        .addr  (mem_addr[7:0]),
        .wdata (mem_wdata[255:0]),
        .rdata (mem_rdata[255:0])
    );

    sram_256x256 u_capture_c0_b0_m1 (
        .clk   (clk_dsp),
        .ce    (mem_ce[1]),
        .we    (mem_we[1]),
        .addr  (mem_addr[15:8]),
        .wdata (mem_wdata[255:0]),
        .rdata (mem_rdata[511:256])
    );

    sram_256x256 u_capture_c0_b1_m0 (
        .clk   (clk_dsp),
        .ce    (mem_ce[2]),
        .we    (mem_we[2]),
        .addr  (mem_addr[23:16]),
        .wdata (mem_wdata[255:0]),
        .rdata (mem_rdata[767:512])
    );

    sram_256x256 u_capture_c0_b1_m1 (
        .clk   (clk_dsp),
        .ce    (mem_ce[3]),
        .we    (mem_we[3]),
        .addr  (mem_addr[31:24]),
        .wdata (mem_wdata[255:0]),
        .rdata (mem_rdata[1023:768])
    );

    sram_256x256 u_capture_c1_b0_m0 (
        .clk   (clk_dsp),
        .ce    (mem_ce[4]),
        .we    (mem_we[4]),
        .addr  (mem_addr[39:32]),
        .wdata (mem_wdata[511:256]),
        .rdata (mem_rdata[1279:1024])
    );

    sram_256x256 u_capture_c1_b0_m1 (
        .clk   (clk_dsp),
        .ce    (mem_ce[5]),
        .we    (mem_we[5]),
        .addr  (mem_addr[47:40]),
        .wdata (mem_wdata[511:256]),
        .rdata (mem_rdata[1535:1280])
    );

    sram_256x256 u_capture_c1_b1_m0 (
        .clk   (clk_dsp),
        .ce    (mem_ce[6]),
        .we    (mem_we[6]),
        .addr  (mem_addr[55:48]),
        .wdata (mem_wdata[511:256]),
        .rdata (mem_rdata[1791:1536])
    );

    sram_256x256 u_capture_c1_b1_m1 (
        .clk   (clk_dsp),
        .ce    (mem_ce[7]),
        .we    (mem_we[7]),
        .addr  (mem_addr[63:56]),
        .wdata (mem_wdata[511:256]),
        .rdata (mem_rdata[2047:1792])
    );

    sram_256x256 u_capture_c2_b0_m0 (
        .clk   (clk_dsp),
        .ce    (mem_ce[8]),
        .we    (mem_we[8]),
        .addr  (mem_addr[71:64]),
        .wdata (mem_wdata[767:512]),
        .rdata (mem_rdata[2303:2048])
    );

    sram_256x256 u_capture_c2_b0_m1 (
        .clk   (clk_dsp),
        .ce    (mem_ce[9]),
        .we    (mem_we[9]),
        .addr  (mem_addr[79:72]),
        .wdata (mem_wdata[767:512]),
        .rdata (mem_rdata[2559:2304])
    );

    sram_256x256 u_capture_c2_b1_m0 (
        .clk   (clk_dsp),
        .ce    (mem_ce[10]),
        .we    (mem_we[10]),
        .addr  (mem_addr[87:80]),
        .wdata (mem_wdata[767:512]),
        .rdata (mem_rdata[2815:2560])
    );

    sram_256x256 u_capture_c2_b1_m1 (
        .clk   (clk_dsp),
        .ce    (mem_ce[11]),
        .we    (mem_we[11]),
        .addr  (mem_addr[95:88]),
        .wdata (mem_wdata[767:512]),
        .rdata (mem_rdata[3071:2816])
    );

    sram_256x256 u_capture_c3_b0_m0 (
        .clk   (clk_dsp),
        .ce    (mem_ce[12]),
        .we    (mem_we[12]),
        .addr  (mem_addr[103:96]),
        .wdata (mem_wdata[1023:768]),
        .rdata (mem_rdata[3327:3072])
    );

    sram_256x256 u_capture_c3_b0_m1 (
        .clk   (clk_dsp),
        .ce    (mem_ce[13]),
        .we    (mem_we[13]),
        .addr  (mem_addr[111:104]),
        .wdata (mem_wdata[1023:768]),
        .rdata (mem_rdata[3583:3328])
    );

    sram_256x256 u_capture_c3_b1_m0 (
        .clk   (clk_dsp),
        .ce    (mem_ce[14]),
        .we    (mem_we[14]),
        .addr  (mem_addr[119:112]),
        .wdata (mem_wdata[1023:768]),
        .rdata (mem_rdata[3839:3584])
    );

    sram_256x256 u_capture_c3_b1_m1 (
        .clk   (clk_dsp),
        .ce    (mem_ce[15]),
        .we    (mem_we[15]),
        .addr  (mem_addr[127:120]),
        .wdata (mem_wdata[1023:768]),
        .rdata (mem_rdata[4095:3840])
    );

    // READ PORT, DATA FOUR CYCLES AFTER THE REQUEST
    reg       read_1;
    reg       read_2;
    reg       read_3;
    reg [1:0] read_1_chan;
    reg [1:0] read_2_chan;
    reg [1:0] read_3_chan;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            read_1 <= 1'b0;
            read_2 <= 1'b0;
            read_3 <= 1'b0;
        end else begin
            read_1 <= cap_rd_en;
            read_2 <= read_1;
            read_3 <= read_2;
        end
    end

    always @(posedge clk_dsp) begin
        read_1_chan <= cap_rd_chan;
        read_2_chan <= read_1_chan;
        read_3_chan <= read_2_chan;
    end

    wire        output_clk;
    reg [255:0] output_data;

    clock_gate u_output_gate (
        .clk         (clk_dsp),
        .enable      (read_3),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        output_data <= read_data[read_3_chan*256 +: 256];
    end

    assign cap_rd_data = output_data;

    // ANNOUNCEMENT QUEUE
    // Channels that finish together are announced on consecutive cycles,
    // lowest channel first.
    reg [1:0] grant;

    always @(*) begin
        if (done_pending[0])
            grant = 2'd0;
        else if (done_pending[1])
            grant = 2'd1;
        else if (done_pending[2])
            grant = 2'd2;
        else
            grant = 2'd3;
    end

    assign done_ack = {4{|done_pending}} & (4'b0001 << grant);

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            cap_done <= 1'b0;
            cap_done_chan <= 2'd0;
            cap_done_buf <= 1'b0;
            cap_done_symbol <= 7'd0;
            cap_done_headroom <= 2'd0;
        end else begin
            cap_done <= |done_pending;
            cap_done_chan <= grant;
            cap_done_buf <= done_buf[grant];
            cap_done_symbol <= done_symbol[grant*7 +: 7];
            cap_done_headroom <= done_headroom[grant*2 +: 2];
        end
    end

    // STATUS
    always @(posedge clk_dsp) begin
        if (dsp_reset)
            capture_idle <= 1'b1;
        else
            capture_idle <= ~|busy;
    end

endmodule

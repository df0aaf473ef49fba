// Eight-entry Gray-pointer FIFO from fe_clk into clk_dsp.
module async_fifo #(
    parameter WIDTH = 132
) (
    // WRITE SIDE, FE_CLK
    input  wire             wr_clk,
    input  wire             wr_reset,
    input  wire             wr_peer_reset,    // reader domain in reset, seen in wr_clk
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,

    // READ SIDE, CLK_DSP
    input  wire             rd_clk,
    input  wire             rd_reset,
    input  wire             rd_peer_reset,    // writer domain in reset, seen in rd_clk
    output reg              rd_valid,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_flush,         // reader is following the writer, no beats

    input  wire             scan_en
);

    // POINTER SYNCHRONIZERS
    reg  [3:0] wr_binary;
    reg  [3:0] wr_gray;
    reg  [3:0] rd_binary;
    reg  [3:0] rd_gray;
    wire [3:0] wr_gray_sync;
    wire [3:0] rd_gray_sync;

    bit_sync #(
        .WIDTH (4)
    ) u_wr_gray_sync (
        .clk (rd_clk),
        .d   (wr_gray),
        .q   (wr_gray_sync)
    );

    bit_sync #(
        .WIDTH (4)
    ) u_rd_gray_sync (
        .clk (wr_clk),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    // WRITER
    wire [3:0] wr_binary_next = wr_binary + 4'd1;
    wire       full = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
    wire       write = wr_en & ~wr_reset & ~full;

    // Pointers return to zero only while both domains are in reset. A reset
    // of the writer alone keeps the pointer, so the reader never sees it jump.
    always @(posedge wr_clk) begin
        if (wr_reset & wr_peer_reset) begin
            wr_binary <= 4'd0;
            wr_gray <= 4'd0;
        end else if (write) begin
            wr_binary <= wr_binary_next;
            wr_gray <= wr_binary_next ^ {1'b0, wr_binary_next[3:1]};
        end
    end

    // STORAGE
    wire [8*WIDTH-1:0] storage;

    genvar entry;
    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] word;

            clock_gate u_gate (
                .clk         (wr_clk),
                .enable      (write & (wr_binary[2:0] == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= wr_data;
            end

            assign storage[entry*WIDTH +: WIDTH] = word;
        end
    endgenerate

    // READER
    reg  [1:0] flush_hold;
    wire       reset_seen = rd_reset | rd_peer_reset;
    wire       flush = reset_seen | (flush_hold != 2'd0);
    wire       empty = (rd_gray == wr_gray_sync);
    wire       read = ~flush & ~empty;
    wire [3:0] rd_binary_next = rd_binary + 4'd1;
    wire [3:0] wr_binary_sync;

    assign wr_binary_sync[3] = wr_gray_sync[3];
    assign wr_binary_sync[2] = wr_binary_sync[3] ^ wr_gray_sync[2];
    assign wr_binary_sync[1] = wr_binary_sync[2] ^ wr_gray_sync[1];
    assign wr_binary_sync[0] = wr_binary_sync[1] ^ wr_gray_sync[0];

    // The flush outlasts the reset by three cycles. The writer can zero its
    // pointer on the edge where its reset ends, and the synchronized pointer
    // must settle before the reader stops following it.
    always @(posedge rd_clk) begin
        if (reset_seen)
            flush_hold <= 2'd3;
        else if (flush_hold != 2'd0)
            flush_hold <= flush_hold - 2'd1;
    end

    always @(posedge rd_clk) begin
        if (flush) begin
            rd_binary <= wr_binary_sync;
            rd_gray <= wr_gray_sync;
        end else if (read) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ {1'b0, rd_binary_next[3:1]};
        end
    end

    always @(posedge rd_clk) begin
        rd_valid <= read;
    end

    // READ DATA REGISTER
    wire            data_clk;
    reg [WIDTH-1:0] data_q;

    clock_gate u_data_gate (
        .clk         (rd_clk),
        .enable      (read),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        data_q <= storage[rd_binary[2:0]*WIDTH +: WIDTH];
    end

    assign rd_data = data_q;
    assign rd_flush = flush;

endmodule

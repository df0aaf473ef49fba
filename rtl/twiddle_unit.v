// Twiddle factors W^n, W^2n and W^3n from the two quarter-wave table copies.
module twiddle_unit (
    input  wire         clk_dsp,
    input  wire         dsp_reset,
    input  wire         scan_en,

    // READ REQUEST, ONE BUTTERFLY A CYCLE
    input  wire         request,
    input  wire [9:0]   index,          // n * 4^p, below 1024

    // TABLE WRITES FROM THE PACKET PORT
    input  wire         tw_wr_toggle,   // clk_ctl register
    input  wire [7:0]   tw_wr_addr,
    input  wire [127:0] tw_wr_data,
    output reg          tw_wr_ack,

    // TABLE MACROS
    output reg          table_ce,
    output reg          table_we,
    output reg  [7:0]   table_addr_0,
    output reg  [7:0]   table_addr_1,
    output reg  [127:0] table_wdata,
    input  wire [127:0] table_rdata_0,
    input  wire [127:0] table_rdata_1,

    // FACTORS, SEVEN CYCLES AFTER THE REQUEST REGISTER
    output reg  [33:0]  w1,             // {re, im}, 17 bits each
    output reg  [33:0]  w2,
    output reg  [31:0]  w3              // {re, im}, 16 bits each
);

    // WRITE HANDSHAKE
    // The toggle is registered once before it is compared, so the address
    // and data are taken a full cycle after the toggle was seen to move.
    reg  toggle_seen;
    reg  write_issued;
    wire write_wanted = (toggle_seen != tw_wr_ack) && !write_issued;
    wire write_now    = write_wanted && !request;

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            toggle_seen  <= 1'b0;
            tw_wr_ack    <= 1'b0;
            write_issued <= 1'b0;
        end else begin
            toggle_seen  <= tw_wr_toggle;
            write_issued <= write_now;
            if (write_issued)
                tw_wr_ack <= toggle_seen;
        end
    end

    wire write_data_clock;

    clock_gate u_write_data_gate (
        .clk         (clk_dsp),
        .enable      (write_now),
        .test_enable (scan_en),
        .gated_clk   (write_data_clock)
    );

    always @(posedge write_data_clock)
        table_wdata <= tw_wr_data;

    // MACRO REQUEST
    // Copy 1 holds W^2n: its entry is 2n mod 1024, in the lower half-wave
    // when n is below 512.
    wire [7:0] double_addr = index[8:1];

    always @(posedge clk_dsp) begin
        if (dsp_reset) begin
            table_ce <= 1'b0;
            table_we <= 1'b0;
        end else begin
            table_ce <= request || write_now;
            table_we <= write_now;
        end
    end

    always @(posedge clk_dsp) begin
        if (write_now) begin
            table_addr_0 <= tw_wr_addr;
            table_addr_1 <= tw_wr_addr;
        end else begin
            table_addr_0 <= index[9:2];
            table_addr_1 <= double_addr;
        end
    end

    reg [1:0] lane_0_q;
    reg       lane_1_q;
    reg       upper_q;
    reg [1:0] lane_0_qq;
    reg       lane_1_qq;
    reg       upper_qq;

    always @(posedge clk_dsp) begin
        lane_0_q  <= index[1:0];
        lane_1_q  <= index[0];
        upper_q   <= index[9];
        lane_0_qq <= lane_0_q;
        lane_1_qq <= lane_1_q;
        upper_qq  <= upper_q;
    end

    // TABLE ENTRIES
    reg [31:0] entry_0;
    reg [31:0] entry_1;
    reg        upper_entry;

    always @(posedge clk_dsp) begin
        entry_0     <= table_rdata_0[32 * lane_0_qq +: 32];
        entry_1     <= lane_1_qq ? table_rdata_1[95:64] : table_rdata_1[31:0];
        upper_entry <= upper_qq;
    end

    // QUADRANT FOLDING
    // TW(m) is (C, -S) below 1024 and (-S, -C) above. Both are kept at
    // 17 bits because a table value of -32768 negates to +32768.
    wire signed [16:0] cos_0 = {entry_0[31], entry_0[31:16]};
    wire signed [16:0] sin_0 = {entry_0[15], entry_0[15:0]};
    wire signed [16:0] cos_1 = {entry_1[31], entry_1[31:16]};
    wire signed [16:0] sin_1 = {entry_1[15], entry_1[15:0]};

    reg signed [16:0] w1_re;
    reg signed [16:0] w1_im;
    reg signed [16:0] w2_re;
    reg signed [16:0] w2_im;

    always @(posedge clk_dsp) begin
        w1_re <= cos_0;
        w1_im <= -sin_0;
        w2_re <= upper_entry ? -sin_1 : cos_1;
        w2_im <= upper_entry ? -cos_1 : -sin_1;
    end

    // W^3n = PROD(W1, W2)
    wire [34:0] product_re;
    wire [34:0] product_im;

    complex_multiplier #(
        .A_WIDTH   (17),
        .B_WIDTH   (17),
        .SUM_WIDTH (35)
    ) u_product (
        .clk   (clk_dsp),
        .a_re  (w1_re),
        .a_im  (w1_im),
        .b_re  (w2_re),
        .b_im  (w2_im),
        .round (35'd16384),
        .p_re  (product_re),
        .p_im  (product_im)
    );

    function [15:0] rounded;
        input [34:0] value;
        reg signed [34:0] shifted;
        begin
            shifted = $signed(value) >>> 15;
            if (shifted > 35'sd32767)
                rounded = 16'h7fff;
            else if (shifted < -35'sd32768)
                rounded = 16'h8000;
            else
                rounded = shifted[15:0];
        end
    endfunction

    // ALIGNMENT
    reg [101:0] w1_delay;
    reg [101:0] w2_delay;

    always @(posedge clk_dsp) begin
        w1_delay <= {w1_delay[67:0], w1_re, w1_im};
        w2_delay <= {w2_delay[67:0], w2_re, w2_im};
        w1       <= w1_delay[101:68];
        w2       <= w2_delay[101:68];
        w3       <= {rounded(product_re), rounded(product_im)};
    end

endmodule

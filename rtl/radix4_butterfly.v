// Radix-4 decimation-in-frequency butterfly with twiddle products and block scaling.
module radix4_butterfly (
    input  wire        clk,
    input  wire [31:0] a0,         // operands {I, Q}, taken every cycle
    input  wire [31:0] a1,
    input  wire [31:0] a2,
    input  wire [31:0] a3,
    input  wire [33:0] w1,         // {re, im} 17 bits each, two cycles after the operands
    input  wire [33:0] w2,
    input  wire [31:0] w3,         // {re, im} 16 bits each
    input  wire [1:0]  shift,      // block shift of the pass
    output reg  [31:0] y0,         // results six cycles after the operands
    output reg  [31:0] y1,
    output reg  [31:0] y2,
    output reg  [31:0] y3
);

    localparam SUM_WIDTH = 36;

    // OPERANDS
    wire signed [15:0] a0_re = a0[31:16];
    wire signed [15:0] a0_im = a0[15:0];
    wire signed [15:0] a1_re = a1[31:16];
    wire signed [15:0] a1_im = a1[15:0];
    wire signed [15:0] a2_re = a2[31:16];
    wire signed [15:0] a2_im = a2[15:0];
    wire signed [15:0] a3_re = a3[31:16];
    wire signed [15:0] a3_im = a3[15:0];

    // FIRST ADDER LEVEL
    reg signed [16:0] t0_re;
    reg signed [16:0] t0_im;
    reg signed [16:0] t1_re;
    reg signed [16:0] t1_im;
    reg signed [16:0] t2_re;
    reg signed [16:0] t2_im;
    reg signed [16:0] t3_re;
    reg signed [16:0] t3_im;

    always @(posedge clk) begin
        t0_re <= a0_re + a2_re;
        t0_im <= a0_im + a2_im;
        t1_re <= a0_re - a2_re;
        t1_im <= a0_im - a2_im;
        t2_re <= a1_re + a3_re;
        t2_im <= a1_im + a3_im;
        t3_re <= a1_re - a3_re;
        t3_im <= a1_im - a3_im;
    end

    // SECOND ADDER LEVEL
    reg signed [17:0] u0_re;
    reg signed [17:0] u0_im;
    reg signed [17:0] u1_re;
    reg signed [17:0] u1_im;
    reg signed [17:0] u2_re;
    reg signed [17:0] u2_im;
    reg signed [17:0] u3_re;
    reg signed [17:0] u3_im;

    always @(posedge clk) begin
        u0_re <= t0_re + t2_re;
        u0_im <= t0_im + t2_im;
        u2_re <= t0_re - t2_re;
        u2_im <= t0_im - t2_im;
        u1_re <= t1_re + t3_im;
        u1_im <= t1_im - t3_re;
        u3_re <= t1_re - t3_im;
        u3_im <= t1_im + t3_re;
    end

    // TWIDDLE PRODUCTS
    wire [SUM_WIDTH-1:0] round = {{(SUM_WIDTH-18){1'b0}}, shift == 2'd3, shift == 2'd2, shift == 2'd1, shift == 2'd0, 14'd0};

    wire [SUM_WIDTH-1:0] p1_re;
    wire [SUM_WIDTH-1:0] p1_im;
    wire [SUM_WIDTH-1:0] p2_re;
    wire [SUM_WIDTH-1:0] p2_im;
    wire [SUM_WIDTH-1:0] p3_re;
    wire [SUM_WIDTH-1:0] p3_im;

    complex_multiplier #(
        .A_WIDTH   (18),
        .B_WIDTH   (17),
        .SUM_WIDTH (SUM_WIDTH)
    ) u_product_1 (
        .clk   (clk),
        .a_re  (u1_re),
        .a_im  (u1_im),
        .b_re  (w1[33:17]),
        .b_im  (w1[16:0]),
        .round (round),
        .p_re  (p1_re),
        .p_im  (p1_im)
    );

    complex_multiplier #(
        .A_WIDTH   (18),
        .B_WIDTH   (17),
        .SUM_WIDTH (SUM_WIDTH)
    ) u_product_2 (
        .clk   (clk),
        .a_re  (u2_re),
        .a_im  (u2_im),
        .b_re  (w2[33:17]),
        .b_im  (w2[16:0]),
        .round (round),
        .p_re  (p2_re),
        .p_im  (p2_im)
    );

    complex_multiplier #(
        .A_WIDTH   (18),
        .B_WIDTH   (17),
        .SUM_WIDTH (SUM_WIDTH)
    ) u_product_3 (
        .clk   (clk),
        .a_re  (u3_re),
        .a_im  (u3_im),
        .b_re  ({w3[31], w3[31:16]}),
        .b_im  ({w3[15], w3[15:0]}),
        .round (round),
        .p_re  (p3_re),
        .p_im  (p3_im)
    );

    // UNIT TWIDDLE PATH
    // W0 is exactly 2^15, so output 0 is the butterfly sum shifted up and
    // delayed to meet the products.
    reg signed [17:0]          u0_re_1;
    reg signed [17:0]          u0_im_1;
    reg signed [17:0]          u0_re_2;
    reg signed [17:0]          u0_im_2;
    reg signed [SUM_WIDTH-1:0] p0_re;
    reg signed [SUM_WIDTH-1:0] p0_im;

    wire signed [SUM_WIDTH-1:0] rounding = round;

    always @(posedge clk) begin
        u0_re_1 <= u0_re;
        u0_im_1 <= u0_im;
        u0_re_2 <= u0_re_1;
        u0_im_2 <= u0_im_1;
        p0_re   <= {{(SUM_WIDTH-33){u0_re_2[17]}}, u0_re_2, 15'd0} + rounding;
        p0_im   <= {{(SUM_WIDTH-33){u0_im_2[17]}}, u0_im_2, 15'd0} + rounding;
    end

    // BLOCK SCALING
    function [15:0] scaled;
        input [SUM_WIDTH-1:0] value;
        input [1:0]           amount;
        reg signed [SUM_WIDTH-1:0] shifted;
        begin
            shifted = $signed(value) >>> ({3'd0, amount} + 5'd15);
            if (shifted > 36'sd32767)
                scaled = 16'h7fff;
            else if (shifted < -36'sd32768)
                scaled = 16'h8000;
            else
                scaled = shifted[15:0];
        end
    endfunction

    always @(posedge clk) begin
        y0 <= {scaled(p0_re, shift), scaled(p0_im, shift)};
        y1 <= {scaled(p1_re, shift), scaled(p1_im, shift)};
        y2 <= {scaled(p2_re, shift), scaled(p2_im, shift)};
        y3 <= {scaled(p3_re, shift), scaled(p3_im, shift)};
    end

endmodule

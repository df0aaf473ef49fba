// Exact complex product in three register stages, with a rounding term added.
module complex_multiplier #(
    parameter A_WIDTH   = 18,
    parameter B_WIDTH   = 17,
    parameter SUM_WIDTH = A_WIDTH + B_WIDTH + 1
) (
    input  wire                 clk,
    input  wire [A_WIDTH-1:0]   a_re,
    input  wire [A_WIDTH-1:0]   a_im,
    input  wire [B_WIDTH-1:0]   b_re,
    input  wire [B_WIDTH-1:0]   b_im,
    input  wire [SUM_WIDTH-1:0] round,      // used in the last stage
    output reg  [SUM_WIDTH-1:0] p_re,
    output reg  [SUM_WIDTH-1:0] p_im
);

    // The A operand is split into a signed upper part and a 9-bit unsigned
    // lower part, so that each first-stage multiplier is only 10 x B_WIDTH.
    localparam LOW_WIDTH     = 9;
    localparam HIGH_WIDTH    = A_WIDTH - LOW_WIDTH;
    localparam HIGH_PRODUCT  = HIGH_WIDTH + B_WIDTH;
    localparam LOW_PRODUCT   = LOW_WIDTH + 1 + B_WIDTH;
    localparam PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

    // OPERAND SPLIT
    wire signed [HIGH_WIDTH-1:0] re_high = a_re[A_WIDTH-1:LOW_WIDTH];
    wire signed [HIGH_WIDTH-1:0] im_high = a_im[A_WIDTH-1:LOW_WIDTH];
    wire signed [LOW_WIDTH:0]    re_low  = {1'b0, a_re[LOW_WIDTH-1:0]};
    wire signed [LOW_WIDTH:0]    im_low  = {1'b0, a_im[LOW_WIDTH-1:0]};
    wire signed [B_WIDTH-1:0]    w_re    = b_re;
    wire signed [B_WIDTH-1:0]    w_im    = b_im;

    // STAGE 1: PARTIAL PRODUCTS
    wire signed [HIGH_PRODUCT-1:0] rr_high_next = re_high * w_re;
    wire signed [HIGH_PRODUCT-1:0] ii_high_next = im_high * w_im;
    wire signed [HIGH_PRODUCT-1:0] ri_high_next = re_high * w_im;
    wire signed [HIGH_PRODUCT-1:0] ir_high_next = im_high * w_re;
    wire signed [LOW_PRODUCT-1:0]  rr_low_next  = re_low * w_re;
    wire signed [LOW_PRODUCT-1:0]  ii_low_next  = im_low * w_im;
    wire signed [LOW_PRODUCT-1:0]  ri_low_next  = re_low * w_im;
    wire signed [LOW_PRODUCT-1:0]  ir_low_next  = im_low * w_re;

    reg signed [HIGH_PRODUCT-1:0] rr_high;
    reg signed [HIGH_PRODUCT-1:0] ii_high;
    reg signed [HIGH_PRODUCT-1:0] ri_high;
    reg signed [HIGH_PRODUCT-1:0] ir_high;
    reg signed [LOW_PRODUCT-1:0]  rr_low;
    reg signed [LOW_PRODUCT-1:0]  ii_low;
    reg signed [LOW_PRODUCT-1:0]  ri_low;
    reg signed [LOW_PRODUCT-1:0]  ir_low;

    always @(posedge clk) begin
        rr_high <= rr_high_next;
        ii_high <= ii_high_next;
        ri_high <= ri_high_next;
        ir_high <= ir_high_next;
        rr_low  <= rr_low_next;
        ii_low  <= ii_low_next;
        ri_low  <= ri_low_next;
        ir_low  <= ir_low_next;
    end

    // STAGE 2: REAL PRODUCTS
    wire signed [PRODUCT_WIDTH-1:0] rr_next = {rr_high, {LOW_WIDTH{1'b0}}} + {{(PRODUCT_WIDTH-LOW_PRODUCT){rr_low[LOW_PRODUCT-1]}}, rr_low};
    wire signed [PRODUCT_WIDTH-1:0] ii_next = {ii_high, {LOW_WIDTH{1'b0}}} + {{(PRODUCT_WIDTH-LOW_PRODUCT){ii_low[LOW_PRODUCT-1]}}, ii_low};
    wire signed [PRODUCT_WIDTH-1:0] ri_next = {ri_high, {LOW_WIDTH{1'b0}}} + {{(PRODUCT_WIDTH-LOW_PRODUCT){ri_low[LOW_PRODUCT-1]}}, ri_low};
    wire signed [PRODUCT_WIDTH-1:0] ir_next = {ir_high, {LOW_WIDTH{1'b0}}} + {{(PRODUCT_WIDTH-LOW_PRODUCT){ir_low[LOW_PRODUCT-1]}}, ir_low};

    reg signed [PRODUCT_WIDTH-1:0] rr;
    reg signed [PRODUCT_WIDTH-1:0] ii;
    reg signed [PRODUCT_WIDTH-1:0] ri;
    reg signed [PRODUCT_WIDTH-1:0] ir;

    always @(posedge clk) begin
        rr <= rr_next;
        ii <= ii_next;
        ri <= ri_next;
        ir <= ir_next;
    end

    // STAGE 3: COMPLEX SUMS
    wire signed [SUM_WIDTH-1:0] rounding = round;
    wire signed [SUM_WIDTH-1:0] re_next  = rr - ii + rounding;
    wire signed [SUM_WIDTH-1:0] im_next  = ri + ir + rounding;

    always @(posedge clk) begin
        p_re <= re_next;
        p_im <= im_next;
    end

endmodule

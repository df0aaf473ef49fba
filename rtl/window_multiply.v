// Sample times window weight, rounded to 16 bits, two cycles after its inputs.
module window_multiply (
    input  wire        clk,
    input  wire [15:0] sample,      // two's complement
    input  wire [15:0] weight,      // unsigned Q15, at most 32768
    output wire [15:0] product      // (sample * weight + 16384) >>> 15
);

    // PARTIAL PRODUCTS
    reg signed [24:0] low_part;
    reg signed [24:0] high_part;

    always @(posedge clk) begin
        low_part <= $signed(sample) * $signed({1'b0, weight[7:0]});
        high_part <= $signed(sample) * $signed({1'b0, weight[15:8]});
    end

    // ROUNDED SUM
    wire signed [31:0] high_wide = {{7{high_part[24]}}, high_part};
    wire signed [31:0] low_wide = {{7{low_part[24]}}, low_part};
    reg  [15:0]        rounded;

    // Only bits 30 to 15 of the sum are kept, the rest only carry into them.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [31:0] total = (high_wide <<< 8) + low_wide + 32'sd16384;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        rounded <= total[30:15];
    end

    assign product = rounded;

endmodule

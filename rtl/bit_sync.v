// Two-flop synchronizer for signals from an unrelated clock.
module bit_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage_1;
    reg [WIDTH-1:0] stage_2;

    always @(posedge clk) begin
        stage_1 <= d;
        stage_2 <= stage_1;
    end

    assign q = stage_2;

endmodule

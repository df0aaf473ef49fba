// Reset synchronizer that asserts and releases at clock edges.
module reset_sync (
    input  wire clk,
    input  wire reset_n,      // raw reset port, active low
    input  wire scan_mode,
    output wire reset         // active high
);

    reg stage_1;
    reg stage_2;

    // Assertion is synchronized too, so a reset that arrives mid-cycle
    // never reaches running logic or the other domains between edges.
    always @(posedge clk) begin
        stage_1 <= ~reset_n;
        stage_2 <= stage_1;
    end

    // SCAN BYPASS
    assign reset = scan_mode ? ~reset_n : stage_2;

endmodule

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
    // Kit cells keep the raw port behind scan_mode. A mux left to synthesis had a
    // consensus term that put the port into the functional reset cone.
    scan_mux u_bypass (
        .select     (scan_mode),
        .functional (stage_2),
        .test       (~reset_n),
        .out        (reset)
    );

endmodule

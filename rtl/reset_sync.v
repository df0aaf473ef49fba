// Reset synchronizer that asserts and releases at clock edges.
module reset_sync #(
    parameter PORT_RESET = 0      // 1 where the domain has port handshake registers
) (
    input  wire clk,
    input  wire reset_n,          // raw reset port, active low
    input  wire scan_mode,
    output wire reset,            // active high, for the domain's logic
    output wire port_reset        // active high, for the port handshake registers
);

    reg stage_1;
    reg stage_2;
    reg stage_3;

    // Assertion is synchronized too, so a reset that arrives mid-cycle
    // never reaches running logic or the other domains between edges.
    always @(posedge clk) begin
        stage_1 <= ~reset_n;
        stage_2 <= stage_1;
    end

    // The logic takes the reset one edge after the port handshake registers,
    // so no word crosses a port at the edge where the logic behind it clears.
    always @(posedge clk) begin
        stage_3 <= stage_2;
    end

    // SCAN BYPASS
    // Kit cells keep the raw port behind scan_mode. A mux left to synthesis had a
    // consensus term that put the port into the functional reset cone.
    scan_mux u_bypass (
        .select     (scan_mode),
        .functional (stage_3),
        .test       (~reset_n),
        .out        (reset)
    );

    // PORT RESET
    // Asserted from stage_2 and held until stage_3 releases the logic.
    generate
        if (PORT_RESET) begin : g_port
            scan_mux u_port_bypass (
                .select     (scan_mode),
                .functional (stage_2 | stage_3),
                .test       (~reset_n),
                .out        (port_reset)
            );
        end else begin : g_no_port
            assign port_reset = reset;
        end
    endgenerate

endmodule

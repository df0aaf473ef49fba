// Static clock select built from one kit cell, for a fixed generated-clock pin.
module clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire test_mode,
    output wire clk_out
);

    wire test_mode_n;

    // The kit has no mux cell, so an AND-OR takes both select polarities.
    // The select is static in each mode, so the output cannot glitch.
    INVx1_ASAP7_75t_R u_select_inv (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_cell (
        .A1 (clk_test),
        .A2 (test_mode),
        .B1 (clk_func),
        .B2 (test_mode_n),
        .Y  (clk_out)
    );

endmodule

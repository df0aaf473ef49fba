// Test-mode multiplexer of kit cells, so that synthesis keeps its select structure.
module scan_mux (
    input  wire select,
    input  wire functional,     // passed while select is low
    input  wire test,           // passed while select is high
    output wire out
);

    wire select_n;

    INVx1_ASAP7_75t_R u_select_inverter (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_R u_mux (
        .A1 (select),
        .A2 (test),
        .B1 (select_n),
        .B2 (functional),
        .Y  (out)
    );

endmodule

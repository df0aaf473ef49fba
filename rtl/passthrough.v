// Modulator bus carried through two register stages.
module passthrough (
    input  wire         clk_dsp,
    input  wire [255:0] ds_in,
    output wire [255:0] ds_out
);

    reg [255:0] stage_1;      // placed under ds_in
    reg [255:0] stage_2;      // placed over ds_out

    always @(posedge clk_dsp) begin
        stage_1 <= ds_in;
        stage_2 <= stage_1;
    end

    assign ds_out = stage_2;

endmodule

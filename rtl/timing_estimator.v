// Phase-slope sums over the probe symbols and their offset angle.
module timing_estimator (
    input  wire         clk_est,
    input  wire         est_reset,
    input  wire         h_valid,
    input  wire [63:0]  h_data,
    input  wire         h_first,
    input  wire         h_last,
    input  wire         probe_start,
    input  wire         probe_end,
    input  wire         probe_abort,
    output wire [63:0]  status
);

    // CONTROL
    reg         collecting;
    reg  [7:0]  summed;
    reg  [2:0]  end_delay;            // the last pair's sums reach the accumulators
    reg         offset_valid;
    reg  [31:0] offset;
    wire        angle_done;
    wire        angle_valid;
    wire [31:0] angle_offset;
    wire        take = h_valid && collecting;

    always @(posedge clk_est) begin
        if (est_reset || probe_start) begin
            collecting <= probe_start;
            summed <= 8'd0;
            end_delay <= 3'd0;
            offset_valid <= 1'b0;
            offset <= 32'd0;
        end else begin
            end_delay <= {end_delay[1:0], probe_end && collecting};

            if (probe_end || probe_abort)
                collecting <= 1'b0;

            if (take && h_last)
                summed <= summed + 8'd1;

            if (probe_abort) begin
                offset_valid <= 1'b0;
            end else if (angle_done) begin
                offset_valid <= angle_valid;
                offset <= angle_offset;
            end
        end
    end

    // PRODUCTS
    // Each pair gives H[2i+1] conj(H[2i]) and, after the first pair,
    // H[2i] conj(H[2i-1]) with the upper entry of the previous pair.
    reg  [31:0] previous;

    always @(posedge clk_est) begin
        if (take)
            previous <= h_data[63:32];
    end

    wire [31:0] lower = h_data[31:0];
    wire [31:0] upper = h_data[63:32];
    wire [31:0] earlier = h_first ? 32'd0 : previous;

    reg         product_valid;
    reg  signed [31:0] inner_rr;
    reg  signed [31:0] inner_ii;
    reg  signed [31:0] inner_ir;
    reg  signed [31:0] inner_ri;
    reg  signed [31:0] cross_rr;
    reg  signed [31:0] cross_ii;
    reg  signed [31:0] cross_ir;
    reg  signed [31:0] cross_ri;

    always @(posedge clk_est) begin
        if (est_reset)
            product_valid <= 1'b0;
        else
            product_valid <= take;
        inner_rr <= $signed(upper[31:16]) * $signed(lower[31:16]);
        inner_ii <= $signed(upper[15:0]) * $signed(lower[15:0]);
        inner_ir <= $signed(upper[15:0]) * $signed(lower[31:16]);
        inner_ri <= $signed(upper[31:16]) * $signed(lower[15:0]);
        cross_rr <= $signed(lower[31:16]) * $signed(earlier[31:16]);
        cross_ii <= $signed(lower[15:0]) * $signed(earlier[15:0]);
        cross_ir <= $signed(lower[15:0]) * $signed(earlier[31:16]);
        cross_ri <= $signed(lower[31:16]) * $signed(earlier[15:0]);
    end

    // PAIR SUMS
    function [33:0] extend;
        input [31:0] value;
        begin
            extend = {{2{value[31]}}, value};
        end
    endfunction

    reg         sum_valid;
    reg  [33:0] pair_re;
    reg  [33:0] pair_im;

    always @(posedge clk_est) begin
        if (est_reset)
            sum_valid <= 1'b0;
        else
            sum_valid <= product_valid;
        pair_re <= extend(inner_rr) + extend(inner_ii) + extend(cross_rr) + extend(cross_ii);
        pair_im <= extend(inner_ir) - extend(inner_ri) + extend(cross_ir) - extend(cross_ri);
    end

    // ACCUMULATORS
    reg  [63:0] sum_re;
    reg  [63:0] sum_im;

    always @(posedge clk_est) begin
        if (est_reset || probe_start) begin
            sum_re <= 64'd0;
            sum_im <= 64'd0;
        end else if (sum_valid) begin
            sum_re <= sum_re + {{30{pair_re[33]}}, pair_re};
            sum_im <= sum_im + {{30{pair_im[33]}}, pair_im};
        end
    end

    // ANGLE
    cordic u_cordic (
        .clk         (clk_est),
        .reset       (est_reset || probe_start),
        .start       (end_delay[2] && summed != 8'd0),
        .sum_re      (sum_re),
        .sum_im      (sum_im),
        .done        (angle_done),
        .angle_valid (angle_valid),
        .offset      (angle_offset)
    );

    // STATUS
    assign status = {23'd0, offset_valid, summed, offset};

endmodule

// Iterative CORDIC giving the timing offset from the phase-slope sums.
module cordic (
    input  wire        clk,
    input  wire        reset,            // also cancels a running angle
    input  wire        start,
    input  wire [63:0] sum_re,           // held while busy
    input  wire [63:0] sum_im,
    output reg         done,             // one-cycle pulse
    output reg         angle_valid,      // with done
    output wire [31:0] offset            // 1/64 sample, with done
);

    localparam IDLE      = 3'd0;
    localparam MAGNITUDE = 3'd1;
    localparam SCALE     = 3'd2;
    localparam ALIGN     = 3'd3;
    localparam FOLD      = 3'd4;
    localparam ROTATE    = 3'd5;

    // TABLES
    function [16:0] arctangent;
        input [4:0] step;
        begin
            case (step)
                5'd0: arctangent = 17'd32768;
                5'd1: arctangent = 17'd19344;
                5'd2: arctangent = 17'd10221;
                5'd3: arctangent = 17'd5188;
                5'd4: arctangent = 17'd2604;
                5'd5: arctangent = 17'd1303;
                5'd6: arctangent = 17'd652;
                5'd7: arctangent = 17'd326;
                5'd8: arctangent = 17'd163;
                5'd9: arctangent = 17'd81;
                5'd10: arctangent = 17'd41;
                5'd11: arctangent = 17'd20;
                5'd12: arctangent = 17'd10;
                5'd13: arctangent = 17'd5;
                5'd14: arctangent = 17'd3;
                5'd15: arctangent = 17'd1;
                5'd16: arctangent = 17'd1;
                5'd17: arctangent = 17'd0;
                default: arctangent = 17'd0;
            endcase
        end
    endfunction

    function [6:0] bit_length;
        input [63:0] value;
        integer bit_index;
        begin
            bit_length = 7'd0;
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
                if (value[bit_index])
                    bit_length = bit_index[6:0] + 7'd1;
        end
    endfunction

    // STATE
    reg  [2:0]  state;
    reg  [4:0]  step;
    reg  [63:0] magnitude;
    reg  [5:0]  shift;
    reg  signed [33:0] x;
    reg  signed [33:0] y;
    reg  [17:0] angle;                // modulo a full turn of 2^18

    // MAGNITUDE AND SCALE
    wire [63:0] re_magnitude = sum_re[63] ? 64'd0 - sum_re : sum_re;
    wire [63:0] im_magnitude = sum_im[63] ? 64'd0 - sum_im : sum_im;
    wire [6:0]  length = bit_length(magnitude);
    wire [5:0]  excess = length[5:0] - 6'd30;     // wraps to 34 for a length of 64

    // Both sums fit 31 bits after the shift, so the top bits are sign copies.
    wire [29:0] unused_re_top;
    wire [33:0] re_aligned;
    wire [29:0] unused_im_top;
    wire [33:0] im_aligned;
    assign {unused_re_top, re_aligned} = $signed(sum_re) >>> shift;
    assign {unused_im_top, im_aligned} = $signed(sum_im) >>> shift;

    // ROTATION
    wire signed [33:0] x_step = x >>> step;
    wire signed [33:0] y_step = y >>> step;
    wire [17:0] step_angle = {1'b0, arctangent(step)};

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            step <= 5'd0;
            done <= 1'b0;
            angle_valid <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start)
                        state <= MAGNITUDE;
                end
                MAGNITUDE: begin
                    magnitude <= (re_magnitude > im_magnitude) ? re_magnitude : im_magnitude;
                    state <= SCALE;
                end
                SCALE: begin
                    shift <= (length > 7'd30) ? excess : 6'd0;
                    state <= ALIGN;
                end
                ALIGN: begin
                    x <= re_aligned;
                    y <= im_aligned;
                    state <= FOLD;
                end
                FOLD: begin
                    if (x == 34'd0 && y == 34'd0) begin
                        done <= 1'b1;
                        angle_valid <= 1'b0;
                        state <= IDLE;
                    end else begin
                        if (x < 0) begin
                            x <= -x;
                            y <= -y;
                            angle <= 18'h20000;
                        end else begin
                            angle <= 18'd0;
                        end
                        step <= 5'd0;
                        state <= ROTATE;
                    end
                end
                ROTATE: begin
                    if (y >= 0) begin
                        x <= x + y_step;
                        y <= y - x_step;
                        angle <= angle + step_angle;
                    end else begin
                        x <= x - y_step;
                        y <= y + x_step;
                        angle <= angle - step_angle;
                    end
                    step <= step + 5'd1;
                    if (step == 5'd17) begin
                        done <= 1'b1;
                        angle_valid <= 1'b1;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // OFFSET
    assign offset = 32'd0 - {{14{angle[17]}}, angle};

endmodule

// Pipelined coefficient lane, one estimate in and one coefficient out per cycle.
module reciprocal_lane (
    input  wire        clk,
    input  wire [31:0] entry,          // real part in the upper half
    output wire [31:0] coefficient     // mantissas and exponent, 14 cycles after entry
);

    // TABLES
    function [16:0] seed;
        input [5:0] index;
        begin
            case (index)
                6'd0: seed = 17'd130055;
                6'd1: seed = 17'd128070;
                6'd2: seed = 17'd126144;
                6'd3: seed = 17'd124275;
                6'd4: seed = 17'd122461;
                6'd5: seed = 17'd120699;
                6'd6: seed = 17'd118987;
                6'd7: seed = 17'd117323;
                6'd8: seed = 17'd115704;
                6'd9: seed = 17'd114130;
                6'd10: seed = 17'd112598;
                6'd11: seed = 17'd111107;
                6'd12: seed = 17'd109655;
                6'd13: seed = 17'd108240;
                6'd14: seed = 17'd106861;
                6'd15: seed = 17'd105517;
                6'd16: seed = 17'd104206;
                6'd17: seed = 17'd102927;
                6'd18: seed = 17'd101680;
                6'd19: seed = 17'd100462;
                6'd20: seed = 17'd99273;
                6'd21: seed = 17'd98112;
                6'd22: seed = 17'd96978;
                6'd23: seed = 17'd95869;
                6'd24: seed = 17'd94786;
                6'd25: seed = 17'd93727;
                6'd26: seed = 17'd92691;
                6'd27: seed = 17'd91678;
                6'd28: seed = 17'd90687;
                6'd29: seed = 17'd89717;
                6'd30: seed = 17'd88768;
                6'd31: seed = 17'd87838;
                6'd32: seed = 17'd86928;
                6'd33: seed = 17'd86037;
                6'd34: seed = 17'd85163;
                6'd35: seed = 17'd84307;
                6'd36: seed = 17'd83468;
                6'd37: seed = 17'd82646;
                6'd38: seed = 17'd81840;
                6'd39: seed = 17'd81049;
                6'd40: seed = 17'd80273;
                6'd41: seed = 17'd79512;
                6'd42: seed = 17'd78766;
                6'd43: seed = 17'd78033;
                6'd44: seed = 17'd77314;
                6'd45: seed = 17'd76608;
                6'd46: seed = 17'd75915;
                6'd47: seed = 17'd75234;
                6'd48: seed = 17'd74565;
                6'd49: seed = 17'd73908;
                6'd50: seed = 17'd73262;
                6'd51: seed = 17'd72628;
                6'd52: seed = 17'd72005;
                6'd53: seed = 17'd71392;
                6'd54: seed = 17'd70789;
                6'd55: seed = 17'd70197;
                6'd56: seed = 17'd69615;
                6'd57: seed = 17'd69042;
                6'd58: seed = 17'd68478;
                6'd59: seed = 17'd67923;
                6'd60: seed = 17'd67378;
                6'd61: seed = 17'd66841;
                6'd62: seed = 17'd66313;
                6'd63: seed = 17'd65793;
                default: seed = 17'd0;
            endcase
        end
    endfunction

    function [5:0] leading_zeros;
        input [31:0] value;
        integer bit_index;
        reg found;
        begin
            leading_zeros = 6'd32;
            found = 1'b0;
            for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
                if (!found && value[bit_index]) begin
                    leading_zeros = 6'd31 - bit_index[5:0];
                    found = 1'b1;
                end
            end
        end
    endfunction

    function [13:0] saturate;
        input [34:0] value;
        begin
            if (!value[34] && value[33:13] != 21'd0)
                saturate = 14'h1fff;
            else if (value[34] && value[33:13] != {21{1'b1}})
                saturate = 14'h2000;
            else
                saturate = value[13:0];
        end
    endfunction

    // OPERAND DELAY
    // The estimate rides along until the final products, the shift and the
    // zero flag until the output stage.
    reg [32*11-1:0] operand_pipe;
    reg [5*11-1:0]  shift_pipe;
    reg [10:0]      zero_pipe;

    // STAGE 1: SQUARES
    reg [30:0] square_re1;
    reg [30:0] square_im1;
    wire [30:0] square_re = $signed(entry[31:16]) * $signed(entry[31:16]);
    wire [30:0] square_im = $signed(entry[15:0]) * $signed(entry[15:0]);

    always @(posedge clk) begin
        square_re1 <= square_re;
        square_im1 <= square_im;
        operand_pipe <= {operand_pipe[32*10-1:0], entry};
    end

    // STAGE 2: POWER
    reg [31:0] power2;

    always @(posedge clk) begin
        power2 <= {1'b0, square_re1} + {1'b0, square_im1};
    end

    // STAGE 3: NORMALIZE AND SEED
    wire [5:0]  zeros3 = leading_zeros(power2);
    wire [31:0] norm_full = power2 << zeros3[4:0];
    reg  [31:0] norm3;
    reg  [16:0] seed3;

    always @(posedge clk) begin
        norm3 <= norm_full;
        seed3 <= seed(norm_full[30:25]);
        shift_pipe <= {shift_pipe[5*10-1:0], zeros3[4:0]};
        zero_pipe <= {zero_pipe[9:0], zeros3[5]};
    end

    // STAGES 4 AND 5: FIRST ESTIMATE OF N * Y
    reg [40:0] first_low4;
    reg [39:0] first_high4;
    reg [31:0] norm4;
    reg [16:0] seed4;
    wire [16:0] first_estimate;
    wire [31:0] unused_first_fraction;
    assign {first_estimate, unused_first_fraction} = {8'd0, first_low4} + {first_high4, 9'd0};
    wire [16:0] first_error = 17'd0 - first_estimate;      // 2^17 - T, T is never 0
    reg [16:0] first_error5;
    reg [31:0] norm5;
    reg [16:0] seed5;

    always @(posedge clk) begin
        first_low4 <= norm3 * seed3[8:0];
        first_high4 <= norm3 * seed3[16:9];
        norm4 <= norm3;
        seed4 <= seed3;
        first_error5 <= first_error;
        norm5 <= norm4;
        seed5 <= seed4;
    end

    // STAGES 6 AND 7: FIRST NEWTON STEP
    reg [25:0] first_step_low6;
    reg [24:0] first_step_high6;
    reg [31:0] norm6;
    wire        unused_first_step_top;
    wire [16:0] first_step;
    wire [15:0] unused_first_step_fraction;
    assign {unused_first_step_top, first_step, unused_first_step_fraction} = {8'd0, first_step_low6} + {first_step_high6, 9'd0};
    reg [16:0] recip7;
    reg [31:0] norm7;

    always @(posedge clk) begin
        first_step_low6 <= seed5 * first_error5[8:0];
        first_step_high6 <= seed5 * first_error5[16:9];
        norm6 <= norm5;
        recip7 <= first_step;
        norm7 <= norm6;
    end

    // STAGES 8 AND 9: SECOND ESTIMATE OF N * Y
    reg [40:0] second_low8;
    reg [39:0] second_high8;
    reg [16:0] recip8;
    wire [16:0] second_estimate;
    wire [31:0] unused_second_fraction;
    assign {second_estimate, unused_second_fraction} = {8'd0, second_low8} + {second_high8, 9'd0};
    wire [16:0] second_error = 17'd0 - second_estimate;
    reg [16:0] second_error9;
    reg [16:0] recip9;

    always @(posedge clk) begin
        second_low8 <= norm7 * recip7[8:0];
        second_high8 <= norm7 * recip7[16:9];
        recip8 <= recip7;
        second_error9 <= second_error;
        recip9 <= recip8;
    end

    // STAGES 10 AND 11: SECOND NEWTON STEP
    reg [25:0] second_step_low10;
    reg [24:0] second_step_high10;
    wire [17:0] second_step;
    wire [15:0] unused_second_step_fraction;
    assign {second_step, unused_second_step_fraction} = {8'd0, second_step_low10} + {second_step_high10, 9'd0};
    reg [17:0] recip11;

    always @(posedge clk) begin
        second_step_low10 <= recip9 * second_error9[8:0];
        second_step_high10 <= recip9 * second_error9[16:9];
        recip11 <= second_step;
    end

    // STAGES 12 AND 13: CONJUGATE TIMES RECIPROCAL
    wire [31:0] operand11 = operand_pipe[32*11-1:32*10];
    reg signed [25:0] re_low12;
    reg signed [25:0] re_high12;
    reg signed [25:0] im_low12;
    reg signed [25:0] im_high12;
    wire signed [34:0] re_sum = {{9{re_low12[25]}}, re_low12} + {re_high12, 9'd0};
    wire signed [34:0] im_sum = {{9{im_low12[25]}}, im_low12} + {im_high12, 9'd0};
    reg signed [34:0] re_product13;
    reg signed [34:0] im_product13;

    always @(posedge clk) begin
        re_low12 <= $signed(operand11[31:16]) * $signed({1'b0, recip11[8:0]});
        re_high12 <= $signed(operand11[31:16]) * $signed({1'b0, recip11[17:9]});
        im_low12 <= $signed(operand11[15:0]) * $signed({1'b0, recip11[8:0]});
        im_high12 <= $signed(operand11[15:0]) * $signed({1'b0, recip11[17:9]});
        re_product13 <= re_sum;
        im_product13 <= -im_sum;
    end

    // STAGE 14: SCALE AND SATURATE
    // Each coefficient carries x = floor(z/2) and a mantissa shifted right by
    // 20 - ceil(z/2). Only an exact power-of-two estimate reaches 8192, which
    // is clipped to 8191.
    wire [4:0]  zeros13 = shift_pipe[5*11-1:5*10];
    wire [4:0]  half_zeros = {1'b0, zeros13[4:1]} + {4'd0, zeros13[0]};
    wire [4:0]  right_shift = 5'd20 - half_zeros;
    wire signed [34:0] re_scaled = re_product13 >>> right_shift;
    wire signed [34:0] im_scaled = im_product13 >>> right_shift;
    reg  [31:0] coefficient14;

    always @(posedge clk) begin
        if (zero_pipe[10])
            coefficient14 <= 32'd0;
        else
            coefficient14 <= {saturate(re_scaled), saturate(im_scaled), zeros13[4:1]};
    end

    assign coefficient = coefficient14;

endmodule

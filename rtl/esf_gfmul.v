// GF(2^128) digit-serial multiplier

module esf_gfmul #(
    parameter DIGIT_W = 128
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire [127:0] a,
    input  wire [127:0] b,
    output wire [127:0] product,
    output wire         product_valid,
    output wire         busy
);

    // Digit-serial multiplication follows Algorithm 3.1 of "An Elliptic Curve Cryptography Coprocessor over GF(2m)
    // on a Low-Cost Embedded System" (section III-B), with the reduction wired for x^128 + x^7 + x^2 + x + 1.
    // Digit width 128 runs as two 64-bit lanes in parallel, so that stage 1 holds two reduced partial products.
    // Smaller digits run one lane over 128 / DIGIT_W passes on the operands, which the caller holds stable.
    localparam integer LANE_W = (DIGIT_W == 128) ? 64 : DIGIT_W;
    localparam integer PASSES = 128 / DIGIT_W;
    localparam [7:0] LAST_DIGIT = PASSES[7:0] - 8'd1;

    // Coefficient t of x^128 folds onto t, t+1, t+2 and t+7 (x^128 = x^7 + x^2 + x + 1)
    function [127:0] fold;
        input [127:0] low;
        input [127:0] high;
        begin
            fold = (low ^ high) ^ ((high << 1) ^ (high << 2)) ^ (high << 7);
        end
    endfunction

    // Unreduced product of a and one lane-wide digit of b, coefficient k in bit k
    function [LANE_W+126:0] multiply_wide;
        input [127:0] operand;
        input [LANE_W-1:0] digit;
        reg [2*LANE_W+125:0] mirror;
        integer k;
        begin
            // Mirror the operand between zero pads, so that one window gives every term of a coefficient
            mirror = {(2 * LANE_W + 126){1'b0}};
            for (k = 0; k < 128; k = k + 1)
                mirror[LANE_W - 1 + k] = operand[127 - k];

            // Sum each coefficient as one balanced tree
            for (k = 0; k < LANE_W + 127; k = k + 1)
                multiply_wide[k] = ^(mirror[(LANE_W + 126 - k) +: LANE_W] & digit);
        end
    endfunction

    // Reduced product of a and one lane-wide digit of b
    function [127:0] multiply_lane;
        input [127:0] operand;
        input [LANE_W-1:0] digit;
        reg [2*LANE_W+125:0] mirror;
        reg [LANE_W+126:0] wide;
        reg [127:0] high;
        integer k;
        begin
            // Mirror the operand between zero pads, so that one window gives every term of a coefficient
            mirror = {(2 * LANE_W + 126){1'b0}};
            for (k = 0; k < 128; k = k + 1)
                mirror[LANE_W - 1 + k] = operand[127 - k];

            // Sum each coefficient as one balanced tree
            for (k = 0; k < LANE_W + 127; k = k + 1)
                wide[k] = ^(mirror[(LANE_W + 126 - k) +: LANE_W] & digit);

            // Reduce the upper coefficients once
            high = {128{1'b0}};
            high[LANE_W-2:0] = wide[LANE_W+126:128];
            multiply_lane = fold(wide[127:0], high);
        end
    endfunction

    // Select digit i of b as a plain multiplexer
    function [LANE_W-1:0] select_digit;
        input [127:0] value;
        input [7:0] index;
        integer i;
        begin
            select_digit = value[LANE_W-1:0];
            for (i = 1; i < PASSES; i = i + 1)
                if ({24'd0, index} == i)
                    select_digit = value[i * LANE_W +: LANE_W];
        end
    endfunction

    // Multiply by x^LANE_W and reduce (C * x^D mod F in Algorithm 3.1)
    function [127:0] shift_digit;
        input [127:0] value;
        reg [127:0] high;
        begin
            high = value >> (128 - LANE_W);
            shift_digit = fold(value << LANE_W, high);
        end
    endfunction

    generate
        if (DIGIT_W == 128) begin : pipelined

            reg [127:0] partial_low_q;
            reg [127:0] partial_high_q;
            reg [62:0]  partial_low_upper_q;
            reg [62:0]  partial_high_upper_q;
            reg         partial_valid_q;
            reg [127:0] product_q;
            reg         product_valid_q;

            wire [190:0] wide_low;
            wire [190:0] wide_high;
            wire [127:0] reduced_low;
            wire [127:0] reduced_high;

            // Coefficient 128+t of a digit product belongs to output slice t
            assign wide_low = multiply_wide(a, b[63:0]);
            assign wide_high = multiply_wide(a, b[127:64]);

            // Stage 1: unreduced partial product a digit, no fold
            always @(posedge clk) begin
                if (start) begin
                    partial_low_q <= wide_low[127:0];
                    partial_low_upper_q <= wide_low[190:128];
                    partial_high_q <= wide_high[127:0];
                    partial_high_upper_q <= wide_high[190:128];
                end
            end

            // Stage 2: fold each digit, then combine the digits
            assign reduced_low = fold(partial_low_q, {65'd0, partial_low_upper_q});
            assign reduced_high = fold(partial_high_q, {65'd0, partial_high_upper_q});

            always @(posedge clk) begin
                if (partial_valid_q)
                    product_q <= shift_digit(reduced_high) ^ reduced_low;
            end

            // Track valid products
            always @(posedge clk) begin
                if (rst) begin
                    partial_valid_q <= 1'b0;
                    product_valid_q <= 1'b0;
                end else begin
                    partial_valid_q <= start;
                    product_valid_q <= partial_valid_q;
                end
            end

            assign product = product_q;
            assign product_valid = product_valid_q;
            assign busy = partial_valid_q | product_valid_q;

        end else begin : iterative

            reg [127:0] product_q;
            reg         product_valid_q;
            reg         running_q;
            reg [7:0]   pass_q;

            wire [7:0]        digit_index;
            wire [LANE_W-1:0] digit;
            wire [127:0]      previous;
            wire              final_pass;

            // Select the digit, most significant first
            assign digit_index = start ? LAST_DIGIT : pass_q;
            assign digit = select_digit(b, digit_index);
            assign previous = start ? {128{1'b0}} : shift_digit(product_q);
            assign final_pass = start ? (LAST_DIGIT == 8'd0) : (pass_q == 8'd0);

            // One pass: C <- C * x^D mod F + A * B_i mod F
            always @(posedge clk) begin
                if (start | running_q)
                    product_q <= previous ^ multiply_lane(a, digit);
            end

            // Count passes
            always @(posedge clk) begin
                if (rst) begin
                    running_q <= 1'b0;
                    pass_q <= 8'd0;
                    product_valid_q <= 1'b0;
                end else begin
                    product_valid_q <= (start | running_q) & final_pass;
                    if (start | running_q) begin
                        running_q <= ~final_pass;
                        pass_q <= digit_index - 8'd1;
                    end
                end
            end

            assign product = product_q;
            assign product_valid = product_valid_q;
            assign busy = running_q | product_valid_q;

        end
    endgenerate

endmodule

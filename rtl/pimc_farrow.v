// ============================================================
// pimc_farrow.v  Catmull-Rom Farrow lane, three Horner steps
// ============================================================

module pimc_farrow (
    input  wire               clk,
    input  wire signed [15:0] u_minus1,
    input  wire signed [15:0] u_zero,
    input  wire signed [15:0] u_plus1,
    input  wire signed [15:0] u_plus2,
    input  wire [9:0]         mu_step1,
    input  wire [9:0]         mu_step2,
    input  wire [9:0]         mu_step3,
    output wire signed [29:0] first_step,
    output wire signed [19:0] quadratic,
    output wire signed [16:0] linear,
    output wire signed [15:0] value
);

    // The samples enter in cycle 0 and value leaves in cycle 6, one
    // interpolant a cycle. quadratic (C2) belongs to cycle 1, first_step
    // (mu C3 + 1024 C2 + 512) and linear (C1) to cycle 3; they feed the
    // loop's derivative.
    // Each step folds its rounding constant and the next coefficient into
    // the product's addend row, because C + rnd(p, k) = floor((p +
    // 2^(k-1) + C * 2^k) / 2^k).

    // ------------------------------------------------------------
    // Polynomial coefficients
    // ------------------------------------------------------------
    wire signed [19:0] wide_minus1 = u_minus1;
    wire signed [19:0] wide_zero   = u_zero;
    wire signed [19:0] wide_plus1  = u_plus1;
    wire signed [19:0] wide_plus2  = u_plus2;

    wire signed [16:0] c1_next = wide_plus1 - wide_minus1;
    wire signed [19:0] c2_next = (wide_minus1 <<< 1) - (wide_zero <<< 2) - wide_zero + (wide_plus1 <<< 2) - wide_plus2;
    wire signed [18:0] c3_next = wide_zero + (wide_zero <<< 1) - wide_plus1 - (wide_plus1 <<< 1) + wide_plus2 - wide_minus1;

    reg signed [16:0] c1_0;
    reg signed [19:0] c2_0;
    reg signed [18:0] c3_0;
    reg signed [15:0] u0_0;

    always @(posedge clk) begin
        c1_0 <= c1_next;
        c2_0 <= c2_next;
        c3_0 <= c3_next;
        u0_0 <= u_zero;
    end

    // ------------------------------------------------------------
    // Step 1: h2 = C2 + rnd(mu * C3, 10)
    // ------------------------------------------------------------
    wire [29:0] step1_sum;
    wire [29:0] step1_carry;

    pimc_product #(
        .A_WIDTH (19),
        .B_WIDTH (12),
        .WIDTH   (30),
        .ADDEND  (1)
    ) u_step1 (
        .clk    (clk),
        .a      (c3_0),
        .b      ({2'b00, mu_step1}),
        .negate (1'b0),
        .addend ({c2_0, 10'd512}),
        .sum    (step1_sum),
        .carry  (step1_carry)
    );

    reg signed [16:0] c1_1;
    reg signed [15:0] u0_1;
    reg signed [29:0] x_2;
    reg signed [16:0] c1_2;
    reg signed [15:0] u0_2;

    always @(posedge clk) begin
        c1_1 <= c1_0;
        u0_1 <= u0_0;
        x_2  <= step1_sum + step1_carry;
        c1_2 <= c1_1;
        u0_2 <= u0_1;
    end

    assign quadratic  = c2_0;
    assign first_step = x_2;
    assign linear     = c1_2;

    // ------------------------------------------------------------
    // Step 2: h1 = C1 + rnd(mu * h2, 10)
    // ------------------------------------------------------------
    wire signed [18:0] c1_step2 = c1_2;
    wire [28:0]        step2_sum;
    wire [28:0]        step2_carry;

    pimc_product #(
        .A_WIDTH (20),
        .B_WIDTH (12),
        .WIDTH   (29),
        .ADDEND  (1)
    ) u_step2 (
        .clk    (clk),
        .a      (x_2[29:10]),
        .b      ({2'b00, mu_step2}),
        .negate (1'b0),
        .addend ({c1_step2, 10'd512}),
        .sum    (step2_sum),
        .carry  (step2_carry)
    );

    reg signed [15:0] u0_3;
    reg signed [28:0] y_4;
    reg signed [15:0] u0_4;

    always @(posedge clk) begin
        u0_3 <= u0_2;
        y_4  <= step2_sum + step2_carry;
        u0_4 <= u0_3;
    end

    // ------------------------------------------------------------
    // Step 3: v = sat16(u0 + rnd(mu * h1, 11))
    // ------------------------------------------------------------
    wire signed [16:0] u0_step3 = u0_4;
    wire [27:0]        step3_sum;
    wire [27:0]        step3_carry;

    pimc_product #(
        .A_WIDTH (19),
        .B_WIDTH (12),
        .WIDTH   (28),
        .ADDEND  (1)
    ) u_step3 (
        .clk    (clk),
        .a      (y_4[28:10]),
        .b      ({2'b00, mu_step3}),
        .negate (1'b0),
        .addend ({u0_step3, 11'd1024}),
        .sum    (step3_sum),
        .carry  (step3_carry)
    );

    wire [27:0]        step3_total = step3_sum + step3_carry;
    wire signed [16:0] shifted     = step3_total[27:11];

    assign value = (shifted > 17'sd32767)  ? 16'sh7FFF :
                   (shifted < -17'sd32768) ? 16'sh8000 :
                   shifted[15:0];

endmodule

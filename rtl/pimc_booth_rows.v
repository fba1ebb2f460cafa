// ============================================================
// pimc_booth_rows.v  Radix-4 Booth partial-product rows
// ============================================================

module pimc_booth_rows #(
    parameter A_WIDTH = 18,
    parameter B_WIDTH = 16,
    parameter WIDTH   = 40
) (
    input  wire [A_WIDTH-1:0]                 a,
    input  wire [B_WIDTH-1:0]                 b,
    input  wire                               negate,
    output wire [(B_WIDTH/2+1)*WIDTH-1:0]     rows
);

    // Both operands are two's complement, B_WIDTH is even and A_WIDTH is at
    // least B_WIDTH - 1. The rows sum to a * b, or -(a * b) with negate set,
    // modulo 2^WIDTH. Each row is A_WIDTH + 1 bits wide with its sign bit
    // inverted instead of extended; the last row carries the +1 of every
    // negated row and the constant that the inverted sign bits need.
    localparam DIGITS    = B_WIDTH / 2;
    localparam ROW_WIDTH = A_WIDTH + 1;

    // Sum over the rows of -2^(A_WIDTH + 2i)
    function [WIDTH-1:0] sign_constant;
        input integer unused;
        integer i;
        begin
            sign_constant = {WIDTH{1'b0}};
            for (i = 0; i < DIGITS; i = i + 1) begin
                sign_constant = sign_constant - ({{(WIDTH-1){1'b0}}, 1'b1} << (A_WIDTH + 2 * i));
            end
        end
    endfunction

    localparam [WIDTH-1:0] CONSTANT = sign_constant(0);

    wire signed [ROW_WIDTH-1:0] single = $signed(a);
    wire signed [ROW_WIDTH-1:0] double = single <<< 1;
    wire [B_WIDTH:0]            window = {b, 1'b0};
    wire [WIDTH-1:0]            increments;

    genvar i;
    generate
        for (i = 0; i < DIGITS; i = i + 1) begin : g_digit
            wire [2:0]           bits = window[2*i+2:2*i];
            wire                 pick_single = bits[0] ^ bits[1];
            wire                 pick_double = (bits == 3'b011) | (bits == 3'b100);
            wire                 minus = (bits[2] & ~(bits[1] & bits[0])) ^ negate;
            wire [ROW_WIDTH-1:0] magnitude = pick_single ? single : (pick_double ? double : {ROW_WIDTH{1'b0}});
            wire [ROW_WIDTH-1:0] row = magnitude ^ {ROW_WIDTH{minus}};
            wire [WIDTH-1:0]     row_wide = {{(WIDTH-ROW_WIDTH){1'b0}}, ~row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]};

            assign rows[i*WIDTH +: WIDTH] = row_wide << (2 * i);
            assign increments[2*i] = minus;
            if (2 * i + 1 < WIDTH) begin : g_gap
                assign increments[2*i+1] = 1'b0;
            end
        end
        if (2 * DIGITS < WIDTH) begin : g_top
            assign increments[WIDTH-1:2*DIGITS] = {(WIDTH-2*DIGITS){1'b0}};
        end
    endgenerate

    // The constant starts at bit A_WIDTH, above every increment bit
    assign rows[DIGITS*WIDTH +: WIDTH] = increments | CONSTANT;

endmodule

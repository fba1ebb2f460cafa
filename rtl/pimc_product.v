// ============================================================
// pimc_product.v  Multiply-add, registered in carry-save form
// ============================================================

module pimc_product #(
    parameter A_WIDTH = 18,
    parameter B_WIDTH = 16,
    parameter WIDTH   = 40,
    parameter ADDEND  = 0
) (
    input  wire               clk,
    input  wire [A_WIDTH-1:0] a,
    input  wire [B_WIDTH-1:0] b,
    input  wire               negate,
    input  wire [WIDTH-1:0]   addend,
    output reg  [WIDTH-1:0]   sum,
    output reg  [WIDTH-1:0]   carry
);

    // sum + carry equals a * b (negated if asked) plus the addend when
    // ADDEND is 1, modulo 2^WIDTH. The final addition is left to the user,
    // who can fold an accumulation into it.
    localparam BOOTH_ROWS = B_WIDTH / 2 + 1;
    localparam ROWS       = BOOTH_ROWS + ADDEND;

    wire [BOOTH_ROWS*WIDTH-1:0] booth_rows;
    wire [ROWS*WIDTH-1:0]       tree_rows;
    wire [WIDTH-1:0]            tree_sum;
    wire [WIDTH-1:0]            tree_carry;

    pimc_booth_rows #(
        .A_WIDTH (A_WIDTH),
        .B_WIDTH (B_WIDTH),
        .WIDTH   (WIDTH)
    ) u_rows (
        .a      (a),
        .b      (b),
        .negate (negate),
        .rows   (booth_rows)
    );

    generate
        if (ADDEND != 0) begin : g_addend
            assign tree_rows = {addend, booth_rows};
        end else begin : g_plain
            assign tree_rows = booth_rows;
        end
    endgenerate

    pimc_csa_tree #(
        .ROWS  (ROWS),
        .WIDTH (WIDTH)
    ) u_tree (
        .rows  (tree_rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    // Partial-product stage register
    always @(posedge clk) begin
        sum   <= tree_sum;
        carry <= tree_carry;
    end

endmodule

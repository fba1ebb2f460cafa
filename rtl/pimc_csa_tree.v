// ============================================================
// pimc_csa_tree.v  Carry-save adder tree down to two rows
// ============================================================

module pimc_csa_tree #(
    parameter ROWS  = 9,
    parameter WIDTH = 40
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // Row count after a number of 3:2 levels
    function integer rows_after;
        input integer levels;
        integer count;
        integer level;
        begin
            count = ROWS;
            for (level = 0; level < levels; level = level + 1) begin
                count = 2 * (count / 3) + (count % 3);
            end
            rows_after = count;
        end
    endfunction

    // Levels needed to reach two rows
    function integer level_count;
        input integer unused;
        integer count;
        begin
            level_count = 0;
            count = ROWS;
            while (count > 2) begin
                count = 2 * (count / 3) + (count % 3);
                level_count = level_count + 1;
            end
        end
    endfunction

    localparam LEVELS = level_count(0);

    wire [ROWS*WIDTH-1:0] level_rows [0:LEVELS];

    assign level_rows[0] = rows;

    genvar l;
    genvar g;
    generate
        for (l = 0; l < LEVELS; l = l + 1) begin : g_level
            localparam IN_ROWS  = rows_after(l);
            localparam OUT_ROWS = rows_after(l + 1);
            localparam GROUPS   = IN_ROWS / 3;

            // Full adders, three rows into two
            for (g = 0; g < GROUPS; g = g + 1) begin : g_group
                wire [WIDTH-1:0] x = level_rows[l][(3*g)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] y = level_rows[l][(3*g+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] z = level_rows[l][(3*g+2)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

                assign level_rows[l+1][(2*g)*WIDTH +: WIDTH]   = x ^ y ^ z;
                assign level_rows[l+1][(2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            // Rows left over pass to the next level
            for (g = 3 * GROUPS; g < IN_ROWS; g = g + 1) begin : g_pass
                assign level_rows[l+1][(g-GROUPS)*WIDTH +: WIDTH] = level_rows[l][g*WIDTH +: WIDTH];
            end

            if (OUT_ROWS < ROWS) begin : g_unused
                assign level_rows[l+1][ROWS*WIDTH-1:OUT_ROWS*WIDTH] = {(ROWS-OUT_ROWS)*WIDTH{1'b0}};
            end
        end
    endgenerate

    assign sum   = level_rows[LEVELS][WIDTH-1:0];
    assign carry = level_rows[LEVELS][2*WIDTH-1:WIDTH];

endmodule

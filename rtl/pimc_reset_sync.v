// ============================================================
// pimc_reset_sync.v  Reset synchronizer with optional stretch
// ============================================================

module pimc_reset_sync #(
    parameter STRETCH = 0
) (
    input  wire clk,
    input  wire reset_n,
    output wire reset
);

    localparam COUNT_WIDTH = (STRETCH > 1) ? $clog2(STRETCH + 1) : 1;

    // Two stages for the asynchronous input
    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= ~reset_n;
        stage2 <= stage1;
    end

    // Stretch so that the other clock domain always sees the reset
    reg [COUNT_WIDTH-1:0] count;
    reg                   reset_q;

    always @(posedge clk) begin
        if (stage2) begin
            count   <= STRETCH[COUNT_WIDTH-1:0];
            reset_q <= 1'b1;
        end else if (count != {COUNT_WIDTH{1'b0}}) begin
            count   <= count - 1'b1;
            reset_q <= 1'b1;
        end else begin
            reset_q <= 1'b0;
        end
    end

    assign reset = reset_q;

endmodule

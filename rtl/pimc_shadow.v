// ============================================================
// pimc_shadow.v  Shadowed register with mark and apply
// ============================================================

module pimc_shadow #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             write,
    input  wire [WIDTH-1:0] write_mask,
    input  wire [WIDTH-1:0] write_data,
    input  wire             apply,
    output reg  [WIDTH-1:0] live
);

    reg [WIDTH-1:0] shadow;
    reg             marked;

    // A write in the apply cycle reached the core before the period start,
    // so the apply takes the written value and leaves no mark behind.
    wire [WIDTH-1:0] shadow_written = (shadow & ~write_mask) | (write_data & write_mask);
    wire [WIDTH-1:0] shadow_next    = write ? shadow_written : shadow;
    wire             marked_next    = marked | write;

    always @(posedge clk) begin
        if (reset) begin
            shadow <= RESET_VALUE;
            marked <= 1'b0;
            live   <= RESET_VALUE;
        end else begin
            shadow <= shadow_next;
            marked <= marked_next & ~apply;
            if (apply & marked_next) begin
                live <= shadow_next;
            end
        end
    end

endmodule

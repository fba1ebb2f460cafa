// ============================================================
// fakeram_256x64_model.v  Behavioural model of the bank SRAM
// ============================================================

// Write replaces the word (the kit's model ORs it in). A read or a write
// drives the old word on rd_out; with ce_in low rd_out holds.
module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end
    end

endmodule

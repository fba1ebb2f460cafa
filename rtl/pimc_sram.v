// ============================================================
// pimc_sram.v  History bank: 256 x 64 single-port SRAM
// ============================================================

module pimc_sram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    // Chip enable held off in scan shift
    wire ce_functional = ce & ~scan_en;

    fakeram_256x64 u_macro (
        .clk    (clk),
        .ce_in  (ce_functional),
        .we_in  (we),
        .addr_in(addr),
        .wd_in  (wdata),
        .rd_out (rdata)
    );

endmodule

// ============================================================
// reset_x_bank_probe.sv  Unknown-control check bound into each bank
// ============================================================
`timescale 1ns/1ps

module reset_x_bank_probe (
    input wire       ce,
    input wire       we,
    input wire       scan_en,
    input wire [7:0] addr
);

    bit reported = 1'b0;

    initial tb.bank_probes++;

    // The address matters only while the bank is enabled
    always @(negedge tb.clk) begin
        if (tb.core_checking && !reported) begin
            if ($isunknown({ce, we, scan_en}) || (ce && $isunknown(addr))) begin
                reported = 1'b1;
                tb.report_x($sformatf("%m ce, we, scan_en, addr"), $sformatf("%b", {ce, we, scan_en, addr}));
            end
        end
    end

endmodule

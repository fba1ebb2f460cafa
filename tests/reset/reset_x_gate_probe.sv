// ============================================================
// reset_x_gate_probe.sv  Unknown-enable check bound into each clock gate
// ============================================================
`timescale 1ns/1ps

module reset_x_gate_probe (
    input wire enable,
    input wire test_enable
);

    bit reported = 1'b0;

    initial tb.gate_probes++;

    always @(negedge tb.clk) begin
        if (tb.core_checking && !reported && $isunknown({enable, test_enable})) begin
            reported = 1'b1;
            tb.report_x($sformatf("%m enable, test enable"), $sformatf("%b", {enable, test_enable}));
        end
    end

endmodule

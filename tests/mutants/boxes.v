// ============================================================
// boxes.v  Kit clock gate and bank SRAM as black boxes
// ============================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule

(* blackbox *)
module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);
endmodule

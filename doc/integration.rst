================================
Salema-PIMC integration notes
================================

1 Block
=======

salema_pimc is one flat ASAP7 block of 388.80 x 97.20 um, placed in the
strip between the Tx DFE (north) and the Rx DFE (south). The chip carries
eight copies, one per antenna branch. The hand-off views (LEF, Liberty at
the slow and fast corners, GDS, netlist, SPEF and SDC) are not built yet,
so the figures below come from the placed design of run 02 and are
estimates.

2 Pins and budgets
==================

The pins sit on the edges listed below, with the budgets that the block's
constraints assume at the neighbouring blocks.

=================================  ======  ===========================================
Pins                               Edge    Budget outside the block
=================================  ======  ===========================================
tx_valid, tx_i, tx_q               North   365 ps of the core period, input
rx_in_valid, rx_in_i, rx_in_q      South   325 ps, input
rx_out_valid, rx_out_i, rx_out_q   South   325 ps, output
clk, rst_n, pclk, presetn          West    clocks driven by BUFx4, resets asynchronous
APB4, irq                          West    5 ns of the pclk period, each direction
scan_en, scan_in, scan_out         West    5 ns at the 10 ns shift clock
=================================  ======  ===========================================

Port budgets count from the mean clock arrival at the block's registers, so
the chip's clock tree must deliver clk to the block with the latency that
the neighbours assume. Every input is registered next to its pin and every
output comes from a register.

The mean arrivals from the clock pins to the block's registers in the
routed block (run 04) are listed below. The chip's tree should balance the
neighbours' registers against these.

==========  ========  ========  ========
Clock       SS        TT        FF
==========  ========  ========  ========
clk         382 ps    285 ps    229 ps
pclk        392 ps    271 ps    201 ps
==========  ========  ========  ========

3 Clocks and resets
===================

clk (1.2288 GHz) and pclk (100 MHz) are asynchronous. rst_n and presetn are
asynchronous, low active, and may be released in any order. rst_n must be
low for at least two core cycles. The core holds its internal reset for 64
cycles after that and then clears the history for 256 cycles, so the first
transmit sample should follow rst_n by 330 core cycles or more. In scan
shift both clocks are driven by the tester at 100 MHz and scan_en is high.
The pclk tree is delayed inside the block to the clk tree's mean arrival,
so the tester should drive both clock pins with one edge.

4 Power
=======

The supply pins are M7 straps, to be joined from M8. The drop budget inside
the block is 3% of the supply. The chip's own grid adds its drop on top, so
the chip must keep its share within what remains of its budget.

5 Test
======

Eight scan chains of about 2,145 flip-flops run from scan_in[i] to
scan_out[i]. Three of them pass from pclk to clk registers through a lockup
latch. The SRAMs are not in the chains, and their chip enables are held off
while scan_en is high.

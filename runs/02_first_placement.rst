=========================================
Run 02: first placement at three clusters
=========================================

1 Run
=====

Commit 1d4033a (three clusters, shared loop engine, search without word
buffer) was taken through synthesis, the floorplan, the scan swap, the power
grid, global placement, scan stitching and detailed placement with timing
repair, at four threads. The SRAMs were timed by their typical view with a
10% derate.

2 Result
========

Synthesis gave 90,045 cells and 17,157 registers. The floorplan sized a die
of 388.8 x 97.2 um at 52.0% starting utilization. The figures after each
placement step are listed below.

=========================  ================  ================
Figure                     Global placement  Detailed placement
=========================  ================  ================
WNS (ps)                   -310.3            +16.1
TNS (ps)                   -34,698           0
Cells                      98,900            98,746
RVT / LVT / SLVT           66.3 / 33.7 / 0%  63.9 / 36.1 / 0%
Utilization                                  57.9%
=========================  ================  ================

The worst paths after repair end in cluster 1's filter accumulator and its
Farrow C2 register::

    g_cluster[1].u_cluster.acc_imag[34]/D           749.5  733.4   16.1 (MET)
    g_cluster[1].u_cluster.u_farrow_imag.c2_0[19]/D 750.1  733.2   16.9 (MET)

The floorplan and scan check passed all seven items, with eight chains of
2,144 to 2,145 flops and one lockup latch in each of the three chains that
pass between pclk and clk registers. No pin is untimed in either mode.

3 Reading
=========

The global placement misses by 310 ps before repair, and repair closes it
by sizing and LVT swaps without SLVT. LVT is 36% of the cells, which leaves
RVT above its floor of 35% already. The critical paths sit inside the
clusters, not on the bank bus, so wire delay across the strip does not set
the clock yet; that must be checked again after the clock tree, with real
clock skew between the bank row and the clusters.

4 Not checked
=============

Hold, the clock tree, routing congestion and IR drop were not reached. A
single equivalence proof of the placed netlist against the RTL gave no
answer within 25 minutes; two proofs, RTL to synthesized netlist and that
netlist to the placed one, each passed in about a minute. The placer's
routing estimate puts the top 5% of horizontal demand at 1.08 of capacity
(vertical 0.77), which global routing must check.

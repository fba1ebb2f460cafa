=======================================
Run 03: first routed block and sign-off
=======================================

1 Run
=====

The flow of commit 2af1f46 took the placed design of run 02 through the
clock trees, setup and hold repair, global routing with repair, fill,
detailed routing and the GDS merge, at eight threads. The sign-off command
then ran in full (``signoff run signoff/salema_pimc.toml -j 4``) on that
layout. It took 97 minutes and gave SIGNOFF FAIL.

2 Layout
========

The clk tree has 856 cells, with latencies of 359 to 435 ps at SS. Global
routing ended with 36 gcell edges over the share of tracks that it keeps
for detailed routing, all with free tracks, and detailed routing with no
violation after six iterations, in 24 s. The router's own extraction gave
the figures below.

=========================  ===========
Figure                     Value
=========================  ===========
Setup WNS at SS            +21.7 ps
Hold WNS at FF             +9.7 ps
Placed standard cells      100,865
Utilization with fill      96.7%
=========================  ===========

3 Sign-off
==========

Twenty-four checks passed, among them placement, routing, LVS, DRC (no
violation beyond the stock markers), IR drop (0.49%, 3.4 mV), power
(93.8 mW), clocks, crossings, equivalence, gate simulation, the bench,
coverage and mutants. Setup held at every corner of the functional mode
(+28.3 ps at SS), and so did hold (+10.5 ps at FF). Five checks failed:

::

    FAIL  structure  fail unread_input: 6 unread inputs not listed under [[allow]]
                     what = "unread_input": paddr[0], paddr[1], penable, pprot[0], ...
    FAIL  electrical fail slew/func/SS: 24 pins over; worst rebuffer348/A 0.3438 ns
                     (at most 0.32), u_nlms.store_lo_a[7][3]$_DFFE_PP_/SE 0.3432 ns
                     fail port_buffers: 8 ports meet logic with no buffer or pad
                     between: scan_in[0], scan_in[1], ...
    FAIL  slack      fail hold/shift/SS: -0.20917 ns (at least 0),
                     u_apb.req_wdata[26]$_SDFFE_PP0P_/QN to u_regs.cfg_wdata[26]/D;
                     54 of 34671 endpoints miss
    FAIL  rtl        fail registers: 332 of 17144 registers' next states differ
                     from the RTL: u_nlms.read_base[0], ...
    ERROR record     runs/signoff.csv has no row for salema_pimc

4 Causes and fixes
==================

The unread inputs are unread by design. Registers are word-addressed,
PPROT is ignored and the slave decides on a transfer in its setup phase, so
they are listed as allowed with that reason.

The slew misses are all on the scan enable's tree. The scan enable is held
by case analysis in both modes, and the repair after the clock tree did not
buffer its nets. Repair now buffers them as well (repair_design
-case_ports), with 10% of each slew and capacitance limit in hand. The
scan input buffers had been taken out by setup repair at placement, which
removes buffers on constant nets, and are now kept (set_dont_touch).

The shift-mode hold misses run from pclk to clk registers. The tester drives
both clocks as one in shift mode, and the pclk tree (97 sinks) arrived 87
ps after the clock edge against 379 ps for clk. A chain of buffers ahead of
the pclk tree now brings it to the clk tree's mean arrival, and repair times
both modes at SS and FF from the clock tree on.

The registers that differ from the RTL are NLMS store and slot registers
that synthesis simplified by the slot values that can occur, and three bits
of read_base that stay zero. The equivalence proof of the synthesized
netlist against the RTL covers them, so they are listed under [[retimed]].
No RTL change was needed.

The record needs a run with ``--record``, which run 04 is.

5 Figures before and after
==========================

The second layout (commit acf5ac4) is compared with this one below, by the
router's extraction, except the shift-mode hold of run 03, which is
sign-off's. Run 04 has the sign-off figures.

=========================  ==========  ==========
Figure                     Run 03      Run 04
=========================  ==========  ==========
Setup WNS at SS, func      +21.7 ps    +17.2 ps
Hold WNS at FF, func       +9.7 ps     +10.3 ps
Hold WNS at FF, shift      -143.6 ps   +10.3 ps
pclk mean arrival at SS    87 ps       392 ps
Clock tree cells           856         864
Placed standard cells      100,865     102,645
=========================  ==========  ==========

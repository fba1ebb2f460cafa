===================================================
Run 05: bank check derate, clean-checkout sign-off
===================================================

1 Run
=====

Commit b31e799 changes the constraints and the routing stage against run
04 and leaves the RTL at 1d4033a. ``make signoff`` ran on a fresh clone of
that commit with an empty build folder (``THREADS=8 SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record``). It rebuilt the block from synthesis to GDS, ran
the project's own checks with their fault cases, and ran the sign-off
command in full with ``--record``, in 61 minutes from start to verdict.

2 Cause and fix
===============

The banks have only a typical timing view. The constraints derated the
banks' delays by 10%, but not their setup and hold values, although the
same view serves the SS and the FF corner. The thinnest hold of run 04 ends
on such a value: u_nco.rotated_bi[10] through an inverter and the channel's
AND2 into wd_in[26] of bank 1, +6.9 ps at FF. Both modes now scale the
banks' check values by 1.10 (``set_timing_derate -cell_check``; the timer
applies the early factor to a hold value, so that factor is 1.10 too). On
the layout of run 04, in the flow's own extraction, this took that path
from +10.3 to +5.3 ps, about +1.9 ps at sign-off.

The path is short, and the bank's clock pin is reached about 30 ps after
the launching register, so the fix belongs in the channel, not in the
clock tree. Global routing now repairs hold into the banks against a clock
uncertainty of 18 ps on their clock pins (the specification's 8 ps and
10 ps more), so that only the paths into the banks get the larger margin.
The uncertainty is removed again before the stage's reports and
is not part of the constraints. Every routing stage now writes the bank
pins' slack by scene (reports 5_1_bank_pins.rpt and 5_2_bank_pins.rpt).

3 Bank pins before and after
============================

The worst slack into the bank pins at FF is given below, in ps, in the
func mode (the shift mode gives the same figures, and ce_in is held there).
Run 04's layout (rebuilt unchanged at commit dfdaad9) was timed with the
flow's extraction, the new layout with the parasitics that sign-off
extracted.

=========  ================  ===================  ===================
Pins       Run 04 layout,    Run 04 layout,       Run 05 layout,
           old constraints   bank check derate    bank check derate
=========  ================  ===================  ===================
addr_in    setup 404 / hold  setup 400 / hold     setup 397 / hold
           25.0              20.0                 15.4
wd_in      455 / 10.3        450 / 5.3            410 / 25.7
ce_in      453 / 30.3        448 / 25.3           411 / 27.0
we_in      445 / 24.8        440 / 19.8           382 / 25.6
=========  ================  ===================  ===================

Setup into the banks at SS is at least +80 ps on the new layout (addr_in
and we_in). The bank pins are no longer the block's thinnest hold. That is
now a scan input of g_cluster[1].u_cluster.coef_shadow[12][10] at FF.

4 Result
========

The run ended with SIGNOFF PASS, and all 11 own steps passed (layout,
floorplan check and its fault case, target check and its fault case, scan
shift with both damaged netlists, reset simulation and its fault cases).
The main lines of the report are below.

::

    PASS  size         2 of 2 items passed, 56 s
            note: the design has 89891 of the 200000 cells planned
    PASS  slack        36 of 36 items passed, 910 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  bench        16 of 16 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 2315 s
            note: the deck ran on 78 of the die's 390 windows; --seed draws others
            note: 44967 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2542 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS salema_pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: 11 passed, 0 failed

The run's figures are compared with those of run 04 in the following table.

==============================  =====================  =====================
Figure                          Run 04                 Run 05
==============================  =====================  =====================
Setup slack, func, SS           +24.3 ps               +22.0 ps
Hold slack, FF (both modes)     +6.9 ps (bank pin)     +9.8 ps (scan input)
Hold slack, shift, SS           +33.0 ps               +15.2 ps
Mean clock arrival, SS          clk 382, pclk 392 ps   clk 403, pclk 438 ps
Clock skew, port skew           45 ps, 13 ps           52 ps, 14 ps
Power (workload, TT)            93.7 mW                93.2 mW
Leakage (TT)                    1.08 mW                1.08 mW
Static IR drop                  0.49%                  0.69% (4.8 mV)
Placed standard cells           102,645                103,476
Synthesized cells               90,037                 90,247
Cell area                       15,652 um2             15,773 um2
Vt mix                          RVT 60.0%, LVT 40.0%   RVT 64.1%, LVT 35.9%
Wire length                     928,142 um             919,155 um
Router violations, DRC          0, 0                   0, 0
Cancellation (workload)         not printed            11.15 dB
==============================  =====================  =====================

The synthesized count differs from run 04 because synthesis reads the
constraints, and these now carry the bank check derate. The placed-cell
count is judged against the corrected ceiling of 200,000.

5 Not checked
=============

Five mutants of sign-off's draw survive, as in run 04 (verification,
section 3). The DRC deck judged 78 of the die's 390 windows. The IR and
power figures rest on the banks' typical view and the 2.0 mW that the
specification takes for each bank, so they are estimates.

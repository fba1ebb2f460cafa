=====================================================
Run 06: Vt-recovery ECO, hand-off views and sign-off
=====================================================

1 Run
=====

The routed block of run 05 already meets the Vt mix with RVT and LVT
alone (RVT 64.1%, no SLVT), so the Vt-recovery ECO recovers leakage.
``make eco`` (flow/eco_vt.tcl, commit f9265cf) reads the block's routed
database and moves LVT cells to their RVT twins in place. ``make views``
then writes the hand-off views from the ECO'd database, and
``signoff run signoff/salema_pimc_vt.toml -j 6 --record`` judged it under
the ECO's own configuration. All of it ran in the build of run 05 on a
clean clone of f9265cf, together with the floorplan, target and scan
shift checks on the ECO'd database.

2 Method
========

A candidate is an LVT cell outside the clock trees whose RVT twin has the
same outline, pin shapes and metal obstructions. The script checks this
from the LEFs, and all 212 pairs in use match, so a swap changes no wire.
Candidates are swapped in order of their worst setup slack over the four
scenes (func and shift, at SS and FF), largest first, in batches of 2,000
that are ranked again after each batch. After a batch, every member whose
setup slack fell under the margin, or whose hold got worse and fell under
the flow's 12 ps hold margin, is swapped back. A batch that still makes a
scene's worst setup or hold, or its count of slew, capacitance or fanout
violations, worse is undone and tried again in halves. The parasitics are
extracted again after the last batch, and every scene must give the same
figures within 0.05 ps, or the stage fails and removes its DEF.

The setup margin is 35 ps in the flow's timer. A first pass at the
routing stage's 5 ps passed the flow's own timing, but sign-off failed
setup by 2.26 ps on u_search.cfg_rdata[17] into u_regs.ack_rdata[17],
where the flow read +11.6 ps. Sign-off's extraction gives such long nets
across the strip more capacitance. Over all 34,753 endpoints of func at
SS, the flow's timer was about 10 ps more pessimistic than sign-off's,
but up to 28.4 ps more optimistic on long-wire paths, so 30 ps were added
to the route margin.

3 Result of the ECO
===================

The figures before and after the ECO are listed below. Timing is the
flow's, on the parasitics extracted after the swap. Leakage is at TT,
from ``make check-targets``.

===================================  ======================  ======================
Figure                               Before (run 05)         After
===================================  ======================  ======================
RVT / LVT / SLVT cells               66,327 / 37,149 / 0     82,998 / 20,478 / 0
RVT share                            64.1%                   80.2%
TT leakage, standard cells           47.91 uW                32.86 uW
TT leakage, banks                    1,031.20 uW             1,031.20 uW
TT leakage, total                    1,079.11 uW             1,064.06 uW
Setup WNS func_ss / func_ff          15.83 / 258.74 ps       15.96 / 258.74 ps
Setup WNS shift_ss / shift_ff        4,268.82 / 4,541.47 ps  4,268.90 / 4,541.52 ps
Hold WNS func_ss / func_ff           28.94 / 8.37 ps         29.63 / 8.37 ps
Hold WNS shift_ss / shift_ff         2.76 / 8.37 ps          2.76 / 8.37 ps
TNS, setup and hold, every scene     0                       0
Slew, capacitance, fanout faults     0 / 0 / 0               0 / 0 / 0
Placed standard cells                103,476                 103,476
Cells swapped                                                16,671
===================================  ======================  ======================

Of the 37,149 LVT cells, 906 belong to the clock trees and were kept.
Of the 36,243 candidates, 16,671 were swapped, 2,903 lay under the margin
and 16,669 failed twice and stay LVT. The banks draw 97% of the TT
leakage, so the total falls by 1.4% while the standard cells' share falls
by 31%. The ECO with every remaining LVT cell swapped, clock trees
included (tests/cases/eco_vt_faults.tcl), fails with 13 faults and writes
no DEF.

4 Sign-off
==========

``signoff run signoff/salema_pimc_vt.toml -j 6 --record`` ended with
SIGNOFF PASS in 46 minutes: 30 checks passed, and antenna, levels, faults
and record (written by this run) had nothing to judge. The configuration
includes the same locked limits as the block's. Its [frozen] table starts
from the block's final DEF and keeps logic, placement, pins, pin order,
outline, clock tree, ports and every routing and cut layer from M1 to M7.
Its [[rebuilt]] entries compare the committed views with those that
``make views`` built. The main lines of the report are below.

::

    PASS  frozen       20 of 20 items passed, 430 s
    PASS  slack        36 of 36 items passed, 959 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2293 s
            note: the deck ran on 78 of the die's 390 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2550 s
    PASS  rtl          7 of 7 items passed, 2749 s
    SIGNOFF PASS salema_pimc_vt: 30 passed; not applicable: antenna, levels, faults, record

The sign-off figures of the block (run 05) and of the ECO'd block are
compared below.

==============================  =====================  =====================
Figure                          Block (run 05)         After the ECO
==============================  =====================  =====================
Setup slack, func, SS           +21.95 ps              +21.12 ps
Setup slack, func, TT / FF      +188.4 / +254.4 ps     +187.5 / +253.5 ps
Hold slack, FF (both modes)     +9.85 ps               +9.85 ps
Hold slack, shift, SS           +15.19 ps              +15.19 ps
Clock skew, port skew           52.5 ps, 14.0 ps       52.5 ps, 14.0 ps
Leakage (TT)                    1.081 mW               1.065 mW
Power (workload, TT)            93.20 mW               92.83 mW
Static IR drop                  0.69% (4.8 mV)         0.69% (4.8 mV)
Cells resized, added, removed   n/a                    16,671, 0, 0
Cells moved, nets rerouted      n/a                    0, 0
Router violations, DRC          0, 0                   0, 0
==============================  =====================  =====================

The own checks ran on the ECO'd database and passed: the floorplan and
scan check (7 of 7), the target check (RVT 80.2%, SLVT 0%, 103,476 placed
cells, TT leakage 1.064 mW) and the scan shift simulation through all
eight chains, with every bank held off (16 chain checks and 8 bank checks).
``make check-views`` passed, and its thirteen damaged copies of the views
all failed it.

Sign-off's DRC judges a sample of the die's windows. It was run twice more
on the ECO'd layout with other draws
(``signoff run signoff/salema_pimc_vt.toml --only drc --seed N``), with the
results below. The overlap between the draws was not counted.

=======  ==============  ==========  ========================
Seed     Windows judged  Violations  Stock markers, rules
=======  ==============  ==========  ========================
default  78 of 390       0           44,967 in 13 rules
2        78 of 390       0           45,657 in 14 rules
3        78 of 390       0           44,872 in 14 rules
=======  ==============  ==========  ========================

5 Release run
=============

Commit b9c2978 holds the record of section 4. The release run,
``signoff run signoff/salema_pimc_vt.toml --release -j 6``, ran on that
commit in the same build and ended with SIGNOFF PASS in 47 minutes: 31
checks passed, the record check (20 figures within their bounds) among
them, and antenna, levels and faults had nothing to judge.

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       20 of 20 items passed, 621 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS salema_pimc_vt: 31 passed; not applicable: antenna, levels, faults

6 Make signoff from a clean checkout
====================================

``make signoff`` then ran on a fresh clone of commit aa56048, which adds
the mutant proofs to it (``THREADS=8 SIGNOFF_CORES=8``), in 102 minutes.
It rebuilt the block and the ECO to GDS with DEFs identical to those of
runs 05 and 06, and all 21 of its steps passed: the layout, the
floorplan, target, scan shift (with both damaged netlists) and reset
checks with their fault cases, the mutant proofs and one of their fault
cases, the block's sign-off, the ECO, the floorplan, target and scan
shift checks on the ECO'd database, the views with their check and its
damaged copies, and the ECO's sign-off.

::

    SIGNOFF PASS salema_pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS salema_pimc_vt: 31 passed; not applicable: antenna, levels, faults
    signoff: 21 passed, 0 failed

7 Not checked
=============

The ECO's own timing covers SS and FF; TT was judged by sign-off only.
The 35 ps margin rests on one comparison of the two timers on this
database. The DRC deck saw at most 234 of the 390 windows over the three
draws.

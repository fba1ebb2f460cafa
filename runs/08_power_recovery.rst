==========================================================
Run 08: register clock gating, inverters and release 1.1
==========================================================

1 Run
=====

Release 1.1 recovers power and area of release 1.0 without a change of
function, on the RTL of run 07. It keeps 1.0's outline, pins and port
budgets. Two changes of synthesis were tried: clock gates for registers
that share an enable, and registers that store their complement, which
would take the inverter off the QN output of the kit's scan flop. Each was
judged alone and with the other on the routed block, which holds the clock
tree, the hold repair and their costs, with sign-off's power analysis on
the workload (``signoff run ... --only power``, its own ``--out``, at TT).
Sign-off's power needs extracted wires, so a block that is only globally
routed cannot be judged this way (the first try on a global-route DEF
stopped with "extraction found no routed net").

2 Judging the changes
=====================

Variants were built with the same flow in folders of their own
(``make BUILD=build/var/NAME`` with ``SYNTH_CLOCK_GATING`` and
``SYNTH_SAME_POLARITY`` set). Release 1.0 is the routed block of runs 05
and 06, judged again with the same command. The figures are listed
below.

==========================  ==========  ============  ==========
Figure (routed, TT)         Release     RTL of 1.1,   With clock
                            1.0         1.0 rules     gates
==========================  ==========  ============  ==========
Workload power              93.20 mW      93.98 mW    86.49 mW
Sequential                  29.02 mW      29.21 mW    24.04 mW
Clock tree                  11.05 mW      11.07 mW    9.95 mW
Combinational               26.53 mW      27.09 mW    25.88 mW
Banks                       26.60 mW      26.61 mW    26.61 mW
Leakage                     1.08 mW       1.08 mW     1.08 mW
Placed standard cells       103,476       103,966     99,521
Cells of synthesis          90,247        90,438      86,819
Setup WNS, flow, func SS    n/a           +14.2 ps    +13.0 ps
==========================  ==========  ============  ==========

Clock gating pays 7.5 mW against the same RTL without it and 4,445 placed
cells, so it stays. Synthesis builds 404 gates for 4,414 register bits, 8
to 16 bits a gate, with none on the port registers and none behind the
RTL's own gates, and leaves 251 bits in sets under eight. The flow's clock
tree puts one BUFx12 behind each of them (404 buffers, 0.51 mW in sign-off's
power table) and no deeper tree. A try with trees on the clock ports and
behind the RTL's gates alone (``clock_tree_synthesis -clk_nets``), so that
each inferred gate drove its registers directly, left the tree unbalanced
at CTS: a skew of 345 ps, a mean clk arrival of 538 ps and setup at
-61 ps, so it was dropped.

Storing the complement did not pay in three tries. The variants were
judged at synthesis, since none removed inverters there, and the table
below lists them against 1.0's rules on the RTL of 1.1 (9,920 inverters on
register outputs).

==================================  ========  ==============  =========  ==========
Synthesis settings                  Cells     Registers       Inverters  On register
                                              complemented               outputs
==================================  ========  ==============  =========  ==========
1.0 rules (keep, same polarity)     90,438    0               17,092     9,920
Polarity free, keep policy          90,438    0               17,092     9,920
Free policy, registers kept         91,182    0               17,173     9,480
Free policy, flat netlist           90,494    0               16,232     8,630
Free policy, registers not kept     88,401    4,633           17,165     10,458
==================================  ========  ==============  =========  ==========

Only without ``set_keep_registers`` does synthesis store a complement, and
then it also merges 86 registers and removes 379 (91 under 1.0's rules),
the kind of change that the rtl check cannot follow from reset, while the
inverters on register outputs grow by 538. The polarity rule therefore
stays as in 1.0: the register record of 1.1 stores every register as 1.0
did (17,148 in the polarity of the RTL, none complemented).

3 Inverters that remain
=======================

The inverters driven by a register's QN output in the routed netlists are
listed below by the first reader they meet behind buffers
(``scripts/register_inverters.py``).

=======================  =============  =============
Reader                   Release 1.0    Release 1.1
=======================  =============  =============
Output port              68             66
Bank pin                 0              0
Register input           847            949
Clock gate enable        0              4
Other logic              8,275          6,743
All                      9,190          7,762
=======================  =============  =============

The kit's scan flop has only an inverted output. Inverters at ports stay
because each output comes straight from a register and must carry its
true value. None reads a bank pin, since the channel's gates before the
bank pins take the inversion. Those before a register input copy a value
from one register to the next; only a stored complement removes them, and
that did not pay (section 2). The rest feed logic whose mapping found no
cheaper form with the inverted input, such as a full adder with one
inverted input. There are 1,532 fewer of these than in 1.0, mostly with
the load multiplexers that the clock gates replaced: in synthesis, the
gates alone took the inverters on register outputs from 9,920 to 7,848.

4 The 1.1 block
===============

The judged block let the pin placer spread each group of pins over its
unit's region, and the regions follow the units' synthesized areas, so it
moved 195 of the 209 signal pins and gave a LEF unlike 1.0's. The
floorplan now takes 1.0's pin places from flow/pins.tcl, generated from
1.0's routed DEF by scripts/pin_file.py, and the 1.1 block was built again
from the floorplan on. Against the judged block this cost 755 placed cells
(371 more hold buffers, 167 more clock tree cells), 4 ps of setup and
0.53 mW. Its LEF equals 1.0's byte for byte.

``make signoff`` on a clean checkout of commit 83430da (``THREADS=8
SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``) rebuilt this block, with a DEF
byte-identical to the local build, and gave SIGNOFF PASS (28 checks,
recorded). Placed cells by class, from ``scripts/cell_classes.py`` on the
routed netlists, are listed below.

=====================  ===========  ===========
Class                  Release 1.0  Release 1.1
=====================  ===========  ===========
Registers              17,157       17,148
Clock gates            28           432
Logic gates            56,267       54,083
Inverters              15,756       13,554
Repair buffers         9,515        8,739
Hold buffers           3,409        4,308
Clock tree             920          1,537
Other                  424          475
All                    103,476      100,276
=====================  ===========  ===========

The sign-off figures of the routed block before the ECO are listed below
against those of 1.0 (the block of runs 05 and 06). Power is at TT on the
workload, mean arrivals are sign-off's at the registers in func, and the
clock gating checks are the setup and hold checks at the gates' enables.

==============================  ====================  ====================
Figure                          Release 1.0           Release 1.1
==============================  ====================  ====================
Workload power                  93.20 mW              87.02 mW
Sequential / clock tree         29.02 / 11.05 mW      24.05 / 10.39 mW
Combinational / banks           26.53 / 26.60 mW      25.96 / 26.62 mW
Leakage                         1.08 mW               1.08 mW
Setup, func SS                  +22.0 ps              +15.9 ps
Setup, func TT / FF             +188.4 / +254.4 ps    +250.7 / +309.2 ps
Hold, func SS / TT              +30.4 / +18.7 ps      +28.4 / +17.9 ps
Hold, FF (both modes)           +9.8 ps               +10.0 ps
Hold, shift SS                  +15.2 ps              +20.7 ps
Hold into the banks, FF         +15.4 ps              +15.8 ps
Gating check setup, SS          n/a                   +52.7 ps
Gating check hold, FF           n/a                   +71.2 ps
Clock skew (worst clock)        52.5 ps               51.0 ps
Port skew                       14.0 ps               14.7 ps
Mean arrival clk, SS            402.8 ps              376.3 ps
Mean arrival clk, TT / FF       298.6 / 239.3 ps      278.6 / 223.1 ps
Mean arrival pclk, SS           438.0 ps              404.0 ps
Mean arrival pclk, TT / FF      302.9 / 225.2 ps      280.0 / 208.5 ps
Cell area                       15,773 um2            15,477 um2
Static IR drop                  0.69%                 0.59%
Wire length                     919,155 um            886,101 um
==============================  ====================  ====================

The gating checks were read from sign-off's timing tables of the same
layout (``--only slack,clocks,electrical,corners,parasitics``), worst over
both modes; the shift mode gives the same hold figures. The thinnest hold
into the banks is wd_in[31] of bank 0. The mean arrivals moved by 26.5 ps
(clk) and 34.0 ps (pclk) at SS, and the port budgets count from them, so
doc/integration.rst gives the new figures of the views.

5 Vt-recovery ECO
=================

The ECO's setup margin was set again on the routed 1.1 block. ``make
slack-compare`` writes the flow's worst setup slack at all 35,141 endpoints
(flow/endpoint_slacks.tcl, register data, scan and enable pins, clock gate
enables, bank inputs and outputs) and holds it against sign-off's at the
same endpoints, worst over both modes and all three corners. On the judged
block it gave:

::

    endpoints    35141 matched of 35141 in sign-off, 35141 in the flow
    mean         flow minus sign-off -4.0 ps
    optimism     flow up to +25.1 ps above sign-off, at u_apb.req_addr[11]$_SDFFE_PP0P_/SI
    gates        432 clock gate enables, flow up to +19.2 ps above sign-off, at u_search.u_hold_gate.u_icg/ENA
    figure margin_ps 26

Under 100 ps of sign-off slack the flow read at most 9.1 ps above
sign-off. The margin covers every endpoint, since the ECO may take any of
them down to it: 30 ps, the 25.1 ps and room for the slews that the swaps
change, against 35 ps in 1.0. ``make signoff`` repeats the comparison on
the final block and fails when the margin no longer covers it, or on an
empty flow table. On the final block it read:

::

    mean         flow minus sign-off -3.8 ps
    optimism     flow up to +24.2 ps above sign-off, at u_apb_reset.stage2$_DFF_P_/SI
    gates        432 clock gate enables, flow up to +9.9 ps above sign-off, at u_hist.g_bank[6].u_gate.u_icg/ENA
    figure margin_ps 25
    slack_compare: PASS, the ECO's margin of 30 ps covers 25 ps

``make eco`` then swapped 16,828 LVT cells to their RVT twins in 27
batches. The results are listed below.

===================================  ==============  ==============
Figure (flow, before and after)      Before          After
===================================  ==============  ==============
RVT / LVT / SLVT cells               62,885 /        79,713 /
                                     37,391 / 0      20,563 / 0
RVT share                            62.7%           79.5%
TT leakage, standard cells           47.77 uW        33.60 uW
TT leakage, total                    1,078.97 uW     1,064.80 uW
Setup WNS func_ss (flow)             10.17 ps        10.33 ps
Hold WNS func_ff / shift_ss (flow)   8.44 / 2.38     8.44 / 2.38
===================================  ==============  ==============

The ECO'd block was then judged under its own configuration in the same
``make signoff`` run, with the block's routed DEF as the frozen start. The
frozen check found 0 changes of logic, placement, pins, pin order,
outline, clock tree, ports and the wires of M1 to M7:

::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       20 of 20 items passed, 559 s
    PASS  rtl          7 of 7 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 2010 s
    SIGNOFF PASS salema_pimc_vt: 30 passed; not applicable: antenna, levels, faults, record
    signoff: 27 passed, 0 failed

The whole ``make signoff`` took 108 minutes from a clean checkout of commit
83430da, passed all 27 of its steps and recorded both configurations in
runs/signoff.csv. The sign-off figures of the ECO'd block against release
1.0's (run 06) are listed below.

==============================  ====================  ====================
Figure                          Release 1.0           Release 1.1
==============================  ====================  ====================
Workload power, TT              92.83 mW              86.64 mW
Leakage (TT)                    1.065 mW              1.067 mW
Setup, func SS                  +21.1 ps              +16.0 ps
Hold, FF (both modes)           +9.8 ps               +10.0 ps
Clock skew, port skew           52.5 ps, 14.0 ps      51.0 ps, 14.7 ps
Static IR drop                  0.69% (4.8 mV)        0.59% (4.2 mV)
Placed standard cells           103,476               100,276
Cell area                       15,773 um2            15,477 um2
RVT / LVT / SLVT share          80.2 / 19.8 / 0%      79.5 / 20.5 / 0%
Router violations, DRC          0, 0                  0, 0
==============================  ====================  ====================

Workload power falls by 6.2 mW (6.7%) and placed cells by 3,200 (3.1%)
against release 1.0. Hand-off views, their check and the rebuilt check
passed, and the LEF equals 1.0's.


7 Release run
=============

Release 1.1 is commit 02ef3e1, which adds the sign-off record of this run
to 83430da with documents only. On the build of the clean checkout, updated
to 02ef3e1, ``signoff run signoff/salema_pimc_vt.toml --release -j 8``
(without ``--record``, which a release run refuses) gave:

::

    PASS  mutants      2 of 2 items passed, 2343 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS salema_pimc_vt: 31 passed; not applicable: antenna, levels, faults

Nothing was open, and the figures lay within the record's bounds. CI
(.ci/run) passed on a fresh clone of 02ef3e1 with an empty HOME in 17.4
minutes.

8 Not met and not checked
=========================

The aims of the job were at most 83.5 mW at TT on the workload and at most
91,000 placed cells. Neither is met. The best figures are 86.49 mW and
99,521 cells, on the judged block with clock gating; the released block,
with 1.0's pins, draws 87.02 mW and holds 100,276 cells. The banks draw 26.6 mW that no change of
the logic touches, and most registers load in every cycle (datapath
pipelines), so only 4,414 of 17,148 register bits have an enable to gate.
The inverters on register outputs, which the cell aim counted on, stay for
the reasons of section 3; the three tries of section 2 are the attempts
made at them.

The flow builds one buffer behind each inferred gate, as section 2 says.
The requirement of no tree behind a gate is met only in the sense that no
gate has more than that buffer.

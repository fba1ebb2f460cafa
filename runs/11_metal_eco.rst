=======================================================================
Run 11: the NLMS_SAT flag as a metal-only ECO, signed off (release 1.2)
=======================================================================

1 Run
=====

Run 10 left the metal-only patch missing timing where a spare flop
captures the clip of the coefficient sum. This run closes the base with
setup margin on the registers whose cones the patch taps, rewrites the
patch's match and its mapping onto the spares, proves every choice that the
match makes, and times the Vt ECO with the patch's loads on the tapped nets.
The flow changes are commits 274f78c to f06c0e8. ``make signoff`` on a
clean checkout of f06c0e8 then rebuilt the base, its Vt ECO and the
metal-only ECO; the base and the Vt ECO passed sign-off, and the patched
block failed three checks on the names of its renamed spare flops, which
commit 9fbec37 mends (sections 6 and 7).

2 The base with patch margin
============================

The coefficient registers of the three clusters, whose data cones end in
the sat18 select that the clip capture taps, and the two registers that the
patch changes (own_rdata, irq_status) get the clock's setup uncertainty and
patch_setup_margin more while setup is repaired at placement, after the
tree and at global route (flow settings, "Timing repair"). A pin's
uncertainty replaces its clock's in the timer, so the setting adds the
margin to the 25 ps of clk. Two variant layouts, both at four threads, were
judged with a trial patch each in the flow's timer on the routed database,
with the match and mapping of that moment (before the proofs of section 3):

=========  ===========  ==========  ============  ==========================
Margin     Setup, flow  Hold, flow  Placed cells  Trial: worst endpoint
=========  ===========  ==========  ============  ==========================
none       +7.4 ps      +9.3 ps     100,829       -89.2 ps, clip capture
                                                  (run 10)
100 ps     +11.2 ps     +2.6 ps     102,829       -12.6 ps (a clock gate's
                                                  enable), -8.0 ps at cluster
                                                  2's clip capture
140 ps     +2.5 ps      +8.3 ps     102,985       -9.8 ps on reset paths
                                                  loaded by the patch; +54.7
                                                  ps or more into every
                                                  patched register
=========  ===========  ==========  ============  ==========================

The 140 ps base was kept (commit 274f78c); the loaded reset paths are the
subject of section 4. Against the spare base of run 10 it holds 2,156 more
placed cells and 3,009 more LVT cells before the Vt ECO.

3 The match and the mapping
===========================

scripts/eco_match.py compares the base and the patched netlist on shared
random register states and writes each new or changed register as a few
base nets combined by AND and OR (a form), else as the patched cone cut
where a base net has the same function. Four changes came in this run:

- Forms are sought first among the nets of the register's own unit (the
  middle 90% of the unit's cells in x and y, and 10 um), then over the
  block.
- Every form, every cut point and every equal net that the mapping may
  take for a tap is proved, not only simulated. scripts/eco_prove.py
  writes each claim as a miter of the base's and the resynthesis's cones,
  cut at register outputs and ports with scan_en at 0, and Yosys's SAT
  solver proves it. The first patched block of this run, whose forms had
  held on four sets of random states, failed sign-off's equiv at 8 of the
  18 registers: one form missed the phase that exempts a late discard, and
  NLMS_SAT's form had lost its write-one-to-clear, whose address decode
  random states never hit.
- Where no form is proved, the counterexamples of the failed proofs join
  the states and the form is sought again, for up to 16 rounds; from the
  third, nets of the resynthesis at most 9 gates deep may stand in a form,
  built from the resynthesis (cluster 0's clip capture took one of these).
  A cut point that fails its proof is built from the resynthesis instead.
- ``make eco-faults`` adds a true and a false claim (NLMS_SAT's data pin
  against itself and against irq_status's), which hold and fail with a
  counterexample as they must.

On the base, 16 of the 18 registers took proved forms and two were cut
(cluster 2's clip capture and NLMS_SAT), with 12 gates of the resynthesis;
448 proofs ran in the patch's match. scripts/eco_spares.py builds each form
itself for the least arrival at its flop (NAND2, NOR2, AOI21, OAI21 and
INV; ABC's mapper here had ignored the taps' arrival times), joins a tap
wherever its net comes nearest, gives each target a tap of its own of a
shared signal, and of equal nets avoids one whose slack under the patch's
load, by its driver's strength, would fall below 80 ps. The cut logic is
mapped by ABC as before.

4 Trial, Vt ECO and the patch
=============================

The trial patch on the routed base (make eco-trial) left the block's setup
at +2.47 ps and hold at +8.31 ps in the flow's timer, as before the patch,
with +63 ps or more into every patched register.

A first Vt ECO kept the cells behind the trial's taps as in run 10, and the
patch on its result then read -11.4 ps: a reset branch behind an INVx1,
with 70 ps left by the swaps, lost 81 ps to the patch's load. eco_spares.py
now writes the load that the patch adds to each tapped net (the spare pins
it joins and a wire half as long again as the nearest join), and the Vt ECO
times the block with those loads on while it swaps and without them for its
results. A second attempt, which chose spares again on the swapped block,
had put cluster 2's event 280 um from NLMS_SAT through other spares (-42.9
ps); the patch proper now takes the trial's spares and wires as they are,
once its logic is seen to equal the trial's, since the Vt ECO changes no
name, place or connection.

The Vt ECO kept 1,319 clock cells and the 1,696 cells behind the patch's
taps, and swapped 16,454 LVT cells to RVT; RVT is 78.1% of the standard
cells and TT leakage 1.067 mW. ``make meco`` then patched its database:

- 183 nets touched, 16 spare flops renamed to the new registers, no cell
  added, removed, moved or resized (the stage fails otherwise).
- Spares used: 16 flops, 36 INV, 23 NAND2, 13 NOR2, 8 AOI21, 1 OAI21 and
  6 BUF, 103 of the 1,012; 12 of them more than 25 um from the point the
  placement sought.
- The router changed the wiring of 205 nets (scripts/def_wire_diff.py,
  against the Vt ECO's DEF), on every metal and via layer from M1 to M7:
  M1 185, M2 191, M3 177, M4 134, M5 109, M6 83, M7 37 nets. No clock net
  was among them.
- In the flow's timer: setup +2.38 ps, hold +8.32 ps at FF and +5.05 ps in
  shift at SS; +76 ps or more into every patched register.
- The patched database's netlist against the patched RTL's synthesis on
  random states: nothing left to add or change.

Sign-off's frozen and equiv checks on this block of the working build,
run alone first (--only frozen,equiv), passed: base_layers, pins, pin_order, outline, ports and
clock_tree unchanged but for the 32 name changes of the 16 renamed spare
flops that frozen.except allows (DR-22), and every register of the final
netlist equal to the patched synthesis.

5 Netlist difference
====================

The patched synthesis adds 16 registers and changes the next state of two
(u_regs.irq_status, u_regs.own_rdata[3]); none is renamed or removed. It
has 87,008 cells against the base's 86,819, as in run 10. The patch taps
42 base nets.

6 Sign-off
==========

``make signoff`` on a clean checkout of commit 13cdfc4 (section 7) gave
SIGNOFF PASS with ``--record`` for all three configurations: salema_pimc
(28 checks; frozen, antenna, rebuilt, levels, faults and record not
applicable), salema_pimc_vt (29 checks; antenna, rebuilt, levels, faults
and record not applicable) and salema_pimc_meco (30 checks; antenna,
levels, faults and record not applicable; frozen, equiv, rtl, the rebuilt
views and the bench of the patched copy among those passed). The figures
of the three blocks against release 1.1:

==============================  ============  ============  ============  ============
Figure (sign-off)               Release 1.1   Base          After Vt ECO  After the
                                (run 08)                                  patch
==============================  ============  ============  ============  ============
Workload power, TT              86.64 mW      87.10 mW      86.78 mW      86.79 mW
Leakage, TT                     1.065 mW      1.086 mW      1.069 mW      1.069 mW
Placed cells                    100,276       102,985       102,985       102,985
Standard-cell area              15,477 um2    15,755 um2    15,755 um2    15,755 um2
Setup WNS, func SS              +16.0 ps      +9.5 ps       +9.4 ps       +9.4 ps
Hold WNS, FF (both modes)       +10.0 ps      +8.2 ps       +8.2 ps       +8.2 ps
Clock skew                      51.0 ps       44.6 ps       44.6 ps       44.6 ps
Port skew                       14.7 ps       13.6 ps       13.6 ps       13.5 ps
IR drop                         0.59%         0.54%         0.54%         0.54%
Router violations, DRC          0, 0          0, 0          0, 0          0, 0
==============================  ============  ============  ============  ============

The worst setup and hold path of each scene from sign-off's timing reports
(slack in ns). The base::

    func SS setup  0.0095  u_search.error_q_first[12] -> u_search.sum_part_i[23]
    func SS hold   0.0239  u_nlms.e_imag[12] -> u_cancel.err_q[5]
    func FF setup  0.2779  tx_i[8] -> u_basis.tx_i_q[8]
    func FF hold   0.0082  u_loop.sum_c_real[11] -> u_loop.u_dy_shared.sum[21]
    func TT setup  0.2236  tx_i[8] -> u_basis.tx_i_q[8]
    func TT hold   0.0155  u_nlms.served_cluster[2] -> u_nlms.in_c_imag[2]
    shift SS setup  4.2947  psel -> u_apb.req_addr[7]
    shift SS hold   0.0233  u_regs.ack_rdata[17] -> u_apb.prdata[17]
    shift FF setup  4.5534  psel -> u_apb.req_addr[7]
    shift FF hold   0.0082  u_loop.sum_c_real[11] -> u_loop.u_dy_shared.sum[21]
    shift TT setup  4.4604  psel -> u_apb.req_addr[7]
    shift TT hold   0.0155  u_nlms.served_cluster[2] -> u_nlms.in_c_imag[2]

After the Vt ECO::

    func SS setup  0.0094  u_search.error_q_first[12] -> u_search.sum_part_i[23]
    func SS hold   0.0239  u_nlms.e_imag[12] -> u_cancel.err_q[5]
    func FF setup  0.2781  tx_i[8] -> u_basis.tx_i_q[8]
    func FF hold   0.0082  u_loop.sum_c_real[11] -> u_loop.u_dy_shared.sum[21]
    func TT setup  0.2234  tx_i[8] -> u_basis.tx_i_q[8]
    func TT hold   0.0167  u_loop.sum_c_real[11] -> u_loop.u_dy_shared.sum[21]
    shift SS setup  4.2948  psel -> u_apb.req_addr[7]
    shift SS hold   0.0233  u_regs.ack_rdata[17] -> u_apb.prdata[17]
    shift FF setup  4.5535  psel -> u_apb.req_addr[7]
    shift FF hold   0.0082  u_loop.sum_c_real[11] -> u_loop.u_dy_shared.sum[21]
    shift TT setup  4.4605  psel -> u_apb.req_addr[7]
    shift TT hold   0.0167  u_loop.sum_c_real[11] -> u_loop.u_dy_shared.sum[21]

After the patch::

    func SS setup  0.0094  u_search.error_q_first[12] -> u_search.sum_part_i[23]
    func SS hold   0.0239  u_nlms.e_imag[12] -> u_cancel.err_q[5]
    func FF setup  0.2780  tx_i[8] -> u_basis.tx_i_q[8]
    func FF hold   0.0082  u_loop.sum_c_real[11] -> u_loop.u_dy_shared.sum[21]
    func TT setup  0.2229  tx_i[8] -> u_basis.tx_i_q[8]
    func TT hold   0.0167  u_loop.sum_c_real[11] -> u_loop.u_dy_shared.sum[21]
    shift SS setup  4.2947  psel -> u_apb.req_addr[7]
    shift SS hold   0.0234  u_regs.ack_rdata[17] -> u_apb.prdata[17]
    shift FF setup  4.5535  psel -> u_apb.req_addr[7]
    shift FF hold   0.0082  u_loop.sum_c_real[11] -> u_loop.u_dy_shared.sum[21]
    shift TT setup  4.4605  psel -> u_apb.req_addr[7]
    shift TT hold   0.0167  u_loop.sum_c_real[11] -> u_loop.u_dy_shared.sum[21]

7 make signoff on a clean checkout
==================================

A first clean checkout, of commit f06c0e8, ran ``make signoff`` with four
layout threads and sign-off at eight cores, its layout stages having run
there from commit 48cc3a2 with the same flow, settings, constraints and
RTL. 35 of its 37 steps passed, and salema_pimc and salema_pimc_vt gave
SIGNOFF PASS. Two steps failed:

- eco-faults failed on one of its cases: the patch that also moves a spare
  cell left two router violations, and extraction stopped (RCX-0577)
  before the stage wrote its report, so the case failed without the
  message it is checked for. Commit 5a51d3f makes the stage stop on a
  changed cell before it writes or times anything.
- signoff-meco failed its parasitics, power and IR checks: the 16 renamed
  spare flops stood in the DEF with bare brackets, which DEF and SPEF read
  as bus bits, so the extracted parasitics named nets that the netlist
  lacks. Its other 27 checks passed, frozen, equiv and rtl among them.
  Commit 9fbec37 renames them with escaped brackets.

A second clean checkout, of commit 13cdfc4 (with both fixes), into an
empty build folder, ran ``env THREADS=4 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--record make signoff`` from synthesis to the third sign-off
in 227 minutes (layout to GDS and the base's own checks in about 30 of
them, each sign-off 40 to 48). All 37 of its steps passed: the layout, the
floorplan, spare-reach, target, scan, reset, freeze and mutant checks with
their fault cases, sign-off of salema_pimc, slack-compare with its fault
case, the trial patch, eco-faults (all four cases), the Vt ECO with its
floorplan, target and scan checks, sign-off of salema_pimc_vt, the
metal-only ECO with its floorplan, target, scan and reset checks, the
views with their check and its fault cases, and sign-off of
salema_pimc_meco. All three gave SIGNOFF PASS with ``--record``; the
figures that they wrote to runs/signoff.csv equal the committed ones, so
the file did not change. The layout came out as on the working build:
the same sign-off figures and worst paths for the base and the Vt ECO as
section 6 lists, the patch's report the same (183 nets touched, setup
+2.38 ps and hold +5.05 ps in the flow's timer), and views equal to the
committed ones. salema_pimc_meco's figures: setup +9.37 ps, hold +8.20
ps, 86.79 mW, IR 0.54%, skew 44.6 ps, port skew 13.5 ps, coverage 99.7%
lines and 98.1% branches.

8 Release run
=============

The release run, ``signoff run signoff/salema_pimc_meco.toml --release -j
8``, ran on commit c379dfa in the clean checkout of section 7, after its
``make signoff``; c379dfa adds to 13cdfc4 only a probe beside the flow in
tools/, which no build step runs. It ended in 59 minutes::

    PASS  frozen       7 of 7 items passed, 1104 s
    PASS  equiv        6 of 6 items passed, 1280 s
    PASS  rtl          7 of 7 items passed, 2267 s
    PASS  drc          3 of 3 items passed, 3368 s
    PASS  mutants      2 of 2 items passed, 3521 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS salema_pimc_meco: 31 passed; not applicable: antenna, levels, faults

Nothing was open, and the record check found its figures within 2% of
runs/signoff.csv. Its worst setup and hold paths are those of section 6,
after the patch. Release 1.2 is commit c379dfa, tagged release-1.2.

9 Open
======

- The patch changes the wiring of 205 nets on every layer from M1 to M7.
- The match's cone proofs run in Yosys's SAT solver. The equivalence tool, run beside
  the flow on the 317 miters that the trial's match of section 7's clean
  build left, gave the same verdict on each (tools/README.rst), so it
  serves there. Taken as the match's prover, it led the match to a larger
  patch (22 gates of the resynthesis at 34 cut points, against 12 at 20),
  so the flow keeps Yosys's solver (tools/README.rst).
- 12 of the 103 spares that the patch used stand more than 25 um from the
  point that the placement sought.

=========================================================
Run 10: spare cells, the NLMS_SAT patch and its trials
=========================================================

1 Run
=====

Release 1.1 has no spare cells, so a functional change after its base
layers are fixed would need every mask again. This run adds spare cells to
the 1.1 RTL's layout, writes the NLMS_SAT flag (specification, section 7.2)
as a patch of RTL, model and bench in eco/, and tries the patch as a
metal-only ECO on the spare base before its Vt-recovery ECO (make
eco-trial), as the trial of finding DR-20. The base ran on commit 3fd6da8,
the patch and the flow on commit 1f6b8f1 and later.

2 Spare cells
=============

flow/spares.tcl runs after global placement and before the scan stitch. It
finds the core, the bank boxes and the channels between banks in the
database and puts one module at the centre of each cell of a 30 um grid,
13 by 4, 46 modules in all, with a module in any channel that has none (the
grid already put two in every channel). A pitch of 35 um left the north-west
corner of the bank row 33.5 um from a module, so 30 um was taken. The
modules are placed legally and locked, since the incremental placement
moved free modules by up to 28 um. Each holds the mix below, in RVT.

======  =====================  ========  ===========
Type    Cell                   A module  All modules
======  =====================  ========  ===========
inv     INVx2_ASAP7_75t_R      2         92
buf     BUFx2_ASAP7_75t_R      2         92
nand    NAND2x1_ASAP7_75t_R    3         138
nor     NOR2x1_ASAP7_75t_R     3         138
aoi     AOI21x1_ASAP7_75t_R    2         92
oai     OAI21x1_ASAP7_75t_R    2         92
xor     XOR2x1_ASAP7_75t_R     1         46
xnor    XNOR2x1_ASAP7_75t_R    1         46
mux     AO22x1_ASAP7_75t_R     2         92
flop    SDFHx1_ASAP7_75t_R     2         92
tielo   TIELOx1_ASAP7_75t_R    1         46
tiehi   TIEHIx1_ASAP7_75t_R    1         46
======  =====================  ========  ===========

The kit's 7.5-track library has no two-input multiplexer, so AO22 stands in
for one, with an inverter of the module on its select. Each input is on the
module's tie net, combinational spares, ties and tie nets are dont_touch,
and the spare flops are clocked from clk, take scan_en on SE and are
stitched into the chains with D on the tie-low. The 1,012 spare cells are
1.0% of the placed cells. make spare-reach reads the DEF and gives the
largest distance from a standard cell to its nearest module::

    reach     19.29 um from rebuffer15937 at (240.38, 51.70) to module 8_1 (limit 25.0 um)
    PASS

It failed, as it must, on five damaged copies of the DEF (a corner module
removed, 30.35 um; a module without flops; an LVT spare; renamed spares;
a cut DEF).

The spare base against release 1.1 is listed below, from the flow's
reports of the routed block.

==============================  ============  ============
Figure                          Release 1.1   Spare base
==============================  ============  ============
Placed standard cells           100,276       100,829
Standard-cell area              15,477.2 um2  15,524.9 um2
Utilization at placement        56.9%         57.2%
Setup WNS, flow, func SS        +10.2 ps      +7.4 ps
Hold WNS, flow, func FF         +8.4 ps       +9.3 ps
Hold WNS, flow, shift SS        +2.4 ps       +10.6 ps
Clock tree cells                1,524         1,310
Mean clk arrival, SS            361.5 ps      361.5 ps
Scan chains                     2,143-2,144   8 x 2,155
Router DRC, antenna             0, 0          0, 0
==============================  ============  ============

3 The patch and its trials
==========================

eco/rtl.patch adds, in each cluster, registers for the clip of a taken step
(nlms_clip_seen), the end of the update (nlms_update_end) and a taken commit
(nlms_update_taken), the pending bit and the event, and NLMS_SAT in the
register file: 16 registers of their own names, all on the ungated clk.
Against the base netlist, the patched netlist adds those 16 registers and
changes the next state of two (irq_status, own_rdata[3]); no register is
renamed or removed. Its synthesis has 87,008 cells against 86,819 and
17,164 registers against 17,148. Most of the cell difference is synthesis
optimizing the whole netlist again, since the base's RTL synthesized alone
gives 86,819 again.

scripts/eco_match.py simulates the base and the patched netlist on the same
8,192 random register states, in segments biased from mostly zeros to
mostly ones, and writes each new or changed register as a few base nets
combined by AND and OR where that agrees on a second set of states, else as
the patched cone cut where a base net has the same function.
scripts/eco_spares.py maps that logic onto the spare types with ABC, output
by output, takes for each tap the equivalent net that reaches the unit
first, places gates and flops where they connect, picks the nearest free
spares and lays buffer chains on wires over 45 um. flow/eco_metal.tcl
reconnects the spares, renames the flops, reroutes the touched nets and
fails if a cell changed, moved or appeared. The patched database's netlist
is then compared with the patched RTL's synthesis on random states, and
trial 2's left nothing to add or change: its 16 renamed spare flops have
the next states of the patched registers, and irq_status and own_rdata[3]
theirs. This is a simulation, not a proof; sign-off's equiv has not run on
a patched block.

Three trials on the routed spare base before its Vt ECO are listed below. Each patched the block without a cell added, moved or resized, and
routed without a DRC marker or antenna violation. The slack is the flow's
setup slack at func SS into the new registers.

=====  =================================  ========  ===================================
Trial  Patch                              Worst     Where
=====  =================================  ========  ===================================
1      The flag as first written, single  -58.4 ps  g_cluster[2] nlms_clip_pending,
       cycle, 7 registers                           from the clip of the sum
2      Clip, end and commit registered    -102.3    nlms_clip_seen of clusters 0, 1, 2
       first, 16 registers                ps        (-35.7, -102.3, -26.2 ps); all
                                                    other endpoints +49.9 ps or more
3      As 2, on a base whose spare flops  -59.5 ps  nlms_clip_seen (-50.2, -59.5,
       are delayed to the arrival of the            -26.1 ps), own_rdata[3] -4.4 ps
       registers around them
=====  =================================  ========  ===================================

Trial 3 again with the later quarter of the registers around each spare
flop as its target (38 delay cells) gave -23.6, -58.9 and -15.0 ps at the
three nlms_clip_seen. A fourth try rebuilt the base with 70 ps of extra setup uncertainty on the
coefficient registers in every setup repair, and the spare flops delayed to
the later quarter of the registers around them (55 delay cells). The base
closed at +12.4 ps. Its trial gave -56.2 ps at cluster 0's nlms_clip_seen
and +38.5 ps at cluster 2's, but ten of the patched registers had no timed
path in the trial's report, since the flops behind the added clock cells
were not clocked in that session. A fifth try rebuilt the
base with 100 ps of extra setup uncertainty on the coefficient registers
alone, and no clock change. The base closed at +11.6 ps and the trial gave
-63.4, -10.7 and +41.4 ps at the three nlms_clip_seen, with every endpoint
timed. The clip taps now arrive early enough; cluster 0's miss runs
through a tap of the discard logic at 914 ps that the mapping put four
spare stages from the flop, since ABC's mapper here does not take the
taps' arrival times. scripts/eco_spares.py now writes each AND and OR of a
patch by joining its two earliest taps first, so that the latest tap meets
the last gate. On the fifth try's base that left -8.0 ps at cluster 1's
nlms_clip_seen (whose logic is a cut of the resynthesis, not such an
expression) and -1.2 ps at own_rdata[3], with cluster 0's at +86 ps; on
the spare base itself the three captures read -89.2, -45.3 and -31.8 ps.
A match that chose taps on two sets of states at once and confirmed them
on a third wrote clusters 1 and 2's clip as taps (+35.1 and +13.0 ps on
that base) but left cluster 0's to a cut (-240.0 ps), so it was not kept.
Neither base change is in the flow.

The cause is the same in each. The clip is the select of the sat18
multiplexer, at the end of the cluster's coefficient update, which is the
block's critical path: the tapped nets settle 660 to 690 ps after the clock
edge (about 1,050 to 1,090 ps of arrival), with the block's own slack of a
few ps at the coefficient registers behind them. A spare flop on the
ungated clk is clocked 40 to 60 ps before those registers, which sit behind
clock gates, and one spare gate and its wire take 40 to 60 ps. The path from
u_regs.apply_at_start to a cluster, which made trial 1's pending bit late
through the end of the update, passes with 100 ps or more once registered
(trial 2). Trial 3 delayed nine spare flops' clocks after the tree (the
mean of the registers within reach), with no gain where it mattered.

The patch routes on every metal and via layer from M1 to M7. Trial 2
touched 184 nets, among them the tie nets that lost pins, and the router
changed the wiring of 207 (scripts/def_wire_diff.py), so 23 neighbours
moved; no clock net changed there, though an earlier trial moved one. Routing the patch on M2 to M4
alone (set_routing_layers) made global routing reroute 110,000 nets and
ended with 17,731 extraction faults, so that was dropped.

4 Sign-off of the spare base
============================

``signoff run signoff/salema_pimc.toml -j 8`` on the spare base (layout of
commit 3fd6da8) gave SIGNOFF PASS with 29 checks; frozen, antenna, rebuilt,
levels and faults were not applicable. Its figures against release 1.1's
block before the Vt ECO (run 08) are listed below.

==============================  ============  ============
Figure (sign-off)               1.1 block     Spare base
==============================  ============  ============
Workload power, TT              87.02 mW      86.41 mW
Leakage, TT                     1.08 mW       1.08 mW
Placed cells                    100,276       100,829
Setup WNS, func SS              +15.9 ps      +14.9 ps
Hold WNS, FF (both modes)       +10.0 ps      +9.4 ps
Clock skew                      51.0 ps       44.0 ps
Port skew                       14.7 ps       13.6 ps
IR drop                         n/a           0.55%
==============================  ============  ============

The spares add 553 placed cells (1,012 spares, and 459 fewer tree and
repair cells) and no power that the workload shows: the tree's cells and
its power moved by more than the spares draw. The worst setup and hold path
of each scene from sign-off's timing reports (slack in ns)::

    func SS setup  0.0149  u_loop.u_dy_shared.sum[18] -> u_loop.acc_imag[35]
    func SS hold   0.0248  u_loop.pending_cluster[0] -> g_cluster[2].u_cluster.cfg_rdata[20]
    func FF setup  0.2915  tx_q[2] -> u_basis.tx_q_q[2]
    func FF hold   0.0094  u_loop.pending_cluster[0] -> g_cluster[2].u_cluster.cfg_rdata[20]
    func TT setup  0.2435  g_cluster[1].u_cluster.issue_index[1]
                           -> g_cluster[1].u_cluster.u_farrow_real.c2_0[19]
    func TT hold   0.0162  u_loop.pending_cluster[0] -> g_cluster[2].u_cluster.cfg_rdata[20]
    shift SS setup 4.2949  psel -> u_apb.req_addr[7]
    shift SS hold  0.0248  u_loop.pending_cluster[0] -> g_cluster[2].u_cluster.cfg_rdata[20]
    shift FF setup 4.5542  psel -> u_apb.req_addr[7]
    shift FF hold  0.0094  u_loop.pending_cluster[0] -> g_cluster[2].u_cluster.cfg_rdata[20]
    shift TT setup 4.4615  psel -> u_apb.req_addr[7]
    shift TT hold  0.0162  u_loop.pending_cluster[0] -> g_cluster[2].u_cluster.cfg_rdata[20]

5 Vt-recovery ECO of the spare base
===================================

``make slack-compare`` on the spare base against its sign-off timing gave a
flow at most 21.7 ps above sign-off over all 35,233 endpoints (21.1 ps at
the clock gate enables), so the ECO's margin of 30 ps stays. ``make eco``
then kept the 1,028 cells behind the taps of trial 2 as they were, with the
clock cells, and swapped 14,454 LVT cells to their RVT twins::

    LVT cells                             36020
      clock cells, kept                    1310
      behind the patch's taps, kept        1028
      candidates                          33682
        swapped to RVT                    14454
        undone twice, kept                15576
        under the margin, kept             3652

Setup at func SS went from +7.42 to +7.83 ps and hold at FF from +9.25 to
+10.12 ps in the flow's timer; RVT is 78.6% of the standard cells (79.5% in
release 1.1) and TT leakage 1.065 mW. ``make views check-views
check-views-fault`` passed on the result, and its LEF equals release 1.1's.

``signoff run signoff/salema_pimc_vt.toml -j 8`` on the result gave SIGNOFF
PASS with 31 checks (frozen against the spare base, rebuilt views and the
record among them; antenna, levels and faults not applicable). Its figures
against release 1.1's ECO'd block (run 08) are listed below.

==============================  ============  ============
Figure (sign-off)               Release 1.1   Spare base,
                                              after Vt ECO
==============================  ============  ============
Workload power, TT              86.64 mW      86.09 mW
Leakage, TT                     1.065 mW      1.068 mW
Placed cells                    100,276       100,829
Setup WNS, func SS              +16.0 ps      +10.8 ps
Hold WNS, FF (both modes)       +10.0 ps      +10.1 ps
Clock skew                      51.0 ps       44.0 ps
Port skew                       14.7 ps       13.5 ps
IR drop                         0.59%         0.55%
==============================  ============  ============

The worst setup and hold path of each scene (slack in ns)::

    func SS setup  0.0108  u_regs.cfg_wdata[15] -> g_cluster[2].u_cluster.coef_live[9][15]
    func SS hold   0.0288  u_basis.gain_a[11] -> u_basis.gain_a[14]
    func FF setup  0.2919  tx_q[2] -> u_basis.tx_q_q[2]
    func FF hold   0.0101  u_search.g_delay[0].shadow[6] -> u_search.g_delay[2].live[8]
    func TT setup  0.2437  g_cluster[1].u_cluster.issue_index[1]
                           -> g_cluster[1].u_cluster.u_farrow_real.c2_0[19]
    func TT hold   0.0177  psel -> u_apb.orphan
    shift SS setup 4.2950  psel -> u_apb.req_addr[7]
    shift SS hold  0.0288  u_basis.gain_a[11] -> u_basis.gain_a[14]
    shift FF setup 4.5542  psel -> u_apb.req_addr[7]
    shift FF hold  0.0101  u_search.g_delay[0].shadow[6] -> u_search.g_delay[2].live[8]
    shift TT setup 4.4615  psel -> u_apb.req_addr[7]
    shift TT hold  0.0177  psel -> u_apb.orphan

Against release 1.1 the spares cost 553 placed cells and 5.2 ps of setup
at func SS, and the workload power is 0.55 mW lower, within the spread of
the clock tree's rebuild.

6 Open
======

The metal-only patch misses timing on the clip capture, so the patched
block has not been signed off and release 1.2 is not made. The fifth try
points to a metal-only way on: setup margin on the coefficient registers
in the base's repair, with the mapping that puts the latest taps at the
last gate, came within 8 ps; the clip of cluster 1 still needs a
decomposition into taps in place of a cut. Failing that, the plan's fallback is the capture of the
clip by added cells, with no cell moved, and the miss recorded here. The spare base's own sign-off
(salema_pimc) is in section 4, its Vt ECO and sign-off as salema_pimc_vt
in section 5. Not run:
salema_pimc_meco sign-off, views of a patched database, and the frozen
check of the patch. make eco-faults shows the patch's own checks
failing on a patched netlist that lost a base register and on a patch that
moves a spare cell.

===================================================================
Run 12: NLMS_SAT of a cut-down step, metal-only tries and a new run
===================================================================

1 Defect
========

Release 1.2's NLMS_SAT missed one kind of clip. The engine narrows each
step to 19 bits, and the cluster judged the clip on the live coefficient
plus the narrowed step. From a part at -2^17, a step of 2^18 or more
arrives as 2^18 - 1, the sum 2^17 - 1 fits 18 bits, and the committed
clip was not flagged. A step raised to -2^18 leaves every sum below -2^17,
so only the cut-down step hides a clip. In the case that showed it (cluster
0 alone, transmit (64, 0), DELTA = 65535, m = 4, COEF[0][0].I = -2^17, one
receive sample of (12000, 0)), the step was 388,096 and COEF[0][0].I read
131,071 after the commit, but STATUS read 0x00010002 where 0x0001000A was
due.

2 Mend
======

The clamp patches (eco/clamp) apply to the NLMS_SAT copy. The engine
registers, beside each delta, an active-low mark for each part that the
narrowing cut down (upd_capped_n). Each cluster registers the OR of the two
marks with the delta, counts it for a taken step in nlms_capped_seen, and
ORs that into the pending clip beside the clip of the sum. The model judges
the clip on c + rnd(p, R) itself, and every coefficient result stays as it
was.

The bench run nlms_clamp commits updates from -2^17 in either part with a
step of 388,096, the mirror from 2^17 - 1, and the same update discarded by
an apply at T + 3, T + 6 and T + 7. On the RTL before the mend it failed
with::

    STATUS.NLMS_SAT is 0 after the update of c_0.I from -131072 committed, expected 1 (STATUS 00010002)
    irq is 0 after the update of c_0.I from -131072 committed, expected 1

and the same two for c_0.Q, while every coefficient read passed. With the
mend it passes, as do nlms_flag, the divergence runs at the eight seeds of
sign-off and the other runs of the bench. The bench allows twelve runs, so
nlms_clamp takes the place of the divergence run at seed 34, which moved to
the extra runs.

3 Metal-only tries
==================

The block was laid out, so the patches were first built from the spare
cells of the NLMS_SAT block (make clamp-metal). Three tries, each with its
own RTL form of the mark, missed.

===  ==========================================  ===================================  ================================
Try  Form of the mark                            Patch                                Result
===  ==========================================  ===================================  ================================
1    One bit, the clamp acted on either part;    match on the synthesized netlists    not built: no form of a few
     ORed into the clip of the sum               only                                 nets; 122 gates of the
                                                                                      rounding and compare at 139 cut
                                                                                      points
2    One bit a part, cut down only; ORed into    42 gates and 5 flops of the spares   setup -882.7 ps; the verify
     the clip of the sum (nlms_clip_seen)                                             failed
3    As 2, active low; counted apart in          48 spares, 99 nets touched, 116      verify passed; setup -68.9 ps
     nlms_capped_seen and ORed into the          nets rewired
     pending clip
===  ==========================================  ===================================  ================================

Try 2 had two faults. Its new nets took the names of the NLMS_SAT patch's
nets (eco_buffer_0 and those behind nlms_clip_seen), which the patch
script then joined to them, so the verify found the patched database unlike
the patched RTL and reset paths crossed the block (-882.7 ps at
u_regs.own_rdata[3]). eco_spares.py now gives the nets of each patch a
prefix of its own and refuses a name that the database holds, and a spare
that an earlier patch used is no longer free (make clamp-metal-faults
applies the NLMS_SAT patch twice, which must stop on its first net). The
mark also added a gate at the end of the clip's late path (-117.2 ps at
cluster 1's nlms_clip_seen), which try 3 avoids by counting it apart.

The miss that all three share is at the engine. The mark of the imaginary
part is one net of the block, but that of the real part is x & ~y of two
nets that settle at the end of the engine's critical path, 1,048 and
1,054 ps into the cycle at SS with 7.0 and 24.1 ps of slack (flow/
eco_slacks.tcl on the NLMS_SAT block). Any patch needs an inverter and a
gate behind them, and its tap loads x::

    Endpoint                                 Slack before   Slack, try 3
    u_nlms.upd_capped_n[1]/D (new)           n/a            -68.9 ps
    u_nlms.upd_delta[28]/D                   +7.0 ps        -5.6 ps

No cell may be resized or swapped in a metal-only patch, so after these
three tries the change went into a new run of the layout.

4 New run
=========

The new run lays out the clamp copy, which holds the NLMS_SAT and the
clamp patches, with the block's scripts, settings, floorplan and pins
(make run-gds), and then its Vt ECO (make run-eco). The figures of the
first layout, in the flow's timer unless marked:

==============================  =============  ===========================
Figure                          Release 1.2    New run
                                base
==============================  =============  ===========================
Synthesis cells (registers)     86,819         86,357 (17,172)
                                (17,148)
Placed cells                    102,985        102,634
Standard-cell area              15,755 um2     15,740 um2
Setup WNS at SS, routed         +2.5 ps        -12.0 ps (TNS -23.9 ps);
                                               sign-off -3.6 ps at 1 of
                                               35,197 endpoints
Hold WNS at FF, routed          +8.3 ps        +5.2 ps; sign-off +6.7 ps
Spare cells                     1,012          1,012, none used
==============================  =============  ===========================

The endpoint that sign-off failed, u_loop.operand_slope_real[13], lies in
the loop engine, away from the patched logic; the layout came out slightly
otherwise around it. The routed block therefore stands in signoff/pending
for its slack, and the Vt ECO repairs it first. Where the block misses
setup by more than eco_repair_margin (5 ps in the flow's timer, since the
failing endpoint read 8 ps worse there than at sign-off), RVT cells on the
missing paths go to their LVT twins, with hold guarded, before the
recovery starts. 67 cells went to LVT and left +4.3 ps. The recovery then
swapped 16,133 LVT cells to RVT, for RVT 80.2% and TT leakage from
1.079 to 1.064 mW (standard cells 48.2 to 33.1 uW).

5 Sign-off
==========

A clean checkout of commit 928474e, into an empty build folder, ran
``env THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record make signoff``. The
layout, every own check with its fault cases (floorplan, spare reach,
targets, scan shift, the reset run of the clamp copy, the freeze and mutant
proofs), slack-compare, the Vt ECO with its checks and the views with
their check and fault cases passed, and they came out as on the working
build. The layout took 12 minutes, and the whole run 94.

Sign-off of the routed block, salema_pimc_clamp, ended in SIGNOFF OPEN:
27 checks passed and slack stands open on the pending row, as the probe
had shown::

    fail setup/func/SS: -0.003592 ns (at least 0), u_loop.early_cluster[3][1]$_DFF_P_/QN
      to u_loop.operand_slope_real[13]$_DFF_P_/D; 1 of 35197 endpoints miss
    SIGNOFF OPEN salema_pimc_clamp (not signed off): 27 passed; open: slack;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

slack-compare found the flow's timer up to 22 ps above sign-off's at an
endpoint of this block, which the Vt ECO's margin of 30 ps covers.

Sign-off of the Vt ECO's block, salema_pimc_clamp_vt, the one handed off,
passed 29 checks and failed one: the views committed at 928474e were
release 1.2's, and the rebuilt check found the views of the new run unlike
them. Commit e690206 commits the new views, which make views had built the
same on the working build. The summary line of make signoff::

    signoff: 28 passed, 1 failed (signoff-eco), 0 not run
    SIGNOFF FAIL salema_pimc_clamp_vt (not signed off): 29 passed; failed: rebuilt;
      not applicable: antenna, levels, faults, record

Setup passed at every scene (slack 36 of 36 items), the frozen check found
16,166 cells resized and none added, moved or rerouted, and the bench ran
its twelve runs and nine extra runs, nlms_clamp among them.

The release run, ``signoff run signoff/salema_pimc_clamp_vt.toml
--release -j 8``, ran in the same clean checkout on commit 72834e2, which
adds to 928474e the new views, the recorded figures and documents. It
ended in 28 minutes::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  frozen       20 of 20 items passed, 400 s
    PASS  slack        36 of 36 items passed, 512 s
    PASS  rtl          7 of 7 items passed, 1229 s
    PASS  mutants      2 of 2 items passed, 1678 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS salema_pimc_clamp_vt: 31 passed; not applicable: antenna, levels, faults

Nothing was open, and the record check found its figures within 2% of
runs/signoff.csv. Release 1.3 is commit 72834e2, tagged release-1.3.

The figures of the handed-off block against release 1.2's, from sign-off:

==============================  ============  ============  ============
Figure (sign-off)               Release 1.2   New run,      New run,
                                (run 11)      routed        after Vt ECO
==============================  ============  ============  ============
Workload power, TT              86.79 mW      86.44 mW      86.12 mW
Leakage, TT                     1.069 mW      1.083 mW      1.067 mW
Placed cells                    102,985       102,634       102,634
Standard-cell area              15,755 um2    15,740 um2    15,740 um2
Setup WNS, func SS              +9.4 ps       -3.6 ps       +11.5 ps
Hold WNS, FF (both modes)       +8.2 ps       +6.7 ps       +6.7 ps
Clock skew                      44.6 ps       47.9 ps       47.9 ps
Port skew                       13.5 ps       13.3 ps       13.3 ps
IR drop                         0.54%         0.77%         0.77%
Coverage, lines and branches    99.7%, 98.1%  99.7%, 98.1%  99.7%, 98.1%
Router violations, DRC          0, 0          0, 0          0, 0
==============================  ============  ============  ============

6 Not checked and open
======================

- The routed block stays open on its setup slack (signoff/pending); the
  handed-off block is the one after the Vt ECO.
- The metal-only tries and release 1.2's chain are outside make signoff
  and CI. Release 1.2's chain runs as released at c379dfa. The third try
  ran in the working tree with the scripts of 928474e but for the Vt ECO's
  setup repair; from 928474e on, that repair also acts on the frozen RTL's
  block, so make eco meco clamp-metal there builds on a slightly different
  block, which was not run.
- The 48-seed step study of run 09 was not repeated: its clip counts were
  the model's, by the clip of c + rnd(p, R), so they stand for the flag as
  it is now.
- The flag's set edge in period T + 7 after a cut-down step was not
  checked to the edge; nlms_clamp reads STATUS five periods later, and
  nlms_flag checks the edge on the shared pending path.

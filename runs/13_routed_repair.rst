=======================================================
Run 13: Setup closed on the routed block of the new run
=======================================================

1 Miss
======

The routed block of run 12 missed setup, and its Vt-recovery ECO closed the
miss before it recovered leakage. In the flow's timer the block read
-12.0 ps (TNS -23.9 ps) at func_ss after routing, under the routing
stage's margin of 5 ps, and sign-off read::

    fail setup/func/SS: -0.003592 ns (at least 0), u_loop.early_cluster[3][1]$_DFF_P_/QN
      to u_loop.operand_slope_real[13]$_DFF_P_/D; 1 of 35197 endpoints miss

The flow's path to that endpoint, at SS on the block's extraction, shows
where the time went::

    405.3   u_loop.early_cluster[3][1]$_DFF_P_/CLK  (launch, six tree levels)
    1114.6  u_loop._13023_/Y (XNOR2x1_ASAP7_75t_R)
    1156.1  hold45085/Y (BUFx4_ASAP7_75t_R, 41.5 ps)  data arrival
    1170.8  u_loop.operand_slope_real[13]$_DFF_P_/CLK  (capture, 357.0 + 813.8)
    1144.2  data required, after 25.0 uncertainty, 14.8 CRPR and 16.4 setup
     -12.0  slack

The capture register is clocked 48 ps before the launch register, and a
hold buffer from global route sits at the end of the path. Global route's
repair had met its margin on its own estimate (worst +1.7 ps, this
endpoint above +5 ps), and routing and extraction took 17 ps more here.
The routing stage had no repair after the router and no check of its
result, so the block went on to GDS and to the ECO.

2 Fix
=====

The routing stage now repairs timing on the extracted routes after the
router. Each round repairs on extracted parasitics, routes the changed
nets and extracts again, and a round that gains nothing is undone. Setup
aims at the stage's margin of 5 ps. A new check (flow/check_routed.tcl)
then holds the routed block to 5 ps of setup and to met hold at every
scene in the flow's timer. GDS and the Vt ECO depend on it, so the flow
stops on a routed block that misses. Its fault case reads the block with
a clock uncertainty of a tenth of the period and 30 ps for setup and
50 ps for hold, and must fail. The Vt ECO no longer repairs setup. It
refuses a start block that misses setup or hold at any scene, and only
recovers leakage.

Two forms of the repair were run from the new run's global-route
database, which is unchanged.

===  ===============  ===================  =======================  ===================
Try  Hold aim         Changes              Flow, func_ss / FF hold  Sign-off slack check
===  ===============  ===================  =======================  ===================
1    12 ps, the       29 resized, 8 pin    +5.7 / +14.0 ps          +12.0 / +13.9 ps
     stage's margin   swaps; 445 hold
                      resizes and 1,599
                      hold buffers
2    0, mend only     29 resized (9 up,    +5.36 / +10.31 ps        +11.9 / +10.3 ps
     what fails       4 down, 16 Vt), 8
                      pin swaps; 39 hold
                      resizes and 198
                      hold buffers
===  ===============  ===================  =======================  ===================

Both closed setup. Try 1 padded every endpoint under 12 ps of hold, at
0.6% more area, so try 2 is the flow's setting (routed_hold_margin = 0).
Its second round gained too little and was undone. The failing endpoint
went from -11.97 to +5.74 ps in the flow's timer, and the worst is now
u_loop.acc_real[29] at +5.36 ps. The router's last pass ended with no
violation and check_antennas found none.

3 Results
=========

The figures of the routed block and of the Vt ECO's block before and
after the change are listed below. Flow figures are marked; the others
are sign-off's.

==============================  ===================  ===================
Figure                          Run 12               Run 13
==============================  ===================  ===================
Setup WNS, routed, flow         -12.0 ps (TNS        +5.36 ps (TNS 0)
                                -23.9 ps)
Hold WNS at FF, routed, flow    +5.2 ps              +10.3 ps
Setup WNS, routed, sign-off     -3.6 ps              +11.9 ps
Hold WNS, routed, sign-off      +6.7 ps              +10.3 ps
Placed cells                    102,634              102,832
Standard-cell area              15,740 um2           15,756 um2
Vt ECO: RVT to LVT first        67                   none (refused
                                                     below 0 ps)
Vt ECO: LVT to RVT              16,133               16,087
RVT share after the ECO         80.2%                80.3%
TT leakage, flow, before/after  1.079 / 1.064 mW     1.079 / 1.064 mW
Setup WNS after ECO, sign-off   +11.5 ps             +11.1 ps
Hold WNS after ECO, sign-off    +6.7 ps              +10.3 ps
Workload power, TT, after ECO   86.12 mW             86.14 mW
IR drop after ECO               0.77%                0.77%
==============================  ===================  ===================

The views were built again from the new Vt-ECO block. The LEF and the SDC
files are unchanged, and the Liberty models changed in their arcs by up to
0.1 ps at the ports and in their least periods (integration, section 6).

4 Sign-off
==========

``make signoff`` ran on a clean checkout of commit b76c82f into an empty
build folder, as ``env THREADS=4 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record
make signoff``, and took 147 minutes. It built the patched copy,
synthesis, the layout with the routing stage's repair, the Vt ECO and the
views, and ran every own check with its fault cases. Its result lines,
shortened to one line for each group of steps::

    PASS routed-check, routed-check-faults, floorplan-check and its two
         fault cases, spare-reach, target-check, scan-shift, reset-simulation,
         freeze-proof, mutant-proofs and their fault cases
    SIGNOFF PASS salema_pimc_clamp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS slack-compare (slack_compare: PASS, the ECO's margin of 30 ps covers 22 ps)
    PASS eco, eco-floorplan-check, eco-target-check, eco-scan-shift, views,
         views-check, views-check-faults
    SIGNOFF PASS salema_pimc_clamp_vt: 30 passed; not applicable: antenna, levels, faults, record
    signoff: 31 passed, 0 failed, 0 not run

Sign-off of salema_pimc_clamp_vt, by group, in the same run (seconds
since its start)::

    PASS  views as built pass the check
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  design       14 of 14 items passed, 212 s
    PASS  grid         7 of 7 items passed, 254 s
    PASS  crossings    7 of 7 items passed, 378 s
    PASS  frozen       20 of 20 items passed, 542 s
    PASS  lvs          7 of 7 items passed, 767 s
    PASS  placement    4 of 4 items passed, 855 s
    PASS  equiv        6 of 6 items passed, 1370 s
    PASS  electrical   13 of 13 items passed, 1370 s
    PASS  parasitics   3 of 3 items passed, 1376 s
    PASS  slack        36 of 36 items passed, 1385 s
    PASS  corners      11 of 11 items passed, 1385 s
    PASS  bench        16 of 16 items passed, 1695 s
    PASS  power        4 of 4 items passed, 1845 s
    PASS  macros       7 of 7 items passed, 1929 s
    PASS  rtl          7 of 7 items passed, 2010 s
    PASS  coverage     3 of 3 items passed, 2262 s
    PASS  ir           2 of 2 items passed, 2326 s
    PASS  exceptions   3 of 3 items passed, 2470 s
    PASS  constrained  19 of 19 items passed, 2471 s
    PASS  clocks       16 of 16 items passed, 2471 s
    PASS  sdc          21 of 21 items passed, 2471 s
    PASS  gatesim      24 of 24 items passed, 2534 s
    PASS  routing      5 of 5 items passed, 2592 s
    PASS  drc          3 of 3 items passed, 2633 s
    PASS  mutants      2 of 2 items passed, 2846 s
    PASS  goals        3 of 3 items passed, 0 s

Its figures: setup slack +11.1 ps at func SS, hold +10.3 ps at FF in both
modes, 86.14 mW on the workload at TT, IR drop 0.77% (5.4 mV), 16,087
cells resized and none moved (frozen).

An earlier run of the same command on the same commit was cut off by the
machine's shutdown after sign-off of salema_pimc_clamp, which it had
passed with the same figures.

5 Not checked and open
======================

- The flow's timer and sign-off differ by up to 22 ps at an
  endpoint of the routed block (make slack-compare). The routing stage's
  margin of 5 ps is held in the flow's timer only.
- The frozen RTL's own layout and release 1.2's chain (make gds eco-trial
  eco meco) and the clamp's metal-only tries (make clamp-metal) were not
  run with this change. Release 1.2's chain runs as released at c379dfa.

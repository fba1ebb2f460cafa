=====================================
Run 04: second layout, sign-off pass
=====================================

1 Run
=====

The flow of commit acf5ac4 took the scan-stitched design of run 02 (RTL of
1d4033a) through placement, the clock trees, routing and the GDS merge at
eight threads. The changes against run 03 are the pclk delay chain, repair
of both modes at both corners, the kept scan input buffers and the repair
of the scan enable's tree (run 03, section 4). The sign-off command then
ran in full with the configuration of commit a15d5cf
(``signoff run signoff/salema_pimc.toml -j 4 --record``), in 90 minutes,
and wrote runs/signoff.csv.

2 Result
========

The run ended with SIGNOFF PASS: 28 checks passed and none failed. The
checks frozen, antenna (the kit has no antenna rules), rebuilt, levels,
faults and record (written by this run, not compared) had nothing to
judge. The main lines of the report are below.

::

    PASS  slack        36 of 36 items passed, 2436 s
    PASS  electrical   13 of 13 items passed, 2428 s
    PASS  clocks       16 of 16 items passed, 4062 s
    PASS  drc          3 of 3 items passed, 5101 s
            note: the deck ran on 78 of the die's 390 windows; --seed draws others
            note: 42117 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 975 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
    PASS  rtl          7 of 7 items passed, 5062 s
            note: not a full proof: 636 of 52394 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 5372 s
    SIGNOFF PASS salema_pimc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run are listed below.

==============================  ======================================
Figure                          Value
==============================  ======================================
Setup slack, func, SS           +24.3 ps
Setup slack, func, TT / FF      +202.3 ps / +276.9 ps
Hold slack, func and shift, FF  +6.9 ps
Hold slack, func and shift, SS  +33.0 ps
Setup slack, shift, SS          +4.21 ns
Mean clock arrival at SS        clk 382 ps, pclk 392 ps
Clock skew                      45 ps
Port register skew              13 ps
Clock slew at registers, TT     28 ps
Power (workload, TT)            93.7 mW, 26.6 mW of it in the banks
Leakage (TT)                    1.08 mW
Static IR drop                  0.49% (3.4 mV)
Placed standard cells           102,645 (15,652 um2)
Utilization of the core         59.2% (cells, taps and banks)
Wire length, vias               928,142 um, 1,068,497
Router violations, DRC          0, 0
Lines, branches covered         99.6%, 98.0%
Mutants caught                  90% of 30, 90% of 20 in control logic
==============================  ======================================

The layout's own checks on the same database passed: eight chains of
2,144 to 2,145 flops flushed in both clock orders, the Vt mix (SLVT 0%,
RVT 60.0%, LVT 40.0% of 102,645 cells) and TT leakage (1.082 mW), and the
floorplan and scan check (7 of 7).

3 Report excerpts
=================

The worst paths of the timing reports (slack in ns, start and end point)::

    func SS setup  0.0243  g_cluster[1].u_cluster.issue_index[1]
                           -> g_cluster[1].u_cluster.u_farrow_imag.c2_0[18]
    func SS setup  0.0252  u_search.error_i_first[1] -> u_search.sum_part_i[8]
    func FF hold   0.0069  u_nco.rotated_bi[10] -> u_hist.g_bank[1].u_sram.u_macro
    func FF hold   0.0115  g_cluster[1].u_cluster.u_farrow_imag.u0_1[7]
                           -> g_cluster[1].u_cluster.u_farrow_real.c1_0[5]
    shift FF hold  0.0069  u_nco.rotated_bi[10] -> u_hist.g_bank[1].u_sram.u_macro

The static drop on VDD::

    Average IR drop  : 8.24e-04 V
    Worstcase IR drop: 3.45e-03 V
    Percentage drop  : 0.49 %

Power on the workload at TT, in mW: internal 48.7, switching 27.9, leakage
1.1; by group, sequential 29.3, combinational 26.8, clock 11.0 and banks
26.6. Signal wire by layer, in mm: M2 142, M3 214, M4 255, M5 113, M6 179,
M7 25.

4 Notes
=======

The IR drop is static and feeds both supplies over all 36 of their M7 pin
shapes, as the chip's M8 grid will. The banks are black boxes in the
GDS, and their power, hold and timing rest on the typical-only view with a
10% derate, so those figures are estimates. Hold at FF has 6.9 ps in hand,
which is the thinnest margin of the run. The five mutants that survived in
earlier draws survived here too (verification, section 3).

``make signoff`` on a clean checkout of commit 40d2722 then rebuilt the
layout from the sources at eight threads into an identical DEF and netlist,
and ran the own checks and the sign-off command in 107 minutes. Sign-off
gave SIGNOFF PASS, with the record check's 19 figures within 2% of
runs/signoff.csv. Of the own checks, 9 passed and the target check failed
on the 102,645 placed cells (signoff/pending).

================
Salema-PIMC runs
================

Each run that decided something is listed below, with the stage it reached
and its figures. WNS and TNS are setup slack at SS with 5% OCV and the
specification's uncertainty; before the clock tree they use ideal clocks.
Figures not reached at that stage are marked n/a. From run 03 on, the
figures are sign-off's: hold is the worst over both modes and all corners
in ps, overflow is global routing's over the real tracks, and DRC counts
the router's and the deck's markers beyond those of stock blocks. Area is
that of the placed standard cells in um2. A record of each run stands
beside this table, and runs/signoff.csv holds the figures of the last
recorded sign-off run of each configuration (salema_pimc, salema_pimc_vt
and salema_pimc_meco from run 11, salema_pimc_clamp and
salema_pimc_clamp_vt from run 13).

====  ==================  =======  ==============  =========  ========  =====  ========  ====  =================
Run   Record              Commit   Stage reached   WNS (ps)   TNS (ps)  Hold   Overflow  DRC   Area (um2)
====  ==================  =======  ==============  =========  ========  =====  ========  ====  =================
01    01_first_synthesis  f36e0f1  synthesis, N=4  -240       -187,678  n/a    n/a       n/a   26,037 cells
02    02_first_placement  1d4033a  detailed place  +16.1      0         n/a    n/a       n/a   15,193 cells,
                                                                                               36,130 core
03    03_first_signoff    2af1f46  sign-off, FAIL  +28.3      0         -209   0         0     15,707 cells
04    04_signoff_pass     acf5ac4  sign-off, PASS  +24.3      0         +6.9   0         0     15,652 cells
05    05_bank_checks      b31e799  sign-off, PASS  +22.0      0         +9.8   0         0     15,773 cells
06    06_vt_eco           f9265cf  ECO sign-off,   +21.1      0         +9.8   0         0     15,773 cells
                                   PASS
07    07_rtl_equality     6700667  rtl check,      n/a        n/a       n/a    n/a       n/a   n/a
                                   PASS, 3 seeds
08    08_power_recovery   83430da  ECO sign-off,   +16.0      0         +10.0  0         0     15,477 cells
                                   PASS
09    09_nlms_step        57e628b  bench, 688      n/a        n/a       n/a    n/a       n/a   n/a
                                   runs
10    10_spare_cells      3fd6da8  sign-off, PASS  +14.9      0         +9.4   0         0     15,525 cells
                                   (base); patch
                                   trial -102 ps
11    11_metal_eco        13cdfc4  clean make      +9.4       0         +8.2   0         0     15,755 cells
                                   signoff, all
                                   three PASS;
                                   release PASS
                                   (c379dfa)
12    12_clamp            928474e  clean make      +11.5      0         +6.7   0         0     15,740 cells
                                   signoff; Vt
                                   ECO 29 pass,
                                   rebuilt views
                                   stale; release
                                   PASS
                                   (72834e2);
                                   metal tries
                                   -68.9 ps
13    13_routed_repair    b76c82f  clean make      +11.1      0         +10.3  0         0     15,756 cells
                                   signoff, both
                                   PASS; routed
                                   block +11.9
====  ==================  =======  ==============  =========  ========  =====  ========  ====  =================

============================================================
Run 09: NLMS step size and coefficient clips on the workload
============================================================

1 Run
=====

The specification (section 7.2) and the interface called m = 3 stable with
DELTA of 4096 or more, yet the workload scenario (verification, section
2.1), which runs m = 3 with DELTA = 4096, diverges at seeds 34, 40, 44 and
47. This run measured the scenario at m = 3 and m = 4 with several gain
floors, and recorded every clipped coefficient update, to set the
supported step and to see whether a clip marks the divergence. It ran on
commit 57e628b, whose RTL, bench and model were unchanged in the work tree.

The bench and the model are locked, so both were copied into
build/step_study and patched there by tests/step_study/make_copies.py. The bench copy takes
``+nlms_step`` and ``+nlms_delta`` in place of the workload's 3 and 4096,
and ``+periods`` in place of its length of 4000 periods. It writes every
period record that it feeds to the model to a trace, with the receive
input and the design's rx_out. A monitor on each cluster engine of the RTL
sets a pending bit where delta_taken meets an adapted_real or
adapted_imag outside the 18-bit range, clears it on cluster_applied or
nlms_commit, and reports a clip where nlms_taken finds it set. The model
copy counts the sat18 clips of commit_nlms. Everything else is the locked
text. Each run simulated the RTL and the model together with these
plusargs, four runs at a time (the simulator's command lines are in
tools/step_runs.sh, and tests/step_study/analyse.py reads the logs and
traces):

::

    +test=workload +seed=S +period_ns=0.8138 +nlms_step=M +nlms_delta=D +trace=FILE [+periods=16000]

688 runs were made: seeds 1 to 48 at ten settings over 4,000 periods,
seeds 1 to 48 at four settings and seeds 1 to 8 at two more over 16,000
periods. In every run each residual of the design equalled the model's,
and the only mismatch that the bench reported was its 6.0 dB bar. The
figures below are therefore the design's and the model's alike. Lines of
seed 34 at the workload's own setting and at m = 4 are shown below.

::

    INFO workload: 3 clusters, receive phase 6, NLMS step m = 3, DELTA 4096
    INFO periods 100 to 200: residual power reduction -12.9 dB
    CLIP rtl cluster 0 period 280
    INFO cancellation -23.09 dB, model -23.09 dB, bar 6.0 dB
    INFO workload: 3 clusters, receive phase 6, NLMS step m = 4, DELTA 4096
    INFO cancellation 14.16 dB, model 14.16 dB, bar 6.0 dB

The figure of a run is the bench's cancellation, receive-in power over
residual power in the last 500 periods. A run diverged where the figure is
below 0 dB, so that the residual held more power than the receive input,
and converged otherwise. A clip is a committed update in which sat18
clipped c_j' in either part. It is counted at the period at whose start
it takes effect, T + 7 for window T, and a discarded commit is not
counted. The first excess of a run is the first period n at which the
residual power of periods n - 99 to n exceeds the receive-in power of the
same periods. Its divergence period is the start of the excess that lasts
to the end of the run.

2 Convergence by setting
========================

The runs of 4,000 periods are summarized below by setting.

====================  =======  =========  ======================  ==============  ================
Setting               Seeds    Converged  Diverged (seeds)        Converged (dB)  Diverged (dB)
====================  =======  =========  ======================  ==============  ================
m = 4, DELTA = 1      1 to 48  48         0                       12.24 to 19.11  none
m = 4, DELTA = 256    1 to 48  48         0                       12.00 to 19.16  none
m = 4, DELTA = 4096   1 to 48  48         0                       10.68 to 17.81  none
m = 4, DELTA = 16384  1 to 48  48         0                       10.14 to 16.13  none
m = 4, DELTA = 65535  1 to 48  48         0                       9.34 to 16.06   none
m = 3, DELTA = 1      1 to 48  0          48 (all)                none            -28.32 to -21.20
m = 3, DELTA = 256    1 to 48  0          48 (all)                none            -27.56 to -22.47
m = 3, DELTA = 4096   1 to 48  44         4 (34, 40, 44, 47)      6.63 to 14.40   -26.18 to -23.09
m = 3, DELTA = 16384  1 to 48  45         3 (11, 20, 33)          0.19 to 11.42   -5.94 to -0.30
m = 3, DELTA = 65535  1 to 48  43         5 (11, 20, 23, 26, 33)  0.14 to 12.02   -4.42 to -0.58
====================  =======  =========  ======================  ==============  ================

The runs of 16,000 periods are summarized below. The measurement window is
then periods 15,500 to 15,999.

===================  =======  =========  =======================  ==============  ================
Setting              Seeds    Converged  Diverged (seeds)         Converged (dB)  Diverged (dB)
===================  =======  =========  =======================  ==============  ================
m = 4, DELTA = 1     1 to 48  48         0                        12.65 to 19.31  none
m = 4, DELTA = 256   1 to 48  48         0                        12.60 to 19.29  none
m = 4, DELTA = 4096  1 to 48  48         0                        12.10 to 18.33  none
m = 3, DELTA = 1     1 to 8   0          8 (all)                  none            -27.74 to -24.04
m = 3, DELTA = 256   1 to 8   1          7 (1, 2, 4, 5, 6, 7, 8)  13.88           -27.50 to -22.62
m = 3, DELTA = 4096  1 to 48  47         1 (36)                   5.61 to 16.82   -2.27
===================  =======  =========  =======================  ==============  ================

At m = 4 every seed converged with every gain floor, and after period 2,000
no block of 100 periods kept less than 3.66 dB in any of the 16,000-period
runs. m = 3 diverged with every gain floor. At DELTA = 4096 the seeds that
diverge depend on the run length. Seeds 34, 40, 44 and 47 recovered after
periods 4,290 to 6,364 and ended at 10.60 to 12.28 dB, while seed 36 ended
at -2.27 dB, with residual power above the receive power from period
15,826. With DELTA of 16384 and 65535, m = 3 left 12 and 13 converged seeds
below the bench's bar of 6.0 dB. The largest step that converged at every
seed is m = 4.

3 Figures by seed
=================

The figures of the 4,000-period runs are listed below in dB. Each column
names its setting as m / DELTA, and a negative figure is a diverged run.

====  ======  =======  ========  =========  =========  =====  =======  ========  =========  =========
Seed  3 / 1   3 / 256  3 / 4096  3 / 16384  3 / 65535  4 / 1  4 / 256  4 / 4096  4 / 16384  4 / 65535
====  ======  =======  ========  =========  =========  =====  =======  ========  =========  =========
1     -25.19  -23.98   11.15     10.18      8.80       13.95  14.09    13.39     12.54      11.00
2     -25.27  -27.56   6.98      6.80       3.56       12.24  12.00    10.68     10.15      10.15
3     -22.30  -23.17   13.09     11.42      11.27      16.77  17.27    16.08     14.39      14.43
4     -24.63  -24.44   12.18     7.39       8.37       16.88  17.28    16.19     14.54      14.51
5     -25.60  -25.82   10.98     8.23       8.92       14.35  14.09    12.58     11.83      10.77
6     -25.03  -25.80   10.25     10.10      9.21       16.12  16.54    14.35     12.85      11.03
7     -24.34  -23.16   6.81      1.61       5.29       13.11  12.84    11.77     11.63      11.60
8     -25.64  -25.40   12.77     11.20      9.56       16.51  16.56    14.72     13.54      12.80
9     -26.68  -26.51   9.15      8.19       8.01       15.78  15.94    13.83     13.33      13.32
10    -25.88  -25.37   12.01     9.19       9.12       15.93  15.93    14.67     13.20      13.13
11    -22.25  -22.47   7.71      -0.30      -3.68      19.11  19.16    17.18     14.02      13.87
12    -23.35  -23.63   11.86     10.48      10.34      17.92  18.57    16.22     13.77      13.45
13    -25.63  -26.37   9.56      6.50       6.32       14.58  14.23    13.29     12.40      12.38
14    -21.20  -22.66   9.90      8.11       8.13       14.20  14.91    13.81     12.66      12.67
15    -25.04  -24.47   10.63     8.54       7.78       14.29  15.71    14.69     13.48      13.43
16    -23.40  -23.65   12.15     10.26      10.67      14.92  14.82    13.88     12.98      12.95
17    -25.18  -26.24   7.32      6.40       5.34       14.49  14.53    13.34     12.56      12.47
18    -25.53  -26.28   10.71     8.52       6.48       13.73  13.54    12.72     10.81      10.61
19    -23.34  -22.60   9.22      4.10       4.51       14.73  14.61    13.63     12.28      12.23
20    -25.49  -25.11   6.63      -5.94      -4.42      12.78  12.45    11.26     10.14      10.05
21    -24.52  -25.25   8.10      1.04       0.88       14.88  14.59    13.74     11.94      11.79
22    -25.34  -24.82   10.94     8.85       8.51       16.17  16.24    14.43     12.74      12.13
23    -23.12  -22.96   12.28     8.16       -0.58      17.27  18.57    16.75     14.71      14.75
24    -24.94  -24.64   12.71     9.87       9.96       15.80  15.94    14.82     13.72      13.75
25    -22.94  -23.25   12.15     6.73       6.45       17.13  17.03    15.68     13.72      13.60
26    -25.01  -25.47   14.00     1.85       -1.51      17.05  17.78    16.62     14.69      14.67
27    -28.32  -27.23   11.05     8.28       7.48       12.69  13.22    12.41     11.59      10.95
28    -27.05  -26.98   11.18     9.09       9.22       13.77  13.82    13.14     12.33      12.33
29    -24.13  -24.71   11.50     6.14       3.14       17.04  16.38    14.41     12.94      12.67
30    -23.22  -23.71   9.89      7.27       7.24       14.68  14.40    13.50     13.19      12.83
31    -26.36  -24.89   12.40     11.31      11.29      14.89  15.47    14.51     13.22      13.07
32    -24.81  -24.80   13.24     4.99       4.06       17.36  17.10    16.14     14.39      13.75
33    -24.30  -24.33   9.60      -1.62      -0.77      16.02  15.88    14.61     13.01      13.21
34    -25.38  -24.71   -23.09    0.43       2.02       15.04  15.41    14.16     12.74      12.81
35    -24.67  -24.73   10.50     8.71       7.35       15.58  15.34    14.22     12.77      12.08
36    -24.68  -24.96   10.35     7.22       6.69       16.07  15.65    14.48     12.65      12.48
37    -24.23  -24.05   12.14     7.80       4.29       15.64  15.91    15.05     13.29      13.10
38    -27.12  -27.00   9.35      9.04       6.75       14.07  14.21    12.35     11.23      9.34
39    -24.36  -24.31   8.93      4.73       6.01       16.61  16.78    14.87     13.21      13.20
40    -23.23  -23.85   -23.99    8.27       8.58       13.73  13.80    12.77     12.15      12.08
41    -25.61  -25.72   12.62     9.94       10.05      15.99  16.20    14.78     13.60      13.59
42    -24.47  -23.76   10.15     5.92       4.61       14.68  14.97    13.95     13.06      13.06
43    -24.64  -24.49   11.09     2.38       5.14       18.01  18.74    16.79     14.58      14.27
44    -26.67  -26.85   -26.18    0.19       0.14       13.64  14.19    12.46     11.33      11.25
45    -25.54  -25.70   11.33     4.55       4.70       16.82  16.48    15.47     13.91      13.86
46    -24.93  -24.80   11.58     11.16      7.34       16.30  16.60    14.76     13.75      12.69
47    -25.07  -25.53   -23.27    2.02       6.44       16.03  16.02    13.74     13.54      11.43
48    -21.70  -22.68   14.40     10.38      12.02      18.50  18.39    17.81     16.13      16.06
====  ======  =======  ========  =========  =========  =====  =======  ========  =========  =========

4 Clips and divergence
======================

The clips of the workload's own setting (m = 3, DELTA = 4096, 4,000
periods) are listed below by seed. Clips counts the clipped commits up to
period 3,999, and In window those of periods 3,500 to 3,999.

====  ===========  ========  =====  ==========  =========  =========  ============  ==========
Seed  Figure (dB)  Diverged  Clips  First clip  Last clip  In window  First excess  Divergence
====  ===========  ========  =====  ==========  =========  =========  ============  ==========
1     11.15        no        3      101         107        0          105           none
2     6.98         no        0      none        none       0          106           none
3     13.09        no        0      none        none       0          122           none
4     12.18        no        0      none        none       0          108           none
5     10.98        no        0      none        none       0          107           none
6     10.25        no        129    101         1552       0          106           none
7     6.81         no        0      none        none       0          196           none
8     12.77        no        94     174         1025       0          99            none
9     9.15         no        0      none        none       0          175           none
10    12.01        no        0      none        none       0          211           none
11    7.71         no        246    398         1662       0          109           none
12    11.86        no        3      101         107        0          105           none
13    9.56         no        0      none        none       0          323           none
14    9.90         no        0      none        none       0          240           none
15    10.63        no        44     539         867        0          334           none
16    12.15        no        0      none        none       0          259           none
17    7.32         no        329    319         2299       0          109           none
18    10.71        no        0      none        none       0          116           none
19    9.22         no        0      none        none       0          99            none
20    6.63         no        103    745         1805       0          138           none
21    8.10         no        216    277         1940       0          105           none
22    10.94        no        11     121         354        0          105           none
23    12.28        no        0      none        none       0          113           none
24    12.71        no        0      none        none       0          283           none
25    12.15        no        85     308         1130       0          108           none
26    14.00        no        0      none        none       0          110           none
27    11.05        no        0      none        none       0          105           none
28    11.18        no        0      none        none       0          112           none
29    11.50        no        0      none        none       0          106           none
30    9.89         no        30     216         499        0          106           none
31    12.40        no        0      none        none       0          113           none
32    13.24        no        99     346         1571       0          105           none
33    9.60         no        0      none        none       0          99            none
34    -23.09       yes       462    280         3951       27         99            99
35    10.50        no        0      none        none       0          106           none
36    10.35        no        0      none        none       0          107           none
37    12.14        no        0      none        none       0          102           none
38    9.35         no        192    101         1725       0          108           none
39    8.93         no        0      none        none       0          99            none
40    -23.99       yes       455    338         3998       69         105           105
41    12.62        no        0      none        none       0          105           none
42    10.15        no        0      none        none       0          109           none
43    11.09        no        62     264         622        0          128           none
44    -26.18       yes       561    535         3995       112        117           122
45    11.33        no        0      none        none       0          99            none
46    11.58        no        80     101         472        0          99            none
47    -23.27       yes       560    122         3840       53         99            99
48    14.40        no        0      none        none       0          107           none
====  ===========  ========  =====  ==========  =========  =========  ============  ==========

Every diverged run of the 288 at the six settings m = 3 and 4 with DELTA =
1, 256 and 4096 clipped, and each had 27 to 187 clips in its window. A clip
does not mark the divergence, though, for the reasons below.

* 26 of the 188 converged runs clipped. In 12 (m = 3 seeds 1 and 12, and
  10 runs at m = 4) the clips fell only in periods 101 to 124. These are
  start-up clips, mostly of cluster 1 (D = 91), whose windows of periods
  94 to 100 are the first to hold transmit samples. Such a window holds a
  few small samples, so lo(Px) and R are small while the error still
  carries the whole reflection, and the update overshoots. The other 14,
  all at m = 3 and DELTA = 4096, clipped through an excursion in which the
  residual of the worst 100 periods stood 23 to 30 dB above the receive
  power. Each of these excursions ended by period 2,299.
* The clips follow the divergence and do not precede it. In the four
  diverged seeds the residual exceeds the receive power from periods 99
  to 117, as it does in most converged runs at start-up, and the first
  clip comes 23 to 418 periods later.
* Inside an excursion the clips can pause. Seed 40 had none from period
  1,618 to 2,168 while its residual stayed 12 to 27 dB above the receive
  power.
* Nine runs diverged without any clip. They are m = 3 with DELTA = 16384
  at seeds 11, 20 and 33, with DELTA = 65535 at seeds 11, 20, 23, 26 and 33
  (-5.94 to -0.30 dB), and seed 36 at DELTA = 4096 over 16,000 periods.

Across the 688 runs, 115 of the 124 diverged runs clipped and so did 77 of
the 564 converged runs. At m = 4, 24 of 384 runs clipped, each only in
periods 101 to 124.

5 Criterion
===========

Within the 288 runs of the six settings, the smallest test that separates
diverged from converged runs is a clip inside the measurement window, that
is, a sticky clip flag cleared at period 3,500 and read after period
3,999. It separates them because each diverged run was still in its
excursion at period 3,500, while every converged run had left its last
excursion by period 2,299. It is a property of where the window lies and
not of the loop, as the pause of seed 40 and the nine diverged runs without
a clip show. The only test that separated all 688 runs is the one that
defines divergence, residual power against receive-in power over the
window. A sum of the magnitudes of I and Q in place of the power disagreed
with it in two runs, seed 44 with DELTA of 16384 and 65535, at 0.19 and
0.14 dB.

At m = 4 a clip flag set from reset would be set at start-up
in 24 of the 384 runs at m = 4, although none diverged. A flag that must be
set in the diverging runs and in no converging one therefore needs either
a clear after start-up or a test of residual power. Which one the flag of
release 1.2 takes is not settled by this run.

The monitor on the RTL missed 173 of the 171,614 clipped commits that the
model counted, in 82 runs, and found none that the model did not. Such a
miss needs c_j at -131072 in one part and rnd(p_j, R_j) above 262143.
pimc_nlms clamps the delta to 19 bits, which leaves the result of sat18
unchanged but makes the sum in pimc_cluster exactly 131071, so
adapted_real_sat and adapted_imag_sat do not clip. The misses of the two
runs that were traced (seed 34 at m = 3 and DELTA = 4096, and seed 8 at
DELTA = 1 over 16,000 periods) were all of this kind. A flag taken from
those comparisons alone would miss such clips, so it must also use the
clamp.

6 Document changes
==================

The specification, section 7.2, now gives m = 4 as the largest supported
step, with the settings of m = 3 that diverged, and no longer supports
m = 3 at any gain floor. NLMS_CFG.STEP in the interface lists 4 to 15. The
verification document, section 2.1, keeps the scenario at m = 3, since the
bench is locked, and states that this step lies outside the supported range
and that m = 4 converged at every seed.

7 Not checked
=============

The runs used the simulator of the flow, not Verilator. Seeds above 48,
steps above 4 and receive phases other than those drawn by the seeds were
not run, nor gain floors other than those listed. The 16,000-period runs at
DELTA = 1 and 256 for m = 3 covered seeds 1 to 8 only. The clip monitor was
read from the RTL by name, so it sees the RTL and not a netlist.

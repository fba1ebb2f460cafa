=========================================
Run 01: first synthesis and cluster count
=========================================

1 Run
=====

The whole block was synthesized at 813.8 ps from RTL commit f36e0f1 with
four clusters, mapping to RVT and LVT cells with registers kept. The cells
of each unit were then counted from unit syntheses of the same RTL at the
same settings.

2 Result
========

The block came to 141,729 cells and 25,988 registers, 26,037 um2 of standard
cells, with an ideal-clock worst slack of -240 ps before repair. The units
are listed below against the plan's estimates.

=================  ===========  =================
Unit               Cells        Plan estimate
=================  ===========  =================
pimc_cluster       22,051 each  9,000 each
pimc_nlms          12,052       5,000
pimc_search        9,694        4,000
pimc_basis         5,859        3,500
pimc_hist          4,463        4,000
pimc_nco           3,322        2,500
pimc_regs          1,267        3,000 (with APB)
pimc_cancel        1,228        1,000
pimc_apb           275
pimc_seq           228          300
=================  ===========  =================

3 Diagnosis
===========

Three causes account for the excess. Every register costs two cells,
because the kit's scan flip-flop has only an inverted output and synthesis
keeps register polarity. Each cluster held its own derivative and loop
datapath, although the loop serves one cluster a period. The search
correlator held twenty 64-bit words for five periods while their error was
on its way.

4 Decision
==========

NUM_CLUSTERS is set to 3, the count nearest the planned 50,000 cells. Three
clusters gave 111,184 cells. The derivative and loop moved into one shared
engine (pimc_loop), the search reads each word in the period its error
arrives, and wide registers that load rarely went behind clock gates. With
these changes the block synthesizes to about 92,000 cells at three clusters
(commit 1d4033a), still about 1.8 times the plan. The size limit of the
specification (1.5 times 100,000 cells in the synthesized netlist) is met.
Further cuts are listed as open in the README.

=================  =============  =============
Build              Cells          Registers
=================  =============  =============
N = 4, f36e0f1     141,729        25,988
N = 3, f36e0f1     111,184        21,953
N = 3, 1d4033a     91,881         18,262
N = 4, 1d4033a     109,971        21,242
=================  =============  =============

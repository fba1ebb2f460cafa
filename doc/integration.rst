================================
Salema-PIMC integration notes
================================

1 Block
=======

salema_pimc is one flat ASAP7 block of 388.80 x 97.20 um, placed in the
strip between the Tx DFE (north) and the Rx DFE (south). The chip carries
eight copies, one per antenna branch. The chip takes the block through the
hand-off views of section 6, which make builds from the routed database.

2 Pins and budgets
==================

The pins sit on the edges listed below, with the budgets that the block's
constraints assume at the neighbouring blocks.

=================================  ======  ===========================================
Pins                               Edge    Budget outside the block
=================================  ======  ===========================================
tx_valid, tx_i, tx_q               North   365 ps of the core period, input
rx_in_valid, rx_in_i, rx_in_q      South   325 ps, input
rx_out_valid, rx_out_i, rx_out_q   South   325 ps, output
clk, rst_n, pclk, presetn          West    clocks driven by BUFx4, resets asynchronous
APB4, irq                          West    5 ns of the pclk period, each direction
scan_en, scan_in, scan_out         West    5 ns at the 10 ns shift clock
=================================  ======  ===========================================

Port budgets count from the mean clock arrival at the block's registers, so
the chip's clock tree must deliver clk to the block with the latency that
the neighbours assume. Every input is registered next to its pin and every
output comes from a register.

The mean arrivals from the clock pins to the registers of the block as
handed off are listed in section 6.2. The chip's tree should balance the
neighbours' registers against these.

3 Clocks and resets
===================

clk (1.2288 GHz) and pclk (100 MHz) are asynchronous. rst_n and presetn are
asynchronous, low active, and may be released in any order. rst_n must be
low for at least two core cycles. presetn must be low for at least two pclk
cycles. After rst_n rises the core holds its internal reset and then
clears the history (specification, section 3.4), so the first transmit
sample should come 330 core cycles after rst_n rises or later. In scan
shift both clocks are driven by the tester at 100 MHz and scan_en is high.
The pclk tree is delayed inside the block to the clk tree's mean arrival,
so the tester should drive both clock pins with one edge.

4 Power
=======

The supply pins are M7 straps, to be joined from M8. The drop budget inside
the block is 3% of the supply. The chip's own grid adds its drop on top, so
the chip must keep its share within what remains of its budget.

5 Test
======

Eight scan chains of about 2,145 flip-flops run from scan_in[i] to
scan_out[i]. Three of them pass from pclk to clk registers through a lockup
latch. The SRAMs are not in the chains, and their chip enables are held off
while scan_en is high.

6 Hand-off views
================

``make views`` writes the views below from a routed database of the block,
by default the one after the Vt-recovery ECO, into the views folder of the
build. The abstract, the two timing models and the SDC of each mode are
also kept in the repository under ``views/``, where ``make views-update``
refreshes them from a build. Each file starts with a header that names its
generator, and the views hold no date or path, so that a rebuild from the
same database and constraints gives the same bytes. The views are listed
below with their use at the chip.

==========================  =================================================  ======
View                        Use at the chip                                    Kept
==========================  =================================================  ======
``salema_pimc.lef``         Placement and routing. Signal pins on M4 (west)    yes
                            and M5 (north, south), supply pins VDD and VSS as
                            M7 straps. M1 to M7 are blocked over the whole
                            outline, so the chip routes across on M8 and up.
``salema_pimc_ss.lib``      Timing at SS (0.63 V, 100 C), with the SS cells    yes
``salema_pimc_ff.lib``      Timing at FF (0.77 V, 0 C), with the FF cells      yes
``salema_pimc_func.sdc``    Constraints of the functional mode                 yes
``salema_pimc_shift.sdc``   Constraints of scan shift                          yes
``salema_pimc.gds``         Stream-in of the layout. The SRAM banks have no    no
                            layout in the kit and stay empty cells.
``salema_pimc.v``           Netlist without taps, fill, decaps and supplies,   no
                            for simulation, timing and equivalence
``salema_pimc_phys.v``      Netlist with every cell and the supply pins, for   no
                            LVS
``salema_pimc_ss.spef``,    Extracted parasitics for flat timing of the chip   no
``salema_pimc_ff.spef``     (read with the instance path of each copy)
==========================  =================================================  ======

6.1 Timing models
-----------------

Each model is the block as one Liberty cell, written from the routed
database with the functional constraints and that corner's cell libraries
only. Each corner runs in a session of its own, because a model written
with both corners loaded takes in figures of the slow corner (section
6.2). The chip must likewise pair the SS model with the SS cells and the
FF model with the FF cells.

The models are written from an SDC without driving cells on any port, so
that no arc counts a port driver. The chip's own drivers, and the clock
tree that reaches clk and pclk, are timed by the chip. Setup and hold arcs
refer to the block's clock pins and already hold the block's 5% derate
(10% on the SRAM). Clock-to-output arcs do not, and the chip applies its
own cell derate to them as to any cell. scan_en and scan_in carry no
arcs, since the functional mode holds them low. scan_out keeps its
clock-to-output arcs, because the model leaves out exceptions that end at
a port, but the functional mode does not time it. Scan shift is timed at
the chip from the shift SDC with the netlist and SPEF. rst_n and presetn
carry a setup arc only, and the unread APB inputs (paddr[1:0], penable,
pprot) carry none.

A port's budget in section 2 counts from the mean clock arrival at the
block's registers, so the chip balances its clock tree against the mean
arrivals of section 6.2, not against the block's clock pins. Each model
also gives the earliest and latest arrival at the block's registers as its
clock tree paths. A change of the constraints or of the routed database
needs ``make views views-update`` before the views are committed again.

The project's constraints count the port budgets from each clock's mean
arrival at the registers through a helper of the sign-off installation.
The hand-off SDC stands alone: it names instead the register clock pin
that the routed database's own written constraints took as that
reference, and it sets no port driver. Both SDC files of the views in the
repository name the clock pins of g_cluster[1].u_cluster.live_mu[0] for
clk and u_apb.prdata[0] for pclk.

6.2 Check of the views
----------------------

``make check-views`` compares the views with the routed block. The
abstract must carry the DEF's outline and every pin of the DEF with its
direction, use and shapes. Each model must carry the same signal and
supply pins, and each port's arcs must fit the budget that the functional
SDC sets for its interface, counted from the mean clock arrival. Setup and
hold arcs are read at clock and data slews up to 40 ps, clock-to-output at
the SDC's load of 10 fF beside the pin's own capacitance, which the
model's load tables count. The session that writes each model also times
every port against the clock edge at the pins, and the slack that the
model gives there must agree with the block's own within 2 ps or 1% of the
arc. At each clock pin, the mean arrival must lie within the model's clock
tree paths, and the model's least period must equal the block's and fit
the clock's period. A missing file, an SDC command or Liberty group that
the check does not read, or a budgeted port without arcs fails the check.
``make check-views-fault`` runs the check on thirteen damaged copies (a pin
dropped from the LEF or the Liberty, a wider outline, a setup, hold or
clock-to-output arc moved out of its budget, a raised budget, the SS model
in place of the FF one, an FF model with the SS least period, a missing
model or record, an unread SDC command and an unread Liberty group), and
passes only if each of them fails it.

The figures below come from ``make views check-views`` on the database
that the views in the repository are built from: the block laid out from
the copy with the NLMS_SAT and clamp patches, after its Vt-recovery ECO
(run 13). The abstract equals that of releases 1.0 to 1.2 byte for byte:
it carries the 209 signal pins and the supply pins VDD and VSS, with all
281 pin shapes equal to the DEF's, on an outline of 388.800 x 97.200 um.
The models' slack agrees with the block's own within 0.5 ps at every
port. The
worst arcs of each interface and their margins against the budget are
listed below, in ps. For inputs the arcs are setup and hold, for outputs
the clock-to-output delay, late and early, with the cell derate.

======  ===========  =====  =========  =========  =========  ======  ======
Corner  Ports        Clock  Budget     Late arc   Early arc  Setup   Hold
======  ===========  =====  =========  =========  =========  ======  ======
SS      tx inputs    clk    365 ps     -78.8      254.4      150.3   90.0
SS      rx inputs    clk    325 ps     -113.7     250.3      225.1   94.1
SS      rx outputs   clk    325 ps     593.7      468.6      222.4   108.3
SS      APB inputs   pclk   5 ns       48.7       358.0      4348.9  36.4
SS      APB outputs  pclk   5 ns       681.9      522.5      4520.5  112.1
FF      tx inputs    clk    365 ps     -84.5      184.1      291.2   25.0
FF      rx inputs    clk    325 ps     -98.9      178.2      345.6   30.9
FF      rx outputs   clk    325 ps     333.9      271.3      347.0   46.1
FF      APB inputs   pclk   5 ns       16.6       187.8      4576.3  11.2
FF      APB outputs  pclk   5 ns       339.5      263.5      4667.5  48.4
======  ===========  =====  =========  =========  =========  ======  ======

The clock pins of the same models give the figures below, in ps at no
clock slew. The tree columns are the models' clock tree paths, the mean is
the mean arrival at the registers that the budgets count from, and the
least period is the model's, which equals the block's own.

======  =====  ==========  =========  ======  =============
Corner  Clock  Tree early  Tree late  Mean    Least period
======  =====  ==========  =========  ======  =============
SS      clk    328.8       382.7      352.4   808.4
SS      pclk   389.1       410.8      402.4   807.7
FF      clk    203.8       232.1      217.1   458.6
FF      pclk   200.5       210.8      207.0   485.9
======  =====  ==========  =========  ======  =============

Against release 1.2's models (332.9 and 384.8 ps at SS, 202.4 and 199.9 ps
at FF), the mean arrival of clk is 19.5 ps later at SS and 14.7 ps later at
FF, and that of pclk 17.6 ps later at SS and 7.1 ps later at FF, since the
new run built its clock tree anew (1,445 tree cells against 1,319).
Release 1.1's were 333.2 and 396.7 ps at SS and 201.0 and 205.8 ps at FF,
and release 1.0's 361.2 and 431.8 ps at SS and 219.7 and 222.7 ps at FF.
A chip that balanced its tree against an earlier release's mean arrivals
must move the block's clock pins by these amounts, or lose them from the
port budgets.

An FF model written with both corners loaded was also tried on release
1.0's block before its ECO. Its arcs equalled those of the FF model written
alone, but its least period of clk was the SS figure (798.0 ps against
441.6 ps), and the check fails it.

========================
Salema-PIMC verification
========================

1 Testbench
===========

The top-level testbench (pimc_tb) was written from the specification and the
interface by an engineer who did not write the RTL. It drives the ports at
the clock period that sign-off gives, configures the block over an APB4
driver, and compares every residual and every register read with the
reference model (pimc_model_pkg), which was written from the specification
before the RTL. The model runs 40 periods behind the ports, so that an
apply whose count has passed can be placed where the design took it, as
APPLIED_COUNT reports. A volatile register must equal a value that the model
held at some period start during the transfer.

The runs are listed below. Each has a watchdog and repeats from its seed.

==============  ===============================================================
Run             Content
==============  ===============================================================
workload        All clusters, search, NLMS (m = 3, DELTA = 4096) and loops on a
                synthetic PIM scenario; FIGURE sample_cycles, rx_latency_cycles
registers       Reset values, access, byte strobes, PSLVERR map, STATUS W1C,
                SEARCH_HIGH read order while the accumulators run
core_reset      Core reset alone in traffic and in a transfer, shortest rst_n
                pulse, access in the first pclk cycle after the reset (2 seeds)
apb_reset       APB reset alone in a transfer, access right after (2 seeds)
rx_phases       Every receive phase 0 to 9, bit-exact, with adaptation
delay_loop      Reassignment by apply, mu wraps both ways with NLMS on, both
                D bounds with DLL_BOUND
enables         Cluster and search disable and enable in traffic at every NLMS
                rotation position, core reset with clusters disabled
tx_gaps         Transmit gaps and off-phase tx_valid, STATUS.TX_PHASE and irq
apply           Counts in the future and in the past, marked registers only,
                firmware write against adaptation
envelope        Every envelope segment at each scale, full-scale saturation
==============  ===============================================================

2 Results
=========

The figures below come from sign-off runs on commit 8e3a94e (bench,
coverage and mutants, each in its own run).

=========================  ======================================
Item                       Result
=========================  ======================================
bench                      12 of 12 runs pass
bench_sample_cycles        10
bench_rx_latency_cycles    2
coverage                   99.6% of lines, 98.0% of branches
mutants                    45 caught, 3 proved equivalent, 5 survived
=========================  ======================================

The bench also passes in the team's simulator. It was seen to fail on a
port-level fault wrapper in eleven ways (latency, a value bit, a spurious
valid, the PSLVERR map, read data, irq, a missing pready, a transfer served
in reset, PRDATA with PSLVERR, SAMPLE_COUNT) and on a real RTL fault, where
a cluster disabled in mid-stream stalled the NLMS engine.

3 Surviving mutants
===================

The five survivors of the sign-off draw are listed below. They still need a
better test or a proof. Four invert a reset value of a register that appears
to be loaded before any use. That reading comes from the RTL and was not
proved.

=============================================  ============================================
Mutant                                         Reading
=============================================  ============================================
u_nlms.stream_slot reset value, bit 0          Loaded at the first window before use
u_loop.act_history reset value, bit 2          Shifted in before any use
u_cancel.pair_q reset value                    Loaded at the sum phase before the held sum
g_cluster[2].u_cluster.product_last reset      Loaded before use
Bank clock gate test enable inverted           The bank clock then runs in every cycle, but
                                               the chip enable still blocks the access; only
                                               power changes
=============================================  ============================================

4 Own checks
============

Sign-off does not trace scan chains, run the reset in four states or count
the Vt mix, so the project checks these with its own scripts. Each was seen
to fail on a damaged input, and ``make signoff`` runs each on its good and
damaged inputs. The results below are on the routed block of run 04.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - Content
     - Result
   * - Scan shift (make scan-sim)
     - Traces every chain of the final netlist against the stitch report,
       then flushes 0011 and random bits through all eight with pclk 300 ps
       ahead of clk and 300 ps behind it
     - 8 chains of 2,144 to 2,145 flops, 16 of 16 chain checks pass; six
       kinds of damaged netlist fail
   * - Reset in four states (make reset-sim)
     - RTL from X through both resets and about 40 periods with every
       cluster and the search disabled; every clock gate and bank enable,
       the cluster estimates into the sum and the control outputs
     - All known; 3 of 3 copies with a removed reset fail
   * - Vt mix and leakage (make check-targets)
     - Share of SLVT and RVT over placed standard cells without fill, tap and
       decap; TT leakage of cells and banks
     - SLVT 0%, RVT 60.0%, LVT 40.0%; 1.082 mW; the SLVT swap case fails
   * - Floorplan and scan (make check-floorplan)
     - Utilization at the floorplan, outline, bank row, keep-outs, pin
       sides, routing layers, chain count and balance
     - 7 of 7 pass; the fault case passes none of the 7

The scan simulation runs without delays, so only the tester's skew between
the clocks is seen there. Hold on the shift paths is judged by sign-off in
the shift mode. The check does not show that the banks stay disabled during
shift.

5 Not checked
=============

A STATUS set and a write-one-to-clear in the same core cycle cannot be
aimed at from the APB side, so that order is not tested at the top.
rx_out and prdata are not judged while their valid is low.

========================
Salema-PIMC verification
========================

1 Testbench
===========

The top-level testbench (pimc_tb) was written from the specification and the
interface document, apart from the RTL. It drives the ports at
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
                synthetic PIM scenario; FIGURE sample_cycles, rx_latency_cycles,
                cancellation_db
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

The block is laid out from a copy whose RTL, model and bench carry the
patches of eco/ and eco/clamp, since the frozen bench and model stand
as they are. The copy's bench adds the runs below. Its design file holds
workload, registers, the reset runs at their first seed, rx_phases,
delay_loop, enables, tx_gaps, apply, envelope, nlms_flag and nlms_clamp;
sign-off runs the reset runs at seed 2 and nlms_divergence at seeds 1, 3,
17, 34, 40, 44 and 47 beside them.

===============  ==============================================================
Run              Content
===============  ==============================================================
nlms_flag        A clipped commit sets NLMS_SAT and irq, four discards by apply
                 set nothing, a zero step, the write-one-to-clear and its race
                 with a set, byte lanes
nlms_clamp       Commits from -2^17 in either part with a step of 388,096,
                 which the narrowing cuts down to 2^18 - 1 (flag and irq set),
                 the mirror from 2^17 - 1, and the same update discarded by an
                 apply at T + 3, T + 6 and T + 7 (flag clear)
nlms_divergence  The workload with NLMS_SAT cleared at period 3,000 and read
                 at 4,000; set at every diverging seed and at no converging one
===============  ==============================================================

2 Results
=========

The figures below come from sign-off of the block laid out from the
patched copy, on a clean checkout of commit b76c82f (run 13), whose bench
carries the runs of section 1 and the patched copy's.

=========================  ======================================
Item                       Result
=========================  ======================================
bench                      12 of 12 runs and 9 extra runs pass
bench_sample_cycles        10
bench_rx_latency_cycles    2
bench_cancellation_db      11.15
coverage                   99.7% of lines, 98.1% of branches
mutants                    90% of the draw and of the control
                           mutants; 5 survivors (section 3)
=========================  ======================================

The bench also passes in the flow's simulator. It was seen to fail on a
port-level fault wrapper in eleven ways (latency, a value bit, a spurious
valid, the PSLVERR map, read data, irq, a missing pready, a transfer served
in reset, PRDATA with PSLVERR, SAMPLE_COUNT) and on a real RTL fault, where
a cluster disabled in mid-stream stalled the NLMS engine.

2.1 Workload cancellation
-------------------------

The workload run measures the block's cancellation as the receive-in power
over the residual power on rx_out, summed over the 500 receive samples of
periods 3500 to 3999 and given in dB. It prints the result as
``FIGURE cancellation_db`` and fails below 6.0 dB. The receive-in power
includes the receive noise, so the figure cannot exceed the ratio of
receive-in power to receive noise power (37.3 dB at seed 1). The scenario
is listed below.

=======================  ====================================================
Parameter                Value
=======================  ====================================================
Clusters                 3 (from the ID register), D = 14, 91 and 2 with
                         mu = 512, 512 and 0
Search delays            18, 95, 6 and 594
NLMS                     m = 3, DELTA = 4096
Delay-locked loop        On, step 2
Envelope scale           2, PWA_B[g] slope 4096 and offset 4096 g (gain
                         p / 2), PWA_A at reset
NCO                      NCO_FCW = 3 x 2^18 (3/64 of a turn per sample)
Transmit                 Uniform noise of +/-9000 per part through the filter
                         (1 2 4 6 7 6 4 2 1) / 16
Receive terms            Third order at 24.25 samples, gain (1400, -800)/4096;
                         third order at 101.5, (-500, 700)/4096; linear at 12,
                         (60, 90)/4096; third order at 600.75, (200, 150)/4096.
                         Each term is x min(\|x\|^2, 2^28) / 2^27 (third
                         order) or x (linear) of transmit sample x, rotated by
                         the NCO phase of that sample, and a fractional delay
                         interpolates linearly between neighbouring samples,
                         each step rounded down.
Receive noise            Uniform, +/-20 per part
Receive phase            Drawn from the seed (8 at seed 1)
Length                   4000 periods, cancellation over the last 500
=======================  ====================================================

The testbench also sums the reference model's own residual over the same
receive samples and reports the model's figure beside the design's. The
figures below were taken with the simulator on the bench of commit
34afab9 and, for seed 1, by sign-off in Verilator.

==========================================  ===================  ==================
Run                                         Figure               Source
==========================================  ===================  ==================
Model, seed 1 (receive phase 8)             11.15 dB             Simulator and
                                                                 sign-off
Design, seed 1                              11.15 dB, every      Same runs
                                            residual bit-exact
Model, the 43 seeds from 2 to 48 that       6.63 to 14.40 dB     Simulator
converge
Model, seeds 34, 40, 44 and 47              -26.2 to -23.1 dB    Simulator
==========================================  ===================  ==================

The bar of 6.0 dB lies 5.15 dB under the model's figure at seed 1, and
below the model's figure at every seed up to 48 that converges. It
replaces a bar of 3 dB on the reduction of residual power. The model
diverges at seeds 34, 40, 44 and 47, and the design follows it bit for bit,
so the workload fails at those seeds. The scenario's step m = 3 lies
outside the supported range (specification, section 7.2). The same
scenario at m = 4 with DELTA = 1, 256 and 4096 converged at every seed
from 1 to 48, at 10.68 to 19.16 dB, in the model and the design alike
(run 09). The failure at m = 3 is
listed in section 5. The third-order term at 600.75 samples has no cluster
when three clusters are built, and it limits the figure. Without that term
the model reaches 22.0 dB at seed 1. The bar was seen to fail with NLMS
step m = 10 in place of 3 (4.48 dB, which the former bar let pass) in both
simulators, with NLMS disabled (0.00 dB) and with an empty measurement
window.

3 Surviving mutants
===================

Five mutants of the sign-off draw survive the bench. Sign-off runs of the
mutants check alone on commits dfdaad9 and b9c2978 drew the same five as the
runs of section 2, with the numbers below. Each is proved in section 3.2 not to
change the ports of the block, so no test can catch it. The RTL and the draw
are unchanged. Sign-off still counts the five as survivors, since its own
proof leaves a mutant that is undecided after about a minute as one.

The mutants are listed below as the patches in ``tests/mutants`` apply them.
Mutants 13 and 98 do not touch a reset value.

====  =====================================  ======================================
No.   Register or pin, RTL line              Change
====  =====================================  ======================================
6     u_nlms.stream_slot,                    Resets to 1 instead of 0 (bit 0 of the
      pimc_nlms.v:117                        reset constant inverted)
13    u_loop.act_history,                    Bit 2 of the next value inverted in
      pimc_loop.v:458                        every cycle, so bit 2 is 1 in reset
                                             and toggles in every cycle between
                                             period ends
17    SE of u_hist.g_bank[0].u_gate,         Test enable of bank 0's clock gate
      pimc_clock_gate.v:12                   inverted, so with scan_en low the
                                             gate is open in every cycle
98    u_cancel.pair_q[1],                    Write enable of pair_q[1] inverted.
      pimc_cancel.v:106                      It loads its sum in every cycle but
                                             phase 8, and also in reset, where
                                             this write comes after the reset's
                                             and wins
103   g_cluster[2].u_cluster.product_last,   Resets to 1 instead of 0
      pimc_cluster.v:721
====  =====================================  ======================================

3.1 Why the ports do not change
-------------------------------

Mutant 6. stream_slot is loaded at every stream start, and only then does a
stream write the window store. Before the first start it reaches in_slot,
gain_sum_slot and power_done_slot only while in_valid and the done flags are
low, where nothing reads them.

Mutant 13. A period has ten cycles, so bit 2 toggles nine times between two
period ends, and the value that shifts into bit 3 at a period end is the one
written. Only at the first period end after a reset does bit 3 take a wrong
value, which reaches act_history[4] at the second and is used at the third.
There err_valid, which gates it into armed, is still low, since the first
error is valid after the fourth period end.

Mutant 17. The bank's chip enable is the gate's own enable, so with the gate
open in every cycle the bank still reads and writes only when it is
accessed, and its read data hold in between. In shift the chip enable is
held off whatever the gate does.

Mutant 98. pair_q[1] holds cluster 2's masked estimate. The mutant loads it
at the end of phase 7 and holds it through phase 8, where the RTL loads it.
Cluster 2's estimate changes only at its turn at the end of phase 6 and the
mask only at a period end, so both load the same value before the held sum
takes it at the end of phase 9. The loads in other phases and in reset are
overwritten before that.

Mutant 103. After a reset the mutant's product_last is 1, so estimate_ready
rises once and estimate_done takes the accumulator, which has no reset and
may still hold the last window's sum. That value reaches est_i of cluster 2
two turns later, so the cluster's own port does change (bounded model
checking saw it 33 cycles from a start of zeros). The canceller sums
cluster 2 in period P + 3 only if it was enabled in period P, at least three
period ends after the reset. Its enable changes only at a period start, so
its clock runs through period P and its window arrives in phase 6 of P. That
window's estimate replaces the stale one in estimate_done in phase 5 of
P + 2, and the turns of P + 2 and P + 3 pass it on to est_i before the sum
in phase 8 of P + 3.

3.2 Proofs
----------

Mutant 17 is proved on the whole block by the equivalence checker, register
by register, with the bank model of the sign-off configuration inside the
design, scan_en held low and pulses on clocks and resets not looked for
(``tools/mutant_proof.sh``).

The other four are proved unit by unit with Yosys and ABC
(``tests/mutants/prove.py``). Each unit is built twice, as written and
mutated, on common inputs, from a start of zeros as in sign-off's own
proofs, with the reset free in every cycle. Every clock gate is taken as a
load enable, which is how the kit's latched gate acts at a clock edge. Step A
proves a relation between the two copies, for mutant 103 as a chain of six
lemmas, each under the ones before it, and step B proves the outputs equal
while the relation holds. Where a unit's inputs must keep an order, the
order is assumed, and each assumption is proved as a guarantee of the unit
that drives those inputs in the top, written from the same terms. Before the
steps, bounded model checking must reach a cover under the assumptions and
see the mutant differ from the RTL, so that neither the assumptions nor the
patch can leave a proof empty. A step is decided only by ABC's status 1 for
a proof or 0 for a counterexample, and a counterexample counts only from a
try that keeps the assumptions.

The guarantees are listed below. All units are built with three clusters,
as in the top.

=====================  ================  =========================================
Guarantee              Unit              Content
=====================  ================  =========================================
seq_order              pimc_seq          Phase 0 to 9 in order while running,
                                         never running in the cycle after a
                                         reset, seq_start only while idle
regs_enable_steady     pimc_regs         Cluster enables change only after a
                                         reset, while the sequencer waits, or at
                                         the end of phase 9 (assumes seq_order)
hist_window_arrival    pimc_hist         Window of cluster 2 exactly five cycles
                                         after a phase 1 with no reset between
                                         (assumes seq_order)
cluster_estimate_turn  pimc_cluster, 2   Estimate of cluster 2 changes only after
                                         a reset or its turn in phase 6
cancel_error_start     pimc_cancel       err_valid low until the fourth period
                                         end after a reset (assumes seq_order)
=====================  ================  =========================================

The results below come from one run of ``make mutant-proof`` on the RTL of
commit dfdaad9 (unchanged in b9c2978), which passed in 18 minutes. Each
proof was also run with a fault case of its own in place of the mutant
(``tests/cases/mutant_faults``), written to change the ports, and failed
there, as the last column shows. For mutant 98 this was ``make mutant-proof
MUTANT_CASE=cancel_pair_q``, which failed. For mutants 6 and 103 bounded
model checking found no difference at the outputs within its 300 s, so only
the failed step is shown. With the window arrival of cluster 2 taken out of
its assumptions, lemma 4 of mutant 103 fails at frame 40, so that assumption
carries the proof.

====  ==================================  ========================  ====================
No.   Proof                               Result                    Fault case
====  ==================================  ========================  ====================
6     pimc_nlms: slots agree where a      Proved, steps A and B     Step A disproved
      write or done flag uses them
13    pimc_loop: armed agrees             Proved, steps A and B     Outputs differ at
      (seq_order, cancel_error_start)                               frame 69
17    Whole block                         Proved, exit 0 with a     Not equivalent,
                                          checked certificate       exit 1
98    pimc_cancel: held sum agrees        Proved, steps A and B     Outputs differ at
      (seq_order, cluster_estimate_turn)                            frame 42
103   Cluster 2 with the canceller: pair  Proved, six lemmas and    Lemma 0 disproved
      sums agree (seq_order,              step B
      regs_enable_steady,
      hist_window_arrival)
====  ==================================  ========================  ====================

The proofs leave the following unchecked. A power-up state that the inputs
cannot reach from zeros is not covered, while a reset in mid-traffic is. The
units are taken to be wired as in the top, with one core reset and the
sequencer's outputs to each, which was read from the RTL and not proved. The
gate cell itself is not in the unit proofs. The equivalence checker gave no
answer on mutant 6 in its reset mode (exit 2 after 733 s of a 900 s budget),
and it was not run on mutants 13, 98 and 103.

4 Own checks
============

Sign-off does not trace scan chains, run the reset in four states or count
the Vt mix, so the project checks these with its own scripts. Each was seen
to fail on a damaged input, and ``make signoff`` runs each on its good and
damaged inputs. A damaged input counts as caught only where the check
fails with its own failure message. The results below are on the block
laid out from the patched copy and, where marked, on its ECO'd block, from
``make signoff`` on a clean checkout of commit b76c82f (run 13).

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
     - 8 chains of 2,158 flops, 16 of 16 chain checks pass, on both
       blocks; eight kinds of damaged netlist fail, among them one with a
       synthesized clock gate's test enable tied low
   * - Bank enables in shift (make scan-sim)
     - ce_in and we_in at the pins of all eight fakeram_256x64 banks,
       through both flushes of the scan shift simulation
     - 8 of 8 banks pass with ce_in low in all 4,930 cycles, on both
       blocks; the copy with the scan_en hold-off removed fails all 8
   * - Reset in four states (make reset-sim)
     - RTL from X through both resets and about 40 periods with every
       cluster and the search disabled; every clock gate and bank enable,
       the cluster estimates into the sum and the control outputs
     - All known on the patched copy (945 core and 90 APB cycles); 3 of 3
       copies of the frozen RTL with a removed reset fail
   * - Size, Vt mix and leakage (make check-targets)
     - Placed standard cells against the ceiling of the specification's
       limits; share of SLVT and RVT over placed standard cells without
       fill, tap and decap; TT leakage of cells and banks
     - 102,832 cells; SLVT 0%, RVT 64.6% (80.3% after the ECO); 1.079 mW
       (1.064 mW after the ECO); the bad input fails all four
   * - Routed timing (make check-routed)
     - Worst setup and hold slack of the routed block at each scene in the
       flow's timer, against the routing stage's setup margin of 5 ps and
       0 ps of hold
     - 8 of 8 pass (setup +5.36 ps at func_ss, hold +10.31 ps at FF); the
       fault case, with a tenth of the period and 30 ps of setup
       uncertainty and 50 ps of hold uncertainty, fails setup at SS and
       hold at every scene
   * - Floorplan and scan (make check-floorplan)
     - Utilization at RTL freeze, outline and its fixed size, bank row,
       keep-outs, pin sides, routing layers, chain count and balance
     - 8 of 8 pass, on both blocks; the fault case fails, and so does a
       placed design on a 372 x 94 um die
   * - NLMS unit against release 1.0 (make freeze-proof)
     - From reset, no slot register of 1.0 leaves the four slots, and the
       present unit's outputs equal 1.0's (run 07)
     - 2 of 2 proved; the fault case slot_past_end fails
   * - ECO margin (make slack-compare)
     - The flow's setup slack against sign-off's at every endpoint of the
       routed block; the ECO's margin must cover the most that the flow
       reads above sign-off
     - 22 ps, covered by 30 ps; an empty flow table fails
   * - Hand-off views (make check-views)
     - Abstract against the DEF, timing models against the port budgets
       and the block's own slack (doc/integration.rst, section 6.2)
     - Pass on the ECO'd block; 13 of 13 damaged copies fail
   * - Surviving mutants (make mutant-proof)
     - The proofs of section 3.2
     - 5 of 5 proved; each fault case fails
   * - Spare reach (make spare-reach)
     - Largest distance from a standard cell to its nearest spare module,
       with every module whole and every spare RVT (run 10)
     - 19.25 um against 25 um; 5 of 5 damaged DEFs fail
   * - Patched copy (make eco-sources, make clamp-sources)
     - The patches of eco/ and then eco/clamp apply to a copy of the frozen
       sources without fuzz
     - Applies; a damaged patch stops the build
   * - Metal-only patches (make eco-trial, make meco, make clamp-metal;
       outside make signoff since run 12)
     - The register comparison of the base and the patched netlist (no
       register removed or renamed, none new behind a clock gate); a SAT
       proof of every form, cut point and equal net that the patch takes
       (scripts/eco_prove.py); no cell changed, moved or added in the
       patched database, and no new net on an old name; and the patched
       database's netlist against the patched RTL's on random states
     - Pass on release 1.2's patch (run 11); make eco-faults: a patched
       netlist that lost a base register, a patch that moves a spare cell
       and the unpatched block offered as patched all fail, and of a true
       and a false claim the proof holds the first and refutes the second
       with a counterexample. The clamp's third try passed its verify and
       missed setup (run 12); make clamp-metal-faults: the NLMS_SAT patch
       applied a second time stops on its first net

The scan shift simulation also watches the chip enable (ce_in) and write
enable (we_in) pins of every bank through both flushes. Both are active
high on the macro. A bank fails when its ce_in is high or unknown at any
moment of a cycle, or when a write strobe (ce_in and we_in both not low)
is seen, and the run fails when fewer than eight banks or their pins are
found. The specification holds only the chip enables off in shift, so
we_in follows the scanned write register there. It is high in 3,688 of the
4,930 cycles and is reported without deciding the result. The damaged copy
(SCAN_FAULT=bank_enable) ties the scan_en input of each bank's hold-off
gate to its functional value, and all eight banks then fail with ce_in
high in 3,614 to 3,701 cycles.

The scan simulation runs without delays, so only the tester's skew between
the clocks is seen there. Hold on the shift paths is judged by sign-off in
the shift mode.

5 Not checked
=============

The workload's NLMS diverges at 4 of the 48 seeds tried (section 2.1), in
the model and the design alike, and the bench runs seed 1 only.

A STATUS set and a write-one-to-clear in the same core cycle cannot be
aimed at from the APB side, so that order is not tested at the top.
rx_out and prdata are not judged while their valid is low.

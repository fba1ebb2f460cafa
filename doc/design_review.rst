=========================
Salema-PIMC design review
=========================

1 Scope
=======

Before design work the plan was checked against the requirements by working
concrete cases through it, and only faults shown by a failing case were
kept. A second set of cases was later raised by reading the plan and the
requirements. Each finding is listed below with
its failing case, its severity, the fix taken and the test or run that
covers it. Bench runs are named as in design.json (test=NAME), and layout
runs by their record in runs/.

2 Findings
==========

The findings of the first review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The held estimate updates at a fixed phase while the receive sample
       comes at any phase, so for some phases the residual was paired with
       the regressors of the wrong period and NLMS diverged.
     - Serious
     - The held sum carries its window tag, the residual inherits it, and
       NLMS, loops and search pair the error by tag (specification, 3.3
       and 7.1). The receive phase is an input of the model.
     - test=rx_phases (every phase 0 to 9, bit-exact)
   * - DR-2
     - A loop wrap or an NLMS commit lands while a later cluster is still
       interpolating, so half a window uses the new setting.
     - Moderate
     - Each cluster takes D, mu, coefficients and enable in force in its
       window's period, and settings change only at period starts
       (specification, 6.1).
     - test=delay_loop (mu wraps both ways with NLMS on)
   * - DR-3
     - The NLMS regressor-to-commit delay exceeds the update interval and
       the update rings at large steps.
     - Moderate
     - A commit is used from the next window read. The capture-to-use
       delay is seven periods and the model has the same delay. The
       largest step stable for every gain floor is m = 4; m = 3 needs
       DELTA of at least 4096 (specification, 7.2).
     - test=workload at m = 3 with DELTA = 4096 (it diverged with small
       DELTA, which set the stated limit); the other runs use m = 4
   * - DR-4
     - At normal back-off most samples fall in envelope segment 0.
     - Moderate
     - CTRL.SCALE shifts I^2 + Q^2 by 0 to 3 bits with saturation before
       the segment select (specification, 4).
     - test=envelope (every segment at every scale, saturation)
   * - DR-5
     - A gated cluster gets no clock during its synchronous reset, and a
       disabled cluster is still summed.
     - Serious
     - Gates are open in reset, in scan shift, while enabled and for 80
       cycles after a disable. The sum masks a cluster by the enable of
       its window's period (specification, 9.4).
     - test=enables; the four-state reset simulation (make reset-sim, every
       gate enable, bank enable and cluster estimate known after reset with
       all clusters and the search disabled; make reset-sim-fault)
   * - DR-6
     - A short core reset is missed by the APB side, and a refused request
       is replayed after the reset.
     - Serious
     - The core reset is stretched to 64 cycles, a core-in-reset flag
       crosses to pclk, the APB side withdraws and answers PSLVERR, and the
       core accepts a request only after seeing it low (specification, 9.2).
     - test=core_reset; test=apb_reset
   * - DR-7
     - A schedule slaved to tx_valid stops in a transmit gap.
     - Serious
     - The sequencer runs freely after the first transmit valid. A period
       without a sample writes a zero word and an off-phase valid is
       dropped and flagged (specification, 3.1).
     - test=tx_gaps
   * - DR-8
     - mu wraps while D is held at its bound, a one-sample jump.
     - Moderate
     - At a bound mu saturates, the loop holds and DLL_BOUND is set
       (specification, 6.5).
     - test=delay_loop (both bounds)
   * - DR-9
     - 18 x 16 products do not fit one SS stage without SLVT.
     - Serious
     - Products wider than about 10 x 10 take two stages. SLVT is used
       only where timing needs it and the Vt counts are reported at every
       placement.
     - Placed timing run in runs/, and sign-off of the routed block with
       no SLVT cell (run 03: setup +28.3 ps at SS)
   * - DR-10
     - The cluster and NLMS cell estimates leave out the arithmetic.
     - Serious
     - The derivative and loop run round robin. NUM_CLUSTERS is set from
       the first synthesis.
     - First synthesis record in runs/
   * - DR-11
     - Bank channels too narrow for tap cells.
     - Moderate
     - 20 um channels and pairs abutting back to back.
     - signoff --early tap check and the floorplan check, in CI
   * - DR-12
     - SRAM power understated for the IR analysis.
     - Moderate
     - Bank clocks are gated to their accesses and the IR budget adds
       2.0 mW an SRAM.
     - signoff power and ir on the routed design (run 03: 93.8 mW with
       26.6 mW in the banks, static drop 0.49%)
   * - DR-13
     - An apply count in the past waits a full wrap.
     - Moderate
     - The count is compared by signed difference (specification, 8).
     - test=apply

3 Second set of cases
=====================

The second set of cases and their outcome are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With three clusters, or with clusters disabled, the loop's turn
       returns before the 32-cycle derivative of the last turn ends.
     - Serious
     - The loop rotates over L = max(4, N) periods and a disabled
       cluster's turn stays idle. NLMS has its own rotation over N
       (specification, 6.5 and 7.2).
     - test=enables; test=delay_loop
   * - R2-2
     - Applying a change to one cluster copies the whole shadow set and
       overwrites adapted coefficients and delays of the others.
     - Serious
     - Each shadow register is marked when written and only marked
       registers are applied (specification, 8).
     - test=apply
   * - R2-3
     - A cluster's clock stops with its last window half processed.
     - Serious
     - The gate stays open for 80 cycles after a disable and the
       configuration registers run on the ungated clock (specification,
       9.4).
     - test=enables
   * - R2-4
     - Two reads of a running 40-bit accumulator combine halves of
       different values.
     - Moderate
     - A low-word read captures bits 39:32 into SEARCH_HIGH (interface,
       2.2).
     - test=registers
   * - R2-5
     - A core reset during an APB read returns zero data without PSLVERR.
     - Serious
     - The core's read data register is not reset and changes only when a
       new request is accepted (specification, 9.3).
     - test=core_reset

4 Findings for release 1.1
==========================

The power and area recovery after release 1.0 was checked against the
same requirements before layout. The findings and the tests that cover
them are listed below. Runs 07 and 08 are the run records of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - The floorplan sized the die from each netlist's area at 52%, so a
       smaller netlist moved the outline, the LEF and the pins, and the
       die-area goal still passed.
     - Serious
     - Die and core are the fixed numbers of RTL freeze in the floorplan
       settings. The floorplan check holds 52% against the area at
       freeze, checks the outline itself and reports the netlist's own
       utilization.
     - check-floorplan on the 1.1 layout (51.3% for the netlist), and
       tests/cases/outline_fault.tcl (a 372 x 94 um die), which fails it
   * - DR-15
     - Synthesized clock gates behind the RTL's gates, on port registers
       or with a tree behind them upset skew, port timing and hold.
     - Serious
     - Port registers stay ungated, no gate lies behind an RTL gate, at
       most 16 bits share a gate, the test enable is scan_en, and the tree
       balances gated and ungated sinks.
     - Sign-off skew and hold in both modes on the 1.1 layout, the clock
       figures against 1.0 in run 08, scan-sim and its gate_enable fault
   * - DR-16
     - Keeping every register as written and in its polarity leaves every
       enable a multiplexer and every QN inverter in place, while dropping
       the settings wholesale merges registers that the checks pair.
     - Serious
     - Only the gating and polarity settings were relaxed, names and the
       keep policy stay. Complemented storage was tried three ways and
       did not pay, so the polarity rule stays as in 1.0.
     - Equivalence proof and sign-off's equiv and rtl on the 1.1
       netlists, and the register record's count of complemented
       registers (0), run 08
   * - DR-17
     - Judged at placement, clock gating hides its tree, skew and hold
       costs, and the cells that removed inverters would need.
     - Moderate
     - Each change was judged on the routed block, after clock tree
       synthesis and hold repair, with sign-off's workload power against
       1.0 at the same stage.
     - Run 08, section 2
   * - DR-18
     - The Vt ECO's 35 ps margin came from one comparison of the two
       timers on 1.0's database.
     - Moderate
     - The margin is set again from the flow's and sign-off's slack over
       every endpoint of the 1.1 routed block, gating checks included.
     - Run 08, section 5, and SIGNOFF PASS of the ECO'd 1.1 block

5 Findings for release 1.2
==========================

Spare cells and the NLMS_SAT flag as a metal-only ECO were checked against
the same requirements before layout. The findings and the tests that cover
them are listed below. Runs 09 to 11 are the run records of this work,
released as 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - The clip of an adapted coefficient happens in each cluster, one
       coefficient a cycle, and an apply can still discard the commit, so
       a single sticky bit in the register file cannot see it.
     - Serious
     - Each cluster holds a pending bit that a taken, clipped step sets
       and the end of the update clears, and sends an event to the
       register file, as DLL_BOUND does. The patched RTL was synthesized
       before the base closed.
     - test=nlms_flag of the patched bench (a clipped commit, four
       discards, a zero step, the set and clear sweep), sign-off's bench
       on the patched copy, and the netlist difference in run 10
   * - DR-20
     - The Vt ECO spends the slack that the patch needs, and the patch may
       not resize or swap a cell.
     - Serious
     - The clip settles at the end of the block's critical path, so the
       base is closed with 140 ps of extra setup margin on the registers
       whose cones the patch taps (run 11, section 2). The Vt ECO keeps
       every cell behind the trial patch's taps and swaps with the
       patch's loads on the tapped nets, and the patch proper takes the
       trial's spares and wires (run 11, section 4).
     - make eco-trial and make meco (run 11): setup +2.38 ps and hold
       +5.05 ps in the flow's timer on the patched block, +76 ps or more
       into every patched register; sign-off of salema_pimc_meco (run 11,
       section 7)
   * - DR-21
     - A pending bit behind the cluster's clock gate holds where an
       ungated spare flop loads, so equiv and rtl find a difference.
     - Serious
     - Every new register is on the ungated clk, with its enable written
       as logic.
     - The register comparison of make eco-trial (no new register behind
       a gate); sign-off's equiv and rtl on the patched block (run 11,
       section 7)
   * - DR-22
     - A spare flop renamed to its RTL name reads as a changed clock tree.
     - Moderate
     - The 16 renamed spares are listed under frozen.except in
       salema_pimc_meco.toml, with their reason.
     - Sign-off's frozen check of salema_pimc_meco: 7 of 7 items, with the
       32 name changes that the exception allows (run 11, sections 4
       and 7)
   * - DR-23
     - Inserting NLMS_SAT into status_sticky renames every DLL_BOUND
       register.
     - Moderate
     - NLMS_SAT and the cluster bits are registers of their own names.
     - The register comparison of the patched netlist against the base:
       16 registers added, 2 changed (irq_status, own_rdata[3]), none
       renamed or removed (run 10)
   * - DR-24
     - A grid that keeps spares out of the channels leaves the bank row's
       registers beyond reach.
     - Moderate
     - The grid covers the bank row, with a module at the south end of a
       channel that has none.
     - make spare-reach (19.2 um on the routed base of run 11, limit
       25 um) and its five fault cases, in make signoff and CI

6 Findings for the clamp
========================

The clip that NLMS_SAT missed, its mend, the metal-only tries and the new
run were worked through the same cases. The findings and the tests that
cover them are listed below. Run 12 is the run record of this work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - A part at -2^17 with a step of 2^18 or more: the narrowed step
       gives a sum of 2^17 - 1, so the committed clip does not set
       NLMS_SAT.
     - Serious
     - The engine marks each part that the narrowing cut down, and the
       cluster counts a taken, marked step as a clip. A step raised to
       -2^18 leaves every sum below -2^17, which the sum shows.
     - test=nlms_clamp of the clamp copy (fails before the mend, passes
       after); sign-off's bench on the new run (run 12)
   * - DR-26
     - A second metal-only patch takes a spare that the first one used, or
       names a new net as the first one did and joins the two.
     - Serious
     - A spare is free only while its data inputs are tied; a patch's nets
       take a prefix of their own, and the patch stops on a name that the
       database holds.
     - make clamp-metal-faults (the NLMS_SAT patch applied twice stops on
       its first net); the verify of the third try (run 12, section 3)
   * - DR-27
     - The mark of the real part settles at the end of the engine's
       critical path with 7 ps of slack, so no spare-cell patch can take
       it without a setup miss.
     - Serious
     - The block is laid out anew from the clamp copy, after three
       metal-only tries missed.
     - Run 12, sections 3 and 4; sign-off of salema_pimc_clamp_vt
   * - DR-28
     - The new run's routed block missed setup at one endpoint, since
       routing and extraction took 17 ps more than global route's estimate
       there, and the routing stage neither repaired nor checked its
       result.
     - Serious
     - The routing stage repairs setup and hold on the extracted routes,
       and the flow stops before GDS and the Vt ECO unless the routed
       block keeps 5 ps of setup and meets hold in the flow's timer. The
       Vt ECO refuses a block that misses and only recovers leakage.
     - make check-routed and its fault case; sign-off of
       salema_pimc_clamp (run 13)
   * - DR-29
     - nlms_clamp makes thirteen runs in the copy's design file, one more
       than the bench may hold.
     - Minor
     - The divergence run at seed 34 moves to the extra runs of the
       sign-off configurations.
     - Sign-off's design check on the clamp copy (run 12)

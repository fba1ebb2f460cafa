# Salema-PIMC

Salema-PIMC is the passive-intermodulation canceller for one receive branch
of an FDD radio-unit chip, which carries eight of them. It forms two
nonlinear basis streams from the transmit samples, filters them in three
adaptive cluster engines at programmed delays (cubic Farrow fractional delay,
delay-locked loop, proportionate NLMS), and subtracts the estimate from the
receive stream. It is one flat ASAP7 block, `salema_pimc`, with eight
256 x 64 SRAMs, at a core clock of 1.2288 GHz.

![Routed design, cells coloured by unit](doc/images/layout_units.png)

The picture shows the hand-off database of release 1.2, the routed block
after its Vt-recovery ECO and the metal-only ECO of NLMS_SAT (run 11): the
bank row at the north edge, clusters 0 and 1 (red, orange) in the west,
NLMS (blue) and the loop engine (purple) in the middle, cluster 2 (yellow)
and the search correlator (magenta) in the east, basis and NCO (green) in
the north-west. Below, the same block dimmed, with its 46 spare modules
(cyan) and the 103 spare cells that the patch used (magenta). Both are
drawn from the final DEF by `scripts/layout_picture.py` (`make picture`).

![Spare modules and the spares that the patch used](doc/images/layout_spares.png)

## Status

**Release 1.2 is commit c379dfa** (tag release-1.2). The release run of
the patched block on that commit, `signoff run
signoff/salema_pimc_meco.toml --release`, gave **SIGNOFF PASS** with
31 checks passed, the record check among them, and nothing open (run 11,
section 8). Before it, `make signoff` on a clean checkout of commit 13cdfc4, into an empty build folder, rebuilt the block
from synthesis to GDS, its Vt-recovery ECO and the metal-only ECO in 227
minutes, passed all 37 of its steps (the project's own checks and their
fault cases, the freeze and mutant proofs, the trial patch and the patch's
fault cases, both ECOs, the views) and gave SIGNOFF PASS with `--record`
for salema_pimc (28 checks), salema_pimc_vt (29 checks) and
salema_pimc_meco (30 checks) (run 11, section 7). Commit c379dfa adds to
13cdfc4 only a probe beside the flow in tools/ (the patch's cone proofs
again in the equivalence tool), which no build step runs. The commits
after c379dfa change documents and let the patch's match take the
equivalence tool as its prover beside the flow (`ECO_PROVER`, which the
flow leaves unset, so its match is unchanged). Figures below come from that
clean-checkout run.

Release 1.2 gives the block 1,012 spare cells in 46 modules and adds the
NLMS_SAT status flag (STATUS bit 3) as a metal-only ECO on them: spare
cells, existing nets and metal alone, with no cell added, removed, moved,
resized or swapped, and the base layers, pins, outline, ports and clock
tree unchanged (sign-off's frozen check). The flag is sticky and
write-one-to-clear, set when a committed coefficient update clipped, and
IRQ_ENABLE bit 3 puts it onto irq; firmware clears it after the NLMS has
settled, so that it marks divergence (specification, section 7.2; run 09).
The change to RTL, model and bench lives as patches in eco/, which make
applies to a copy; rtl/, tb/ and model/ stay those of the frozen base.

What changed against release 1.1, and what it costs:

- Spare modules of 22 RVT cells on a 30 um grid, placed after global
  placement, stitched into the scan chains (8 x 2,155 flops); every cell
  lies within 19.2 um of a module (`make spare-reach`).
- The base is closed with 140 ps of extra setup margin on the registers
  whose cones the patch taps, since the clip that the flag captures settles
  at the end of the block's critical path (run 11, section 2).
- The Vt ECO keeps the cells behind the patch's taps and swaps with the
  patch's loads on them; the metal-only ECO is a scripted stage (`make
  eco-trial`, `make meco`) whose every logic choice is proved (run 11,
  sections 3 and 4).
- Cost against release 1.1, sign-off figures of the handed-off block: 2,709 more placed cells (102,985 against 100,276), setup +9.4 against +16.0 ps, hold +8.2 against +10.0 ps, workload power 86.79 against 86.64 mW, RVT 78.1% against 79.5%; IR drop 0.54% against 0.59%.

The targets of the specification are listed below against release 1.2's
block, after both ECOs, with the run of each figure and release 1.1's in
brackets. All come from the clean-checkout `make signoff` of commit
13cdfc4 (run 11, section 7).

| Target (specification) | Limit | Release 1.2 (1.1) | Run |
|---|---|---|---|
| Core clock | 813.8 ps at SS, 5% OCV | setup +9.4 ps, TNS 0 (+16.0 ps) | signoff, run 11 |
| APB clock | 10 ns | met | signoff, run 11 |
| Hold, both modes | met at SS, TT and FF | +8.2 ps at FF (+10.0 ps) | signoff, run 11 |
| Throughput | 10 cycles a sample | 10 (`bench_sample_cycles`) | signoff, run 11 |
| Receive latency | at most 5 cycles | 2 (`bench_rx_latency_cycles`) | signoff, run 11 |
| Cancellation (workload) | at least 6.0 dB (the model reaches 11.15 dB) | 11.15 dB (`bench_cancellation_db`) | signoff, run 11 |
| NLMS_SAT | set by a committed clip after settling, at every diverging seed and no converging one | as specified (`test=nlms_flag`, `test=nlms_divergence` at 8 seeds) | signoff bench of the patched copy, runs 09 and 11 |
| Placed cells | corrected plan about 100,000, at most 200,000 | 102,985 (100,276); synthesis 86,811, patched 87,008 | check-targets, run 11 |
| Spare cells | about 1%, every cell within about 25 um of a module | 1,012 (0.99%), 19.2 um; 103 used by the patch | spare-reach, run 11 |
| Die area | at most 37,791.4 um2 | 37,791.36 um2 | signoff goals, run 11 |
| Starting utilization | 52% of the area at RTL freeze | 52.1% at freeze; 51.3% for this netlist; die 388.80 x 97.20 um | check-floorplan, run 11 |
| Outline | 4:1, long axis east-west, fixed at RTL freeze | 4:1, equal to 1.0's and 1.1's, pins and LEF too | check-floorplan, views, run 11 |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 0%, RVT 78.1% (79.5%) | check-targets, run 11 |
| TT leakage | reported before and after the ECO | 1.082 mW before the Vt ECO, 1.067 mW after (standard cells 50.7 to 35.4 uW, banks 1,031 uW) | check-targets, run 11 |
| Scan chains | 8, within 10% | 8 of 2,155 flops, the 16 used spare flops among them, flushed in both clock orders, banks held off | scan-sim, run 11 |
| Reset in four states | no control output unknown | none, on the base RTL and on the patched copy | reset-sim, eco-reset-sim, run 11 |
| Static IR drop | at most 3% a rail | 0.54% (3.8 mV) (0.59%) | signoff, run 11 |
| Routing | M1 to M7, clean | 0 router violations, 0 DRC beyond stock markers | signoff, run 11 |
| Power | reported | 86.79 mW at TT on the workload (86.6 mW) | signoff, run 11 |
| Coverage | 90% lines and branches | 99.7% lines, 98.1% branches on the patched copy (99.6%, 98.0% on the base) | signoff, run 11 |
| Mutants | 85% of 30, 70% of 20 | 90%, 90% on the patched copy; 5 survivors of the base each proved not to change the ports (`make mutant-proof`) | signoff, run 11 |
| Equivalence | proved | patched block = patched synthesis (sign-off equiv) and patched RTL (sign-off rtl); base and Vt ECO the same against theirs | signoff, run 11 |
| Metal-only ECO | base layers, pins, outline, ports and clock tree frozen | frozen check passes, the 16 renamed flops excepted; no cell added, moved or resized; 205 nets rewired on M1 to M7 | signoff frozen, make meco, run 11 |

The placed-cell count is about twice the first estimate of 50,000. Every
register is a scan flop with only an inverted output, and layout adds
repair, hold and clock tree cells, the 1,012 spares and the cells that the
patch margin costs. The specification's plan was corrected to about
100,000 at trial synthesis, with a ceiling of twice that.

Release 1.1 (commit 02ef3e1, tag release-1.1) stays buildable: `git
checkout 02ef3e1 && make signoff` rebuilds it and runs its sign-off.
Release 1.0 is commit b9c2978 (tag release-1.0).

### Release 1.1

**Release 1.1 is commit 02ef3e1** (tag release-1.1). The release run of
the ECO'd block on that commit, `signoff run signoff/salema_pimc_vt.toml
--release`, gave **SIGNOFF PASS** with 31 checks passed, the record check
among them, and nothing open (run 08, section 7). The commits after 02ef3e1
change only documents. Before it, `make signoff` on a
clean checkout of commit 83430da rebuilt the block from synthesis to GDS,
passed all 27 of its steps (the project's own checks and their fault cases,
the freeze and mutant proofs, the ECO and the views) and gave SIGNOFF PASS
for salema_pimc (28 checks) and salema_pimc_vt (30 checks), both with
`--record`. Release 1.1 is a drop-in replacement for 1.0: the same outline,
pins and port budgets, and a LEF equal to 1.0's byte for byte. The mean
clock arrivals that the port budgets count from moved (doc/integration.rst,
section 6.2).

What changed against release 1.0, and what it gained:

- The NLMS slot registers are two bits wide for the four slots, and
  read_base seven bits, so the RTL has one meaning from any start state
  (run 07). Release 1.0's RTL let a start state that reset cannot reach
  write past the end of the window storage, which synthesis drops and
  Yosys, in a small test, wraps onto a live row. The new unit is proved equal to 1.0's from reset
  (`make freeze-proof`), and sign-off's rtl check passes on the 1.1 block
  at the default seed and at seeds 2 and 3.
- Synthesis turns shared register enables into 404 clock gates (8 to 16
  bits each, test enable on scan_en, none on port registers or behind the
  RTL's gates). This took workload power at TT from 93.2 to 87.0 mW
  on the routed block, and placed cells from 103,476 to 100,276.
- The outline and the pins are those of release 1.0, fixed in the
  floorplan settings and in flow/pins.tcl, and the floorplan check holds
  52% against the area at RTL freeze (DR-14).
- The Vt ECO's margin is 30 ps, set from the flow's and sign-off's setup
  slack at all 35,141 endpoints of the 1.1 block (`make slack-compare`).

The aims of the recovery, at most 83.5 mW and 91,000 placed cells, are not
met (run 08, section 8). The banks draw 26.6 mW that no change of the logic
touches, and only 4,414 of 17,148 register bits have an enable to gate.
Of three tries at letting registers store their complement, only the one
that also let synthesis merge registers stored any, and it removed no
inverter, so the inverters on register outputs stay (7,762, against 9,190
in 1.0).

**Release 1.0 does not pass sign-off from a clean checkout.** `make
signoff` on a clean checkout of commit f15201d ended in SIGNOFF FAIL for
both configurations on the rtl check alone: 15 differences from the RTL in
u_nlms.fetch_x_imag from cycle 336 of one random run. The rtl check
compares the final netlist with the RTL from matching random start states,
not from reset, and release 1.0's three-bit NLMS slot registers let such a
start write past the end of the window storage, where readers of the RTL
differ (run 07). Reset never takes a slot
past 3 (proved), so this is no functional defect of 1.0, but release 1.0's
pass in runs 05, 06 and its release run rested on the random draw. On this
machine the same check passes on 1.0's netlist at every seed tried, so the
difference was not reproduced here. Release 1.0 stays buildable: `git
checkout b9c2978` (tag release-1.0) and `make gds eco views` rebuild its
layout, ECO and views, and `make signoff` there runs its sign-off, whose
rtl check may fail as above.

The targets of release 1.1, figure by figure, are in run 08's record.

## Hand-off views

`make views` builds the views from the patched database (after the Vt and
the metal-only ECO) into build/views:
the block abstract (LEF), Liberty models at SS and FF (each written in a
session with that corner alone, from constraints without port drivers),
the GDS, the netlist with and without physical cells, SPEF at each corner
and the SDC of each mode. The LEF, the two Liberty files and the two SDC
files are kept in `views/` and must equal a rebuild (sign-off's rebuilt
check); `make views-update` refreshes them. `make check-views` holds the
views to the DEF and to the port budgets. doc/integration.rst, section 6,
describes them and how the chip uses them.

## Open items

- The metal-only patch changes the wiring of 205 nets on every metal and
  via layer from M1 to M7, since the router also moves neighbours; no
  approach that holds whole masks was built (run 11, section 4). Holding the
  upper layers by a layer range rerouted the whole block (run 10).
- The patch's match proves its choices in Yosys's SAT solver. The
  equivalence tool, run beside the flow on the 317 miters that the trial's
  match left, gave the same verdict on each, so it serves for these proofs.
  Taken as the match's prover (after release 1.2, beside the flow), it led
  the match to a larger patch, 22 gates of the resynthesis at 34 cut points
  against 12 at 20, likely because its report's witnesses gave only 256
  of 372 inputs a value and the match sets the rest to 0; the flow keeps
  Yosys's solver, and moving it stays open (tools/README.rst). The patched
  block as a whole is proved by sign-off's equiv and rtl checks.
- 12 of the patch's 103 spare cells stand more than 25 um from where the
  placement sought them, since the modules near the register file ran out
  of inverters (run 11, section 4).
- The base's patch margin costs 2,156 placed cells against the spare base
  of run 10, and the block carries 102,985 cells against 1.1's 100,276.
- The aims of release 1.1, at most 83.5 mW at TT on the workload and at
  most 91,000 placed cells, are not met (run 08, section 8).
- Sign-off's rtl check did not reproduce release 1.0's failure on this
  machine at any seed tried, so the requirement that the same runs find
  the differences on 1.0's netlist is not met (run 07).
- The flow's clock tree puts one buffer behind each of the 404 clock gates
  of synthesis; building no tree behind them unbalanced the tree (345 ps
  of skew), so the buffer stays (run 08, section 2).
- Five mutants survive sign-off's draw, which still counts them. Each is
  proved not to change the block's ports (`make mutant-proof`,
  doc/verification.rst, section 3), from a start of zeros and with the
  units wired as in the top.
- The banks are black boxes with a typical-only timing view (10% derate on
  delays and check values), so their timing, power and IR figures are
  estimates.
- The workload runs NLMS at m = 3, below the supported range, and
  diverges there at 4 of 48 seeds in the model and the design alike (run
  09); the bench runs seed 1.
- The hold margin at FF is 8.2 ps; sign-off's DRC draws some of its
  windows a run, not all.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, integration notes, design review, verification |
| `rtl/` | Verilog, one module per file; top `salema_pimc.v` |
| `model/` | Reference model, a SystemVerilog class used by the bench |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | Floorplan, power grid, scan, placement, clock tree, routing, report and check scripts |
| `scripts/` | GDS merge, layout picture, scan chain tracer, `make signoff` driver |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `eco/` | The NLMS_SAT change as patches to RTL, model and bench, with its design file |
| `runs/` | Table of runs, a record of each run that decided something, `signoff.csv` |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| `tests/` | Scan and reset simulations, and bad inputs that the own checks must reject |

## Use

The project needs the machine's sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst, with Verilator, Yosys, OpenROAD and KLayout.

    make synth floorplan place     # synthesis through detailed placement
    make cts route gds             # clock trees, routing, GDS
    make check-floorplan early     # floorplan and scan check, early sign-off
    make equivalence               # placed netlist against the RTL
    make freeze-proof              # NLMS unit against release 1.0, from reset
    make slack-compare             # flow against sign-off slack, for the ECO margin
    make spare-reach               # distance from any cell to its nearest spare module
    make eco-sources eco-synth     # patched copy of the sources, and its synthesis
    make eco-trial                 # metal-only patch of the block before its Vt ECO
    make eco                       # Vt-recovery ECO on the routed block, trial taps kept
    make meco                      # metal-only patch of the block after its Vt ECO
    make eco-faults eco-reset-sim  # the patch's fault cases; reset run of the patched copy
    make views check-views         # hand-off views and their check
    make signoff                   # every result from the sources, sign-off and the own checks
    bash .ci/run                   # what CI runs on every landing

A full sign-off run takes 40 to 48 minutes at eight cores, and
`make signoff` (block, both ECOs, views, three sign-offs) took 227 minutes
from an empty build folder at four layout threads and eight sign-off cores
(run 11, section 7). Only
the `signoff` command's SIGNOFF PASS counts as signed off.

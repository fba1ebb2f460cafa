# Salema-PIMC

Salema-PIMC is the passive-intermodulation canceller for one receive branch
of an FDD radio-unit chip, which carries eight of them. It forms two
nonlinear basis streams from the transmit samples, filters them in three
adaptive cluster engines at programmed delays (cubic Farrow fractional delay,
delay-locked loop, proportionate NLMS), and subtracts the estimate from the
receive stream. It is one flat ASAP7 block, `salema_pimc`, with eight
256 x 64 SRAMs, at a core clock of 1.2288 GHz.

![Routed design, cells coloured by unit](doc/images/layout_units.png)

The picture shows the hand-off database, the routed block after the
Vt-recovery ECO of run 06 (commit f9265cf): the bank row at the north
edge, clusters 0 and 1 (red, orange) in the west, NLMS (blue) and the loop
engine (purple) in the middle, cluster 2 (yellow) and the search
correlator (magenta) in the east, basis and NCO (green) in the north-west.
It is drawn from the final DEF by `scripts/layout_picture.py`
(`make picture`).

## Status

**Release 1.0 does not pass sign-off from a clean checkout.** `make
signoff` on a clean checkout of commit f15201d, with an empty build folder,
ended in SIGNOFF FAIL for both salema_pimc and salema_pimc_vt on the rtl
check alone: 15 differences from the RTL in 64 random runs of 20,000 cycles,
all in u_nlms.fetch_x_imag from cycle 336 of one run. Every other check,
and the other 19 steps of `make signoff`, passed. The rtl check compares the
final netlist with the RTL from matching random start states, not from
reset. In the RTL of release 1.0 the NLMS slot registers are three bits wide
for four slots, so a start with a slot at 4 to 7 writes past the end of the
window storage; synthesis drops such a write (its warning SV-254), where
other readers of the RTL wrap it onto a live row. Runs 05 and 06 and the
release run passed the same check on the same layout, so release 1.0's pass
rested on the random draw. The fix, the proof that reset never brings a
slot past 3, and the rerun of the check at three seeds are the first part
of release 1.1 (run 07). Release 1.0 stays buildable: `git checkout b9c2978`
(tag release-1.0) and `make signoff` rebuild it.

**Release 1.0 is commit b9c2978.** The release run of the ECO'd block,
`signoff run signoff/salema_pimc_vt.toml --release`, gave **SIGNOFF PASS**
with 31 checks passed, the record check among them, and nothing open
(run 06). The commits after b9c2978 change no RTL, constraint, layout
script, sign-off configuration or view; they add the mutant proofs to
`make signoff`, and the documents. The hand-off database is the block after the Vt-recovery
ECO, and the views below are built from it.

The block `salema_pimc` was signed off first. `make signoff` on a clean
checkout of commit b31e799 rebuilt it from synthesis to GDS, passed every
one of the project's own checks and their fault cases, and the sign-off
command gave **SIGNOFF PASS** (run 05, 28 checks). The Vt-recovery ECO
then moved 16,671 LVT cells to their RVT twins in place on that routed
database. Its own configuration, `signoff/salema_pimc_vt.toml`, gave
**SIGNOFF PASS** (run 06, 30 checks, with the frozen parts and the
rebuilt views judged), and the own checks passed on the ECO'd database
too. Both runs are recorded in runs/signoff.csv. Then `make signoff` on
a clean checkout of commit aa56048 rebuilt the block and the ECO to GDS
(identical DEFs), built and checked the views, passed all 21 of its steps
(own checks, fault cases and mutant proofs included) and gave SIGNOFF PASS
for both configurations, with the record check within bounds (29 and 31
checks, 102 minutes; run 06, section 6).

The RTL is frozen at commit 1d4033a. The outline that 52% starting
utilization gives at that commit is 388.80 x 97.20 um (core 380.16 x
95.04 um). The block is one flat level, so flat timing across a hierarchy
does not arise, and sign-off's timing of the flat layout is the block's
timing.

The targets of the specification are listed below against the hand-off
database, the block after the ECO.

| Target (specification) | Limit | Measured after the ECO | Run |
|---|---|---|---|
| Core clock | 813.8 ps at SS, 5% OCV | setup +21.1 ps, TNS 0 | signoff, run 06 |
| APB clock | 10 ns | met | signoff, run 06 |
| Hold, both modes | met at SS, TT and FF | +9.8 ps at FF | signoff, run 06 |
| Throughput | 10 cycles a sample | 10 (`bench_sample_cycles`) | signoff, run 06 |
| Receive latency | at most 5 cycles | 2 (`bench_rx_latency_cycles`) | signoff, run 06 |
| Cancellation (workload) | at least 6.0 dB (the model reaches 11.15 dB) | 11.15 dB (`bench_cancellation_db`) | signoff, run 06 |
| Placed cells | first estimate about 50,000; corrected plan about 100,000, at most 200,000 | 103,476 (synthesis 90,247) | check-targets, run 06 |
| Die area | at most 37,791.4 um2 | 37,791.36 um2 | signoff goals, run 06 |
| Starting utilization | 52% | 52.0%, die 388.80 x 97.20 um | check-floorplan, run 06 |
| Outline | 4:1, long axis east-west | 4:1 | check-floorplan, run 06 |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 0%, RVT 80.2%, LVT 19.8% | check-targets, run 06 |
| TT leakage | reported before and after the ECO | 1.079 mW before, 1.064 mW after (standard cells 47.9 to 32.9 uW, banks 1,031 uW) | check-targets, run 06 |
| Scan chains | 8, within 10% | 8 of 2,144 to 2,145 flops, flushed in both clock orders, banks held off | scan-sim, run 06 |
| Reset in four states | no control output unknown | none, with clusters and search disabled | reset-sim, run 05 |
| Static IR drop | at most 3% a rail | 0.69% (4.8 mV) | signoff, run 06 |
| Routing | M1 to M7, clean | 0 router violations, 0 DRC beyond stock markers (three window draws) | signoff, run 06 |
| Power | reported | 92.8 mW at TT on the workload | signoff, run 06 |
| Coverage | 90% lines and branches | 99.6% lines, 98.0% branches | signoff, run 06 |
| Mutants | 85% of 30, 70% of 20 | 90%, 90%; 5 survivors, each proved not to change the ports (`make mutant-proof`) | signoff, run 06 |
| Equivalence | proved | final netlist = synthesis (sign-off), synthesis = RTL (equivalence proof, make equivalence) | signoff, run 06; CI |

The placed-cell count is far above the first estimate of about 50,000.
Every one of the 17,157 registers is a scan flop with an inverter on its
output, because the kit's scan flop has only an inverted output, and
layout adds about 13,000 repair, hold and clock tree cells. The
specification's plan was corrected to about 100,000 at trial synthesis,
with a ceiling of twice that.

## Hand-off views

`make views` builds the views from the ECO'd database into build/views:
the block abstract (LEF), Liberty models at SS and FF (each written in a
session with that corner alone, from constraints without port drivers),
the GDS, the netlist with and without physical cells, SPEF at each corner
and the SDC of each mode. The LEF, the two Liberty files and the two SDC
files are kept in `views/` and must equal a rebuild (sign-off's rebuilt
check); `make views-update` refreshes them. `make check-views` holds the
views to the DEF and to the port budgets. doc/integration.rst, section 6,
describes them and how the chip uses them.

## Open items

- Five mutants survive sign-off's draw, which still counts them. Each is
  proved not to change the block's ports (`make mutant-proof`,
  doc/verification.rst, section 3), from a start of zeros and with the
  units wired as in the top.
- The banks are black boxes with a typical-only timing view (10% derate on
  delays and check values), so their timing, power and IR figures are
  estimates.
- The workload's NLMS diverges, in the model and the design alike, at 4 of
  48 seeds tried (doc/verification.rst); the bench runs seed 1.
- The hold margin at FF is 9.8 ps, on a scan input.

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
    make eco                       # Vt-recovery ECO on the routed block
    make views check-views         # hand-off views and their check
    make signoff                   # every result from the sources, sign-off and the own checks
    bash .ci/run                   # what CI runs on every landing

A full sign-off run takes about 45 minutes at six cores, and
`make signoff` (block, ECO, views, both sign-offs) about two hours. Only
the `signoff` command's SIGNOFF PASS counts as signed off.

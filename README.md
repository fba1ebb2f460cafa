# Salema-PIMC

Salema-PIMC is the passive-intermodulation canceller for one receive branch
of an FDD radio-unit chip, which carries eight of them. It forms two
nonlinear basis streams from the transmit samples, filters them in three
adaptive cluster engines at programmed delays (cubic Farrow fractional delay,
delay-locked loop, proportionate NLMS), and subtracts the estimate from the
receive stream. It is one flat ASAP7 block, `salema_pimc`, with eight
256 x 64 SRAMs, at a core clock of 1.2288 GHz.

![Routed design, cells coloured by unit](doc/images/layout_units.png)

The picture shows the routed block of run 05 (commit b31e799): the bank
row at the north edge, clusters 0 and 1 (red, orange) in the west, NLMS
(blue) and the loop engine (purple) in the middle, cluster 2 (yellow) and
the search correlator (magenta) in the east, basis and NCO (green) in the
north-west. It is drawn from the final DEF by `scripts/layout_picture.py`
(`make picture`).

## Status

`make signoff` on a clean checkout of commit b31e799 rebuilt the block
from synthesis to GDS, passed all of the project's own checks and their
fault cases, and the sign-off command gave **SIGNOFF PASS** (run 05, 28
checks, figures in runs/signoff.csv). The block `salema_pimc` is signed
off at that commit. The Vt-recovery ECO and the hand-off views are in
progress and not yet signed off.

The RTL is frozen at commit 1d4033a. The outline that 52% starting
utilization gives at that commit is 388.80 x 97.20 um (core 380.16 x
95.04 um). The block is one flat level, so flat timing across a hierarchy
does not arise, and sign-off's timing of the flat layout is the block's
timing.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 813.8 ps at SS, 5% OCV | setup +22.0 ps, TNS 0 | signoff run 05, b31e799 |
| APB clock | 10 ns | met | signoff run 05, b31e799 |
| Hold, both modes | met at SS, TT and FF | +9.8 ps at FF | signoff run 05, b31e799 |
| Throughput | 10 cycles a sample | 10 (`bench_sample_cycles`) | signoff run 05, b31e799 |
| Receive latency | at most 5 cycles | 2 (`bench_rx_latency_cycles`) | signoff run 05, b31e799 |
| Cancellation (workload) | at least 6.0 dB (model reaches 11.15 dB) | 11.15 dB (`bench_cancellation_db`) | signoff run 05, b31e799 |
| Placed cells | first estimate about 50,000; corrected plan about 100,000, at most 200,000 | 103,476 (synthesis 90,247) | check-targets, run 05 |
| Die area | at most 37,791.4 um2 | 37,791.36 um2 | signoff run 05 (goals) |
| Starting utilization | 52% | 52.0%, die 388.80 x 97.20 um | check-floorplan, run 05 |
| Outline | 4:1, long axis east-west | 4:1 | check-floorplan, run 05 |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 0%, RVT 64.1%, LVT 35.9% | check-targets, run 05 |
| TT leakage | reported | 1.08 mW (1.03 mW in the banks) | check-targets, run 05 |
| Scan chains | 8, within 10% | 8 of 2,144 to 2,145 flops, flushed in both clock orders, banks held off | scan-sim, run 05 |
| Reset in four states | no control output unknown | none, with clusters and search disabled | reset-sim, run 05 |
| Static IR drop | at most 3% a rail | 0.69% (4.8 mV) | signoff run 05 |
| Routing | M1 to M7, clean | 0 router violations, 0 DRC beyond stock markers | signoff run 05 |
| Power | reported | 93.2 mW at TT on the workload | signoff run 05 |
| Coverage | 90% lines and branches | 99.6% lines, 98.0% branches | signoff run 05 |
| Mutants | 85% of 30, 70% of 20 | 90%, 90%; 5 survivors (doc/verification.rst, section 3) | signoff run 05 |
| Equivalence | proved | final netlist = synthesis (sign-off), synthesis = RTL (equivalence proof, make equivalence) | signoff run 05, CI |

The placed-cell count is far above the first estimate of about 50,000.
Every one of the 17,157 registers is a scan flop with an inverter on its
output, because the kit's scan flop has only an inverted output, and
layout adds about 13,000 repair, hold and clock tree cells. The
specification's plan was corrected to about 100,000 at trial synthesis,
with a ceiling of twice that.

Open items:

- Five mutants survive sign-off's draw (doc/verification.rst, section 3).
- The banks are black boxes with a typical-only timing view (10% derate on
  delays and check values), so their timing, power and IR figures are
  estimates.
- The Vt-recovery ECO, its sign-off and the hand-off views (LEF, Liberty,
  SPEF, SDC) are being integrated; the release is not made yet.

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
    make signoff                   # every result from the sources, sign-off and the own checks
    bash .ci/run                   # what CI runs on every landing

A full sign-off run of the routed block takes about 45 minutes at six
cores, and `make signoff` about an hour. Only the `signoff` command's SIGNOFF PASS counts as signed off.

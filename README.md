# Salema-PIMC

Salema-PIMC is the passive-intermodulation canceller for one receive branch
of an FDD radio-unit chip, which carries eight of them. It forms two
nonlinear basis streams from the transmit samples, filters them in three
adaptive cluster engines at programmed delays (cubic Farrow fractional delay,
delay-locked loop, proportionate NLMS), and subtracts the estimate from the
receive stream. It is one flat ASAP7 block, `salema_pimc`, with eight
256 x 64 SRAMs, at a core clock of 1.2288 GHz.

![Routed design, cells coloured by unit](doc/images/layout_units.png)

The picture shows the routed block of run 04 (commit acf5ac4): the bank
row at the north edge, clusters 0 and 1 (red, orange) in the west, NLMS
(blue) and the loop engine (purple) in the middle, cluster 2 (yellow) and
the search correlator (magenta) in the east, basis and NCO (green) in the
north-west. It is drawn from the final DEF by `scripts/layout_picture.py`
(`make picture`).

## Status

The sign-off command gave **SIGNOFF PASS** on the routed block (run 04:
layout of commit acf5ac4, configuration of commit a15d5cf, 28 checks
passed, figures in runs/signoff.csv). The design is **not yet signed off**
as a whole, because one of the project's own target checks fails: the
block has 102,645 placed standard cells against the specification's
ceiling of 100,000 (signoff/pending). `make signoff` on a clean checkout
of commit 40d2722 rebuilt the same layout (identical DEF), gave SIGNOFF PASS
with the record check within its bounds, and passed 9 of the 10 own checks,
the target check failing on that count. The Vt-recovery ECO and the
hand-off views are not done yet.

The RTL is frozen at commit 1d4033a. The outline that 52% starting
utilization gives at that commit is 388.80 x 97.20 um (core 380.16 x
95.04 um). The block is one flat level, so flat timing across a hierarchy
does not arise, and sign-off's timing of the flat layout is the block's
timing.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 813.8 ps at SS, 5% OCV | setup +24.3 ps, TNS 0 | signoff run 04, acf5ac4 |
| APB clock | 10 ns | met | signoff run 04, acf5ac4 |
| Hold, both modes | met at SS, TT and FF | +6.9 ps at FF | signoff run 04, acf5ac4 |
| Throughput | 10 cycles a sample | 10 (`bench_sample_cycles`) | signoff run 04, a15d5cf |
| Receive latency | at most 5 cycles | 2 (`bench_rx_latency_cycles`) | signoff run 04, a15d5cf |
| Placed cells | about 50,000, at most 100,000 | **102,645** (synthesis 90,037) | check-targets, run 04 |
| Starting utilization | 52% | 52.0%, die 388.80 x 97.20 um | check-floorplan, run 04 |
| Outline | 4:1, long axis east-west | 4:1 | check-floorplan, run 04 |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 0%, RVT 60.0%, LVT 40.0% | check-targets, run 04 |
| TT leakage | reported | 1.08 mW (1.03 mW in the banks) | check-targets, run 04 |
| Scan chains | 8, within 10% | 8 of 2,144 to 2,145 flops, flushed in both clock orders | scan-sim, run 04 |
| Reset in four states | no control output unknown | none, with clusters and search disabled | reset-sim, a15d5cf |
| Static IR drop | at most 3% a rail | 0.49% (3.4 mV) | signoff run 04 |
| Routing | M1 to M7, clean | 0 router violations, 0 DRC beyond stock markers | signoff run 04 |
| Power | reported | 93.7 mW at TT on the workload | signoff run 04 |
| Coverage | 90% lines and branches | 99.6% lines, 98.0% branches | signoff run 04 |
| Mutants | 85% of 30, 70% of 20 | 90%, 90%; 5 survivors listed | signoff run 04 |
| Equivalence | proved | final netlist = synthesis (sign-off), synthesis = RTL (equivalence proof, make equivalence) | signoff run 04, CI |

Open items:

- Placed cells: 102,645 against the ceiling of 100,000 (signoff/pending).
  Every register costs a flip-flop and an inverter (the kit's scan flop has
  only an inverted output), timing repair adds about 10,000 buffers and
  hold repair 2,769. The RTL is frozen, so the count can fall only in the
  layout.
- Hold at FF has 6.9 ps in hand, the thinnest margin of run 04.
- Five mutants survive (doc/verification.rst, section 3) and still need a
  better test or a proof.
- The banks are black boxes with a typical-only timing view (10% derate),
  so their timing, power and IR figures are estimates.
- The Vt-recovery ECO and the hand-off views (LEF, Liberty, SPEF) remain.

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

A full sign-off run of the routed block takes about 95 minutes at four
cores. Only the `signoff` command's SIGNOFF PASS counts as signed off.

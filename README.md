# Salema-PIMC

Salema-PIMC is the passive-intermodulation canceller for one receive branch
of an FDD radio-unit chip, which carries eight of them. It forms two
nonlinear basis streams from the transmit samples, filters them in three
adaptive cluster engines at programmed delays (cubic Farrow fractional delay,
delay-locked loop, proportionate NLMS), and subtracts the estimate from the
receive stream. It is one flat ASAP7 block, `salema_pimc`, with eight
256 x 64 SRAMs, at a core clock of 1.2288 GHz.

![Placed design, cells coloured by unit](doc/images/placed_units.png)

The picture shows the placed design of commit 1d4033a: the bank row at the
north edge, clusters 0 and 1 (red, orange) in the west, NLMS (blue) and the
loop engine (purple) in the middle, cluster 2 (yellow) and the search
correlator (magenta) in the east, basis and NCO (green) in the north-west.
It is drawn by `scripts/layout_picture.py`.

## Status

The design is **not signed off**. The RTL, reference model and testbench are
complete, and the flow runs through detailed placement with timing met. Clock
tree, routing, the full sign-off run, the Vt-recovery ECO and the hand-off
views are not done yet.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 813.8 ps | WNS +16.1 ps, TNS 0 at SS with OCV, placed, ideal clocks | flow placement, 1d4033a |
| APB clock | 10 ns | met at placement | flow placement, 1d4033a |
| Throughput | 10 cycles a sample | 10 (`bench_sample_cycles`) | signoff bench, 8e3a94e |
| Receive latency | at most 5 cycles | 2 (`bench_rx_latency_cycles`) | signoff bench, 8e3a94e |
| Placed cells | about 50,000 | 98,746 (synthesis 90,045) | flow placement, 1d4033a |
| Starting utilization | 52% | 52.0%, die 388.8 x 97.2 um | flow floorplan, 1d4033a |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 0%, RVT 63.9%, LVT 36.1% (placed) | flow placement, 1d4033a |
| Scan chains | 8, within 10% | 8 of 2,144 to 2,145 flops | flow placement, 1d4033a |
| Static IR drop | at most 3% a rail | not measured (not routed) | |
| Hold at SS and FF | met | not measured (no clock tree) | |
| Coverage | 90% lines and branches | 99.6% lines, 98.0% branches | signoff coverage, 8e3a94e |
| Mutants | 26 of 30 and 14 of 20 | passed, 5 survivors listed | signoff mutants, 8e3a94e |
| Equivalence | proved | RTL = synthesis = placed netlist, two proofs | CI flow, 1d4033a |

Open items:

- The block has about twice the planned cell count. Every register costs a
  flip-flop and an inverter (the kit's scan flop has only an inverted
  output), and the time-shared arithmetic is register-heavy. Three clusters
  is the count nearest the plan (run 01 in runs/).
- Equivalence is proved in two steps (RTL to synthesized netlist, that
  netlist to the placed one). A single proof of the placed netlist against
  the RTL gave no answer within 25 minutes once scan flops were in.
- Clock tree, routing, GDS, the full sign-off run in both modes, the ECO and
  the hand-off views remain.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface, design review, verification |
| `rtl/` | Verilog, one module per file; top `salema_pimc.v` |
| `model/` | Reference model, a SystemVerilog class used by the bench |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | Floorplan, power grid, scan, placement and report scripts |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| `tests/cases/` | Bad inputs that the project's own checks must reject |

## Use

The project needs the machine's tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst, Verilator, Yosys and OpenROAD.

    make synth floorplan place     # synthesis through detailed placement
    make check-floorplan early     # floorplan and scan check, early sign-off
    make eqcheck                   # placed netlist against the RTL
    bash .ci/run                   # what CI runs on every landing

Only the `signoff` command's SIGNOFF PASS counts as signed off.

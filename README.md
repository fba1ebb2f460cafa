# Salema-PIMC

Salema-PIMC is the passive-intermodulation canceller for one receive branch
of an FDD radio-unit chip, which carries eight of them. It forms two
nonlinear basis streams from the transmit samples, filters them in three
adaptive cluster engines at programmed delays (cubic Farrow fractional delay,
delay-locked loop, proportionate NLMS), and subtracts the estimate from the
receive stream. It is one flat ASAP7 block, `salema_pimc`, with eight
256 x 64 SRAMs, at a core clock of 1.2288 GHz.

![Routed design, cells coloured by unit](doc/images/layout_units.png)

The picture shows the hand-off database of release 1.1, the routed block
after its Vt-recovery ECO (run 08): the bank row at the north edge,
clusters 0 and 1 (red, orange) in the west, NLMS (blue) and the loop
engine (purple) in the middle, cluster 2 (yellow) and the search
correlator (magenta) in the east, basis and NCO (green) in the north-west.
It is drawn from the final DEF by `scripts/layout_picture.py`
(`make picture`).

## Status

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

The targets of the specification are listed below against release 1.1,
the block after its ECO, with the run of each figure. Run 08 is the
clean-checkout `make signoff` of commit 83430da and the release run on
02ef3e1, which gave the same figures.

| Target (specification) | Limit | Release 1.1, after the ECO | Run |
|---|---|---|---|
| Core clock | 813.8 ps at SS, 5% OCV | setup +16.0 ps, TNS 0 | signoff, run 08 |
| APB clock | 10 ns | met | signoff, run 08 |
| Hold, both modes | met at SS, TT and FF | +10.0 ps at FF | signoff, run 08 |
| Throughput | 10 cycles a sample | 10 (`bench_sample_cycles`) | signoff, run 08 |
| Receive latency | at most 5 cycles | 2 (`bench_rx_latency_cycles`) | signoff, run 08 |
| Cancellation (workload) | at least 6.0 dB (the model reaches 11.15 dB) | 11.15 dB (`bench_cancellation_db`) | signoff, run 08 |
| Placed cells | corrected plan about 100,000, at most 200,000 | 100,276 (synthesis 86,811) | check-targets, run 08 |
| Die area | at most 37,791.4 um2 | 37,791.36 um2 | signoff goals, run 08 |
| Starting utilization | 52% of the area at RTL freeze | 52.1% at freeze; 51.3% for the 1.1 netlist; die 388.80 x 97.20 um | check-floorplan, run 08 |
| Outline | 4:1, long axis east-west, fixed at RTL freeze | 4:1, equal to 1.0's, pins and LEF too | check-floorplan, views, run 08 |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 0%, RVT 79.5%, LVT 20.5% | check-targets, run 08 |
| TT leakage | reported before and after the ECO | 1.079 mW before, 1.065 mW after (standard cells 47.8 to 33.6 uW, banks 1,031 uW) | check-targets, run 08 |
| Scan chains | 8, within 10% | 8 of 2,143 to 2,144 flops, flushed in both clock orders, banks held off, every clock gate open | scan-sim, run 08 |
| Reset in four states | no control output unknown | none, with clusters and search disabled | reset-sim, run 08 |
| Static IR drop | at most 3% a rail | 0.59% (4.2 mV) | signoff, run 08 |
| Routing | M1 to M7, clean | 0 router violations, 0 DRC beyond stock markers | signoff, run 08 |
| Power | reported | 86.6 mW at TT on the workload (1.0: 92.8 mW) | signoff, run 08 |
| Coverage | 90% lines and branches | 99.6% lines, 98.0% branches | signoff, run 08 |
| Mutants | 85% of 30, 70% of 20 | 90%, 90%; 5 survivors, each proved not to change the ports (`make mutant-proof`) | signoff, run 08 |
| Equivalence | proved | final netlist = synthesis (sign-off equiv), RTL (sign-off rtl, 3 seeds), synthesis = RTL (make equivalence) | signoff, runs 07 and 08; CI |

The placed-cell count is about twice the first estimate of 50,000. Every
register is a scan flop with only an inverted output, and 7,762 of the
17,148 registers drive an inverter; layout adds about 14,600 repair, hold
and clock tree cells. The specification's plan was corrected to about
100,000 at trial synthesis, with a ceiling of twice that.

## Towards release 1.2

Release 1.2 is not made yet. It adds spare cells to the block and the
NLMS_SAT status flag (STATUS bit 3) as a metal-only ECO on that base. The
state at the commit that carries this README is as follows.

- The NLMS step study (run 09) ran 48 workload seeds at m = 3 and m = 4
  with five gain floors: m = 4 converged at every seed with every floor,
  m = 3 diverged at some seeds with every floor. The specification and the
  interface now support m = 4 to 15. A committed coefficient clip alone
  does not mark divergence, since converging runs clip while they settle;
  a clip after the settling time does, and firmware clears the flag then
  (specification, section 7.2).
- Spare cells: 46 modules of 22 RVT cells, 1,012 in all (1.0% of the
  placed cells), are placed after global placement on a 30 um grid and
  stitched into the scan chains. Every standard cell lies within 19.3 um
  of a module (`make spare-reach`, with five fault cases). The block with
  spares gave SIGNOFF PASS as salema_pimc (29 checks) at 86.41 mW, setup
  +14.9 ps and hold +9.4 ps (run 10, section 4). The layout of the
  present sources is this spare base, not release 1.1's.
- The flag is a patch in eco/ (RTL, model, bench) that `make eco-sources`
  applies to a copy; its own configuration, signoff/salema_pimc_meco.toml,
  passes lock, design, bench, coverage and mutants on the patched copy,
  and CI runs its lock, design and bench.
- The metal-only ECO flow (`make eco-trial`, `make meco`) matches the
  patched netlist against the routed block, maps the new logic onto the
  spares and routes it without adding, moving or resizing a cell. The
  patched database's netlist is then compared with the patched RTL's on
  random states, and the trial's left nothing to add or change (a
  simulation; sign-off's equiv has not run on a patched block). On the
  spare base it misses timing by 26 to 102 ps where a spare flop captures
  the clip of the coefficient sum, which settles at the end of the block's
  critical path (run 10, section 3). So the patched block is not signed
  off. A base closed with 100 ps of setup margin on the coefficient
  registers, with a mapping that joins the latest taps last, came within
  8 ps (run 10, section 3); that base change is not in the flow yet.
- The Vt ECO of the spare base keeps the 1,028 cells behind the trial
  patch's taps (DR-20), with the margin of 30 ps confirmed by
  `make slack-compare` (22 ps). The result gave SIGNOFF PASS as
  salema_pimc_vt (31 checks): 86.09 mW, setup +10.8 ps, hold +10.1 ps,
  IR 0.55%, 100,829 placed cells. The views in `views/` are built from
  it, and the LEF equals release 1.1's byte for byte.

Release 1.1 stays the released block. It is rebuilt from commit 02ef3e1
(`git checkout 02ef3e1 && make signoff`).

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

- The aims of release 1.1, at most 83.5 mW at TT on the workload and at
  most 91,000 placed cells, are not met: 86.6 mW and 100,276 cells (run 08,
  section 8).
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
- Release 1.2: the metal-only patch misses timing on the capture of the
  clip (run 10); the plan's fallback, the capture by added cells with none
  moved, is not built. The patched block's sign-off, its views, `make
  signoff` on a clean checkout of the present sources and the release run
  have not run.
- The hold margin at FF is 10.0 ps; sign-off's DRC draws 78 of 390
  windows a run.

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
    make views check-views         # hand-off views and their check
    make signoff                   # every result from the sources, sign-off and the own checks
    bash .ci/run                   # what CI runs on every landing

A full sign-off run takes about 40 minutes at eight cores, and
`make signoff` (block, ECO, views, both sign-offs) took 108 minutes at
eight threads and eight cores. Only
the `signoff` command's SIGNOFF PASS counts as signed off.

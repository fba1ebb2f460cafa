# Salema-PIMC

Salema-PIMC is the passive-intermodulation canceller for one receive branch
of an FDD radio-unit chip, which carries eight of them. It forms two
nonlinear basis streams from the transmit samples, filters them in three
adaptive cluster engines at programmed delays (cubic Farrow fractional delay,
delay-locked loop, proportionate NLMS), and subtracts the estimate from the
receive stream. It is one flat ASAP7 block, `salema_pimc`, with eight
256 x 64 SRAMs, at a core clock of 1.2288 GHz.

![Routed design, cells coloured by unit](doc/images/layout_units.png)

The picture shows the hand-off database: the block laid out from the copy
with the NLMS_SAT and clamp patches, after its Vt-recovery ECO (run 13).
The bank row lies at the north edge, clusters 0 and 1 (red, orange) in the
west, NLMS (blue) and the loop engine (purple) in the middle, cluster 2
(yellow) and the search correlator (magenta) in the east, basis and NCO
(green) in the north-west. Below, the same block dimmed, with its 46 spare
modules (cyan), of which no cell is used. Both are drawn from the final DEF
by `scripts/layout_picture.py` (`make picture`).

![Spare modules](doc/images/layout_spares.png)

## Status

**The block is signed off.** `make signoff` on a clean checkout of commit
b76c82f, into an empty build folder, laid the block out from the patched
copy, passed every own check with its fault cases, and gave **SIGNOFF
PASS** for both configurations: the routed block, salema_pimc_clamp
(28 checks), and the block after its Vt-recovery ECO, which is
handed off, salema_pimc_clamp_vt (30 checks, the rebuilt views among
them). No item is pending. The commits after b76c82f
change documents and the recorded figures only (run 13, section 4).
Figures below come from that run.

The block is laid out from the sources with the NLMS_SAT and clamp
patches (run 12). NLMS_SAT (STATUS bit 3) is set when a committed
coefficient update clipped, c + rnd(p, R) outside 18 bits in a part, and
an update that an apply discards sets nothing (specification, section
7.2). The engine marks a part that the 19-bit narrowing of the step cut
down, and the cluster counts the mark as a clip. The change to RTL, model
and bench lives as patches in eco/clamp, which make applies to the copy
that eco/ makes; rtl/, tb/ and model/ stay those of the frozen base, since
the bench and the model are locked. The bench run nlms_clamp fails on
release 1.2's RTL and passes on the new one.

The routing stage repairs setup and hold on the extracted routes after
the router, and `flow/check_routed.tcl` stops the flow before GDS and the
Vt ECO unless the routed block keeps 5 ps of setup slack and meets hold at
every scene in the flow's timer (run 13). The Vt ECO starts only from such
a block and only recovers leakage.

The scripts of release 1.2's metal-only ECO (`make eco-trial meco`, with
its Vt ECO and the base layout of the frozen RTL) and of the clamp's
metal-only tries (`make clamp-metal clamp-metal-faults`) stay in the tree,
outside `make signoff` and CI. Release 1.2's chain runs as released at its
own commit, c379dfa. `make clamp-metal` runs at commit 928474e; its third
try in run 12 ran with that commit's scripts less the Vt ECO's setup
repair. From commit 2c566b2 on, the routing stage also repairs the frozen
RTL's routed block, so these chains would build on another base block
there; that was not run.

What changed against release 1.2, and what it costs:

- NLMS_SAT counts a step that the narrowing cut down, in either part, and
  the bench run nlms_clamp covers it (DR-25).
- The block is a new layout of the patched copy: 102,832 placed cells
  (102,985), setup +11.1 ps (+9.4), hold +10.3 ps at FF (+8.2), workload
  power 86.14 mW (86.79), RVT 80.3% (78.1%), TT leakage 1.064 mW (1.069), IR
  drop 0.77% (0.54%). The 1,012 spare cells are all free again.
- The routing stage repairs the extracted routes and checks its margin,
  and the patch script of a metal-only ECO keeps the nets and spares of an
  earlier patch apart.
- The abstract is unchanged; the timing models, the SDC's clk reference
  pin and the mean clock arrivals changed (doc/integration.rst, section
  6).

The targets of the specification are listed below against the handed-off
block, with release 1.2's figures in brackets. All come from the
clean-checkout `make signoff` of commit b76c82f (run 13).

| Target (specification) | Limit | New run (1.2) | Run |
|---|---|---|---|
| Core clock | 813.8 ps at SS, 5% OCV | setup +11.1 ps, TNS 0 (+9.4 ps); the routed block before the Vt ECO +11.9 ps | signoff, run 13 |
| APB clock | 10 ns | met | signoff, run 13 |
| Hold, both modes | met at SS, TT and FF | +10.3 ps at FF (+8.2 ps) | signoff, run 13 |
| Throughput | 10 cycles a sample | 10 (`bench_sample_cycles`) | signoff, run 13 |
| Receive latency | at most 5 cycles | 2 (`bench_rx_latency_cycles`) | signoff, run 13 |
| Cancellation (workload) | at least 6.0 dB (the model reaches 11.15 dB) | 11.15 dB (`bench_cancellation_db`) | signoff, run 13 |
| NLMS_SAT | set by every committed clip, c + rnd(p, R) outside 18 bits, and by no discarded one | as specified (`test=nlms_flag`, `test=nlms_clamp`, `test=nlms_divergence` at 7 seeds) | signoff bench, run 13 |
| Placed cells | corrected plan about 100,000, at most 200,000 | 102,832 (102,985); synthesis 86,349 | check-targets, run 13 |
| Spare cells | about 1%, every cell within about 25 um of a module | 1,012 (0.99%), 19.25 um; none used | spare-reach, run 13 |
| Die area | at most 37,791.4 um2 | 37,791.36 um2 | signoff goals, run 13 |
| Starting utilization | 52% of the area at RTL freeze | 52.1% at freeze; die 388.80 x 97.20 um | check-floorplan, run 13 |
| Outline | 4:1, long axis east-west, fixed at RTL freeze | 4:1, equal to every release's, pins and LEF too | check-floorplan, views, run 13 |
| Vt mix | SLVT at most 25%, RVT at least 35% | SLVT 0%, RVT 80.3% (78.1%) | check-targets, run 13 |
| TT leakage | reported before and after the ECO | 1.079 mW before the Vt ECO, 1.064 mW after (standard cells 48.2 to 33.1 uW, banks 1,031 uW) | check-targets, run 13 |
| Scan chains | 8, within 10% | 8 of 2,158 flops, flushed in both clock orders, banks held off | scan-sim, run 13 |
| Reset in four states | no control output unknown | none, on the patched copy | reset-sim, run 13 |
| Static IR drop | at most 3% a rail | 0.77% (5.4 mV) (0.54%) | signoff, run 13 |
| Routing | M1 to M7, clean | 0 router violations, 0 DRC beyond stock markers | signoff, run 13 |
| Power | reported | 86.14 mW at TT on the workload (86.79 mW) | signoff, run 13 |
| Coverage | 90% lines and branches | 99.7% lines, 98.1% branches | signoff, run 13 |
| Mutants | 85% of 30, 70% of 20 | 90%, 90%; 5 survivors each proved not to change the ports (`make mutant-proof`) | signoff, run 13 |
| Equivalence | proved | the block = its synthesis (sign-off equiv) and the patched RTL (sign-off rtl) | signoff, run 13 |
| Vt ECO | no cell moved, no wire changed | frozen check passes: 16,087 cells resized, none added, moved or rerouted | signoff frozen, run 13 |

The placed-cell count is about twice the first estimate of 50,000. Every
register is a scan flop with only an inverted output, and layout adds
repair, hold and clock tree cells, the 1,012 spares and the cells that the
settings' patch margin costs. The specification's plan was corrected to
about 100,000 at trial synthesis, with a ceiling of twice that.

### Releases

#### Release 1.3

**Release 1.3 is commit 72834e2** (tag release-1.3): the block laid out
anew from the copy with the NLMS_SAT and clamp patches, and its Vt ECO.
Its release run, `signoff run signoff/salema_pimc_clamp_vt.toml
--release`, gave SIGNOFF PASS with 31 checks and nothing open (run 12,
section 5), but release 1.3 is not signed off: its routed block missed
setup at SS by 3.6 ps at one endpoint, and the Vt ECO closed that miss by
67 LVT swaps before it recovered leakage. No single `make signoff` of a
clean checkout passed every configuration at its commits: that of 928474e
gave SIGNOFF OPEN for the routed block and SIGNOFF FAIL for the ECO'd one
on its stale views alone. Its figures: setup +11.5 ps after the Vt ECO,
hold +6.7 ps at FF, 86.12 mW on the workload at TT, IR drop 0.77%,
102,634 placed cells (run 12).

#### Release 1.2

**Release 1.2 is commit c379dfa** (tag release-1.2): the frozen RTL's
block with 1,012 spare cells in 46 modules, its Vt-recovery ECO and the
NLMS_SAT flag as a metal-only ECO on the spares (103 of them used, 205 nets
rewired on M1 to M7). Its release run, `signoff run
signoff/salema_pimc_meco.toml --release`, gave SIGNOFF PASS with 31 checks
and nothing open (run 11, section 8), after `make signoff` on a clean
checkout of 13cdfc4 gave SIGNOFF PASS for salema_pimc, salema_pimc_vt and
salema_pimc_meco (run 11, section 7): setup +9.4 ps, hold +8.2 ps at FF,
86.79 mW on the workload at TT, IR drop 0.54%, 102,985 placed cells. Its
flag misses the clip of a cut-down step, as above. `git checkout c379dfa
&& make signoff` rebuilds it.

#### Release 1.1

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

`make views` builds the views from the new run's database after its Vt
ECO into build/views:
the block abstract (LEF), Liberty models at SS and FF (each written in a
session with that corner alone, from constraints without port drivers),
the GDS, the netlist with and without physical cells, SPEF at each corner
and the SDC of each mode. The LEF, the two Liberty files and the two SDC
files are kept in `views/` and must equal a rebuild (sign-off's rebuilt
check); `make views-update` refreshes them. `make check-views` holds the
views to the DEF and to the port budgets. doc/integration.rst, section 6,
describes them and how the chip uses them.

## Open items

- The flow's timer and sign-off differ by up to 22 ps at an endpoint of
  the routed block (`make slack-compare`, run 13), and the routing stage's
  setup margin of 5 ps is held in the flow's timer only; sign-off reads
  the routed block +11.9 ps.
- The clamp change could not be made as a metal-only ECO: three tries
  missed setup at the NLMS engine, so the block was laid out anew, and its
  base layers differ from release 1.2's (run 12, section 3). The abstract
  is unchanged byte for byte; the timing models, the SDC's clk reference
  pin and the mean clock arrivals changed (doc/integration.rst, section
  6).
- `make signoff` builds and signs off the new run alone. Release 1.2's
  block with its metal-only ECO, and the clamp's metal-only tries, are
  built by `make eco-trial meco` and `make clamp-metal`, outside `make
  signoff` and CI. From commit 2c566b2 on, the routing stage's repair
  changes the frozen RTL's routed block, which those chains build on, so
  they run as they ran at their own commits: release 1.2's at c379dfa,
  the clamp's tries at 928474e. Neither was run at the current commit.
- The patch's match (scripts/eco_match.py) proves its choices in Yosys's
  SAT solver; the equivalence tool serves for these proofs but led the
  match to a larger patch, so moving it stays open (tools/README.rst).
- The aims of release 1.1, at most 83.5 mW at TT on the workload and at
  most 91,000 placed cells, are not met (run 08, section 8).
- Sign-off's rtl check did not reproduce release 1.0's failure on this
  machine at any seed tried, so the requirement that the same runs find
  the differences on 1.0's netlist is not met (run 07).
- The flow's clock tree puts one buffer behind each of the clock gates of
  synthesis; building no tree behind them unbalanced the tree (345 ps of
  skew), so the buffer stays (run 08, section 2).
- Five mutants survive sign-off's draw, which still counts them. Each is
  proved not to change the block's ports (`make mutant-proof`,
  doc/verification.rst, section 3), from a start of zeros and with the
  units wired as in the top, on the frozen RTL, whose code the patches
  leave as it is there.
- The banks are black boxes with a typical-only timing view (10% derate on
  delays and check values), so their timing, power and IR figures are
  estimates.
- The workload runs NLMS at m = 3, below the supported range, and
  diverges there at 4 of 48 seeds in the model and the design alike (run
  09); the bench runs seed 1.
- The base's patch margin of 140 ps on the registers that release 1.2's
  patch tapped stays in the flow settings, although no metal-only patch
  follows the new run.
- Sign-off's DRC draws some of its windows a run, not all.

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
| `eco/` | The NLMS_SAT change as patches to RTL, model and bench, with its design file; `eco/clamp/` the clamp change on top, with the design file that the block is laid out from |
| `runs/` | Table of runs, a record of each run that decided something, `signoff.csv` |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| `tests/` | Scan and reset simulations, and bad inputs that the own checks must reject |

## Use

The project needs the machine's sign-off command `signoff`, and the
synthesis, layout, simulation and equivalence tools named in
tools/README.rst, with Verilator, Yosys, OpenROAD and KLayout.

    make clamp-sources clamp-synth # patched copy (eco/, then eco/clamp), and its synthesis
    make run-gds run-eco           # the block laid out from the patched copy, and its Vt ECO
    make views check-views         # hand-off views of the Vt-ECO block, and their check
    make signoff                   # every result from the sources, sign-off and the own checks
    bash .ci/run                   # what CI runs on every landing

Any target of the block takes the new run's folders and sources from
RUN_ARGS, as in `make check-floorplan BUILD=build/salema_pimc_clamp ...`
or `make check-routed BUILD=build/salema_pimc_clamp ...`, the routed
block's setup and hold in the flow's timer, which GDS and the Vt ECO wait
for (scripts/signoff_all.sh). The frozen RTL's own layout and release 1.2's
metal-only ECO stay buildable:

    make synth floorplan place     # synthesis through detailed placement, frozen RTL
    make cts route gds             # clock trees, routing, GDS
    make check-floorplan early     # floorplan and scan check, early sign-off
    make equivalence               # placed netlist against the RTL
    make freeze-proof              # NLMS unit against release 1.0, from reset
    make slack-compare             # flow against sign-off slack, for the ECO margin
    make spare-reach               # distance from any cell to its nearest spare module
    make eco-sources eco-synth     # NLMS_SAT copy of the sources, and its synthesis
    make eco-trial eco meco        # release 1.2's trial patch, Vt ECO and metal-only ECO
    make clamp-metal               # the clamp's third metal-only try on release 1.2's block

A full sign-off run takes 40 to 48 minutes at eight cores, and
`make signoff` (the new run, its Vt ECO, views, two sign-offs) took
147 minutes from an empty build folder at four layout threads and
eight sign-off cores (run 13, section 4). Only
the `signoff` command's SIGNOFF PASS counts as signed off.

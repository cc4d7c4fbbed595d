# Narooma-VNF

Narooma-VNF is the visible/NIR luminance fusion engine of a 4K camera SoC. It splits the luma of a 4:2:2 visible
YCbCr stream and of a co-sited NIR stream into base and detail with a three-pass rolling guidance filter, blends the
two detail layers by their local variances and rescales the chroma by the change in luma. It is one flat ASAP7 hard
macro, `narooma_vnf`, on an L-shaped outline with four single-port SRAM macros, clocked at 1.0625 GHz (0.941 ns).
Release 1.2 adds a day mode, in which a stripe passes the visible input through unchanged, as an ECO on release 1.1's
layout.

![Routed block](doc/layout_eco.png)

The routed block of release 1.2 (commit 5bc347e, the recorded sign-off run of its release), with the 163 cells that
its ECO adds drawn enlarged in magenta. The IN stack is on the
west, the two filter lanes (dark and light blue) between it and the G1 and G2 stacks, DET facing east into the foot,
where the fusion unit (green) and the chroma rescaler with its output FIFO (orange) sit. Red marks the stacks' read registers in their
bit-slice columns, purple the APB register file and grey the rest, clock and hold buffers among it. The hatched
corner is the ISP statistics block's notch. `doc/layout.png` is release 1.1's layout.

## Targets and results

Release 1.2's layout (commit 5bc347e) was built again from synthesis in a fresh clone and passed sign-off at commit
a426319, which adds the SLVT share check, the corrected throughput measure of the workload run and the size miss in
signoff/pending, and changes no RTL, constraint, flow or layout input. The clone was made beside the lock (the locked
limits), so sign-off's lock check applied. `make signoff` there built release 1.1's layout, the ECO of release 1.2
on it and its GDS, ran the own checks on the ECO's layout and the whole `signoff run signoff/narooma_vnf_eco.toml
--record` in both modes at SS, TT and FF. It ended **`SIGNOFF PASS`**: 29 checks passed, the lock and `frozen` among
them, and none failed. `signoff run signoff/narooma_vnf_eco.toml --release` in the same checkout then ended
**`SIGNOFF PASS`**, with 30 checks passed. Every own check on the same layout passed. At commit fa542f2, whose
locked limits plan 50,000 cells in place of 100,000, a clone on the same build folder kept every stage, and `make
signoff` and the release run gave `SIGNOFF PASS` again (29 and 30 passed) with the same figures
(runs/size_limit.rst). The block is **not signed off**, because the release 1.2 layout misses one target of the
requirements, its size, which stands in signoff/pending (Open, below). The figures come from the run at a426319
(`runs/signoff.csv`, runs/release_1_2_again.rst), and equal those of the release run of 5bc347e
(runs/release_1_2.rst) except the throughput, unless the last column says otherwise. Release 1.1's are in
`runs/release_1_1.rst` and release 1.0's in `runs/release.rst`.

| Target (specification) | Goal | Measured | Where from |
|---|---|---|---|
| Function | bit-exact against the NumPy model | 12 bench runs bit-exact on RTL, day mode among them; gatesim 24 of 24 on the synthesized and the ECO's netlists | sign-off, bench and gatesim |
| Throughput | at least 354 Mpixel/s | 354.23 Mpixel/s (one beat every three cycles at 0.941 ns) | `bench_mpixel_per_s` |
| Latency beyond four stripe rows | at most 120 cycles | 85 cycles | `bench_latency_over_rows_cycles` |
| Coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | sign-off, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 100% | sign-off, mutants |
| Equivalence | RTL, synthesized and routed netlists equal | 8,870 registers proved against the 1.2 RTL, 8,786 against its synthesized netlist | sign-off, rtl and equiv |
| ECO held to release 1.1 | ports, pins, pin order, outline, placement, clock tree kept; no cell moved | `frozen` passed: 163 cells added, 80 removed, 3 resized, 0 moved, 698 nets rerouted | sign-off, frozen |
| Setup at SS 0.63 V 100 C, 0.941 ns, 28 ps, 5% OCV | >= 0 | +16.6 ps (func), +334.8 ps (shift) | sign-off, slack |
| Hold at SS, TT and FF, 8 ps | >= 0 | +7.8, +6.5, +3.5 ps (func and shift) | sign-off, slack |
| Static IR drop, 3 mW and 5 mW per macro | 2% per rail | 1.62% (11.4 mV), fed at 46 VDD and 33 VSS bump points | sign-off, ir |
| Power, workload run | none | 56.09 mW (fakerams 28.0 mW, clock 7.8 mW) | sign-off, power |
| DRC, LVS | clean | drc 0 violations (39,896 markers in rules that stock blocks break, not judged); lvs passed | sign-off |
| Routing | no marker, signals on M1 to M7 | 0 markers, 306 mm of signal wire on M2 to M7 | sign-off, routing |
| Die area | at most 28,667 um2 (the fixed L's bounding box) | 28,666 um2 | sign-off, goals |
| Clock slew | 60 ps at every tree pin at SS (own), at register pins at TT (sign-off) | 48.6 ps at SS, 43.4 ps at TT over 13,270 tree pins; sign-off's 34.1 ps (at the ECO's ``g_tag[14].tag[0]``) | `make final-checks` |
| Clock skew, registers of `clk` | at most 30 ps at SS, 20 ps at FF (release 1.2) | 27.3 ps at SS, 15.9 ps at FF (release 1.1: 25.8 and 15.9 ps) | `make handoff-check` (`scripts/clock_latency.tcl`) |
| Size | about 50,000 placed cells | **missed**: 57,499 placed (15% above), 1,119 of them hold buffers and 155 the ECO's cones; 53,895 synthesized (8% above), of which sign-off's size counts 50,908 against its bar of 75,000 (1.5 times the planned 50,000, commit 8f0e9fc) | `make cell-classes`; sign-off, size (runs/size_limit.rst); signoff/pending |
| Starting utilization | 53% over the L | 52.93% at the floorplan, 55.11% routed | `make final-checks` |
| SLVT share | at most 35% of cells | 12.02% (6,914 of 57,499) | `make final-vt-mix` (in `make final-checks`) |
| Bit slices | every scripted register within 1 um, through routing | 1,684 registers, worst 0.000 um | `make final-checks` |
| Scan | 16 chains, pclk on its own, flushed | 16 chains, chain 15 on pclk; shift simulation of the ECO's netlist passes (695 cycles) | `make scan-sim` |
| Four-state reset | no control output unknown after reset | passes on the ECO's netlist | `make xsim` |

Throughput and latency come from the RTL simulation of the workload run. Every timing, power and IR-drop figure
through a macro rests on the fakeram's typical-only Liberty view and the specification's macro power, and is an
estimate.

## Release 1.2

Release 1.2 adds `CONTROL[4]` (`nir_off`, day mode: f = 0 for every pixel of a stripe whose bank has it, so each
output beat equals its visible input beat) and the `ID` value 0x564E4602 (specification, Day mode and RTL freeze).
It is made as an ECO on release 1.1's final layout: the frozen `rtl/` and `tb/` stay as released, and
`eco/rtl.patch` and `eco/tb.patch` are applied by `make eco-source` to a copy, which `make eco-synth` synthesizes.
The ECO's stages (doc/physical.rst, Functional ECO of release 1.2) add 8 scan registers and 155 cone cells, remove
80 gates and route the touched nets with the router, with no start cell moved. `make signoff` builds release 1.1's
layout and the ECO on it, runs the own checks on the ECO's layout and runs sign-off on it with
`signoff/narooma_vnf_eco.toml`, whose `[frozen]` table holds it to release 1.1's.

| Figure (release 1.2 targets) | Release 1.1 | Release 1.2 | Target |
|---|---|---|---|
| sign-off | PASS 28, lock applied | SIGNOFF PASS 29, release run 30, `frozen` passing, also under the 50,000-cell limits (fa542f2); **missed**: `placed_cells` pending (57,499 placed cells) | PASS with the lock, `frozen`, own checks, no pending |
| function | 11 bench runs, gatesim 22 of 22 | 12 bench runs (`day_mode` added), gatesim 24 of 24 | every case bit-exact on RTL and ECO netlist |
| cells moved from release 1.1 | n/a | 0 (163 added, 80 removed, 3 resized, 698 nets rerouted) | 0 |
| setup WNS at SS, func | +16.6 ps | +16.6 ps | not below +12.6 ps |
| hold WNS at FF | +3.5 ps | +3.5 ps | not below +3.0 ps |
| clk skew, registers, SS / FF (`scripts/clock_latency.tcl`) | 25.8 / 15.9 ps | 27.3 / 15.9 ps | at most 30 / 20 ps |
| hold buffers (`make hold-classes`) | 1,119 | 1,119 | at most 1,300 |
| power, workload at TT | 56.07 mW | 56.09 mW | not above 56.8 mW |
| throughput, latency | 354.29 Mpixel/s (read high), 85 cycles | 354.23 Mpixel/s, 85 cycles | unchanged |
| bit slices | 1,684, worst 0.000 um | 1,684, worst 0.000 um | unchanged |

Every target of this table but the sign-off row is met. Release 1.1's bench, which stays as released, divides the workload run's 6,002
beats by the 6,001 slot intervals that they span, so its 354.29 Mpixel/s reads high by one part in 6,001. Release
1.2's bench divides the 6,001 beats after the first by that span. Three runs of the ECO from the same start at 8
threads, two in development (runs/eco_1_2.rst) and the release run, gave the same databases, and the release run
rebuilt release 1.1's layout byte for byte before it.

## Status

The RTL is frozen at commit 262d8a2. One change has followed, commit 924c3e9, which removed three registers with a
constant input that sign-off's rtl check could prove only by random cycles (specification, RTL freeze); sign-off now
proves every register. Release 1.2's functional change (day mode and the new `ID`) is the patch set in `eco/`, which
the Makefile applies to a copy, and the frozen RTL and bench stay as they are. The outline (`flow/outline.tcl`, 214.056 um by 133.920 um with the 74.952 um by 60.210 um
notch) is fixed.

Closed:
- specification, interface, integration notes and the design review table (doc/);
- the NumPy model with its unit tests and the bench vectors (model/, tests/cases/);
- the full RTL for `LANES` = 2 and 3, and the self-checking testbench, which times every commit handshake against
  its stated bound (rtl/, sim/, tb/);
- constraints for the `func` and `shift` modes, and the flow from synthesis to GDS on the L floorplan: power grid,
  scan swap and stitch, bit slices, clock trees with gates beside their roots, a two-corner balance of branches and
  leaves and early macros, scan order by clock arrival, global and detailed route on M2 to M7, an ECO stage on the
  routed database that trims the clock tree and repairs slew and hold by threshold flavour alone (no cell, place or
  wire changed), and the hand-off views with their read check, which reads the GDS too (flow/, scripts/);
- sign-off configuration with the locked limits, the clock-domain crossing entries and the IR-drop feed points at
  the assumed bump sites (signoff/);
- own checks, each shown failing on a bad input: floorplan and scan targets, the fakeram model test, the scan shift
  simulation, the four-state netlist simulation, the bit-slice report, the clock slew and the SLVT share
  (runs/own_checks.rst);
- the ECO stage by threshold flavour: on release 1.1's routed block it moved 46 tree cells, 2 slew drivers and 25
  hold cells (26 swaps) to another flavour, kept every net's wiring (the same `make db-digest` of the nets before
  and after) and repeated byte for byte; its verdict and its footprint check were each seen to fail (runs/eco_by_flavour.rst). The
  earlier ECO that inserted and routed buffers (runs/eco_repair.rst) lost the router's patch shapes on the clock
  nets it put back, which failed the release 1.1 candidate (runs/release_1_1_candidate.rst);
- release 1.0 at commit 0982578: its clean-checkout sign-off and release runs, and the hand-off views built and read
  from its layout (runs/release.rst);
- release 1.1 at commit 928a8b4, on the same RTL, outline, floorplan, pins and limits: its clean-checkout sign-off and
  release runs, the hand-off views built and read, and every target of the release met (runs/release_1_1.rst):
  1,119 hold buffers (2,628 in 1.0), clk skew 25.8 ps at SS and 15.9 ps at FF (42.7 and 26.5), setup +16.6 ps
  (+12.6), hold +3.5 ps at FF (+3.0), 56.07 mW with 7.80 mW of clock (56.8 and 8.3), 57,416 placed cells (59,552),
  and every stage database from the clock tree on the same byte for byte in two runs at 8 threads;
- the hand-off GDS read as an integrator would (`scripts/read_gds.py`): on release 1.0's GDS it failed on the two
  empty fakeram cells and on one shape on layer 31/0, outside the kit's layers. The GDS stage now leaves out that
  shape (the notch's placement blockage), and the hand-off GDS carries each fakeram cell's LEF abstract; sign-off's
  drc and lvs passed on release 1.0's layout streamed that way (runs/own_checks.rst);
- tools for the next release's work: `make db-digest`, which compares stage databases of two runs,
  `make clock-drift`, which places the routed clock skew's drift by hop, branch and wire, and `make cell-classes`,
  which counts the final layout's placed cells by origin (on release 1.0's layout: 51,066 synthesized, 2,903 repair
  buffers, 2,689 clock tree cells, 2,628 hold buffers, 266 port buffers and tie cells);
- CI: model tests, bench, coverage and mutants through `signoff`, the flow through global placement, `signoff --early`
  on the placed database and the floorplan check.

- release 1.2's change and its ECO: the patches, the model's day mode with its unit tests, the `day_mode` bench
  vectors and run, the design review of the change (doc/design_review.rst, D1 to D6), the ECO's stages, and a
  development sign-off of its layout with `SIGNOFF PASS` (runs/eco_1_2.rst); coverage and mutants pass on the 1.2 RTL;
- release 1.2 at commit 5bc347e: its clean-checkout sign-off and release runs, the hand-off views built and read, and
  every figure of the release met but the size (runs/release_1_2.rst);
- release 1.2's layout built again at commit a426319 and passed sign-off, with the SLVT share checked, the corrected
  throughput measure and the size miss listed (runs/release_1_2_again.rst);
- the locked limits with the planned size of 50,000 cells, under which sign-off's lock and size checks pass on both
  configurations (runs/size_limit.rst).

Open: the size. The requirements plan about 50,000 placed cells, and release 1.2 has 57,499 placed and 53,895
synthesized. The two-lane datapath synthesizes 8% above the estimate, and the layout adds repair buffers, the clock
tree, hold buffers and port buffers (specification, Size). It stands in signoff/pending as `placed_cells`, a row of
the project's own that sign-off does not judge. Weaknesses known and left: sign-off's drc reads 62 of the die's 308
windows; flat timing with the SoC was not run (the block keeps 3.5 ps of hold at FF); the worst setup paths still
capture 48 to 65 ps before launch at SS, and the mean insertion delay (399.0 ps at SS) did not come down
(runs/release_1_1.rst, runs/release_1_2.rst).

Runs and their records are in runs/, and `runs/signoff.csv` holds the figures of the recorded sign-off run.

## Release

Release 1.2 is commit 5bc347e. From a clean checkout of it, beside the lock (the locked limits), `make signoff` gave
`SIGNOFF PASS` (29 passed), `signoff run signoff/narooma_vnf_eco.toml --release` gave `SIGNOFF PASS` (30 passed,
the figures within the recorded `runs/signoff.csv`), and `make handoff` and `make handoff-check` built and read every
hand-off view of the ECO's layout (runs/release_1_2.rst). The commits from 5bc347e to a426319 change no RTL,
constraint, flow or layout input. They add the paths through the ECO's cells to `make path-report`, the SLVT share
check, the corrected throughput measure in `eco/tb.patch`, the size miss in signoff/pending and documents. At
a426319 the layout was built again from synthesis and passed sign-off with `SIGNOFF PASS` (29 passed) and a release run
with `SIGNOFF PASS` (30 passed), with the same figures but the throughput (runs/release_1_2_again.rst). The commits
after a426319 change only documents, records and, at 8f0e9fc, the locked limits' planned size, which no stage reads.

Release 1.1 is commit 928a8b4 and stays buildable from it. From a clean checkout of it, beside the lock (the locked limits and testbench),
`make signoff` gave `SIGNOFF PASS` (28 passed), `signoff run signoff/narooma_vnf.toml --release` gave
`SIGNOFF PASS` (29 passed, the figures within the recorded `runs/signoff.csv`), and `make handoff` and
`make handoff-check` built and read every hand-off view (runs/release_1_1.rst). Nothing is open in signoff/pending.
Two runs of its back end from one placed database at 8 threads gave the same databases. The commits from 928a8b4
to c02bec2 change only documents and records.

Release 1.0 is commit 0982578 and stays buildable from it: `make signoff` there gave `SIGNOFF PASS` (28 passed) and
its release run 29 (runs/release.rst). Because its installed `optimize_mirroring` does not repeat, a rebuild of
0982578 gives one of two layouts, both passing sign-off: the recorded one (setup +12.6 ps at SS, hold +3.0 ps at FF) and
one with setup +11.1 ps and hold +9.6, +8.2 and +3.5 ps at SS, TT and FF, which a clean-checkout rebuild of fc905e7
(the same scripts) gave with `SIGNOFF PASS` (28 passed).

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also
uses OpenROAD-flow-scripts with its ASAP7 platform ($FLOW_HOME), Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog, KLayout's Python module ($PYTHON_EXE) for the layout picture and the hand-off GDS, and Python 3 with
NumPy and pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI: model tests, bench, coverage, mutants, flow through global placement, early sign-off, floorplan check |
| `make model-test` | the model's unit tests |
| `python3 model/make_vectors.py` | regenerates tests/cases/ |
| `make synth`, `make place` | synthesis, and the flow through detailed placement (LANES=3 for the trial count) |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the back-end stages (`ECO_HOLD_TARGET=6` raises the hold that the ECO keeps from 3 ps to 6 ps) |
| `make handoff` | GDS, abstract LEF, netlists, SDC of each mode, Liberty of each corner, SPEF and the slice script in build/narooma_vnf/handoff/ |
| `make handoff-check` | reads every hand-off view as an integrator would, the GDS among them, and fails on any failed read |
| `make path-report`, `make hold-classes` | the five worst setup (SS) and hold (FF) paths of the final layout, and through the ECO's cells, and its hold buffers by class |
| `make cell-classes` | the final layout's placed cells by origin (synthesis, repair, clock tree, hold, ports), for the specification's Size table |
| `make clock-drift` | clock arrivals of the tree stage's estimate against the final extraction, by hop, branch and wire |
| `make db-digest DIGEST_DB=...` | a digest of a stage database (every instance's placement, every net's pins and wiring) for comparing runs |
| `make final-checks` | the own checks on the final layout: floorplan and scan targets, bit slices, clock slew, cell figures and the SLVT share (`make final-vt-mix`, at most 35% of cells) |
| `make own-checks` | scan shift simulation through all 16 chains and the four-state simulation of the latest netlist |
| `make eco-source`, `make eco-synth` | release 1.2's patched copy of rtl/ and tb/ in build/eco/source, and its synthesis |
| `make eco-patch`, `make eco-route`, `make eco-repair`, `make eco-final`, `make eco-gds` | the ECO's stages on release 1.1's final layout, in build/narooma_vnf_eco |
| `make signoff` | release 1.1's layout, the ECO on it, the own checks on the ECO's layout and its whole `signoff` run, recorded in runs/signoff.csv |
| `FINAL_BUILD=build/narooma_vnf` | points the own checks, reports and hand-off targets at release 1.1's layout in place of the ECO's |
| `make bump-sources` | rewrites the IR-drop feed points (signoff/narooma_vnf.power.toml) from the grid |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make layout-image` | redraws doc/layout.png from a database (`CHECK_DB=...`) |

`build/` holds every generated file and is not committed. A clean checkout builds everything with `make signoff` in
about two and a half hours on 8 threads (2 h 35 min for release 1.1), most of it in detailed routing (82 minutes).

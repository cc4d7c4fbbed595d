# Narooma-VNF

Narooma-VNF is the visible/NIR luminance fusion engine of a 4K camera SoC. It splits the luma of a 4:2:2 visible
YCbCr stream and of a co-sited NIR stream into base and detail with a three-pass rolling guidance filter, blends the
two detail layers by their local variances and rescales the chroma by the change in luma. It is one flat ASAP7 hard
macro, `narooma_vnf`, on an L-shaped outline with four single-port SRAM macros, clocked at 1.0625 GHz (0.941 ns).

![Routed block](doc/layout.png)

The routed block (commit d13cf97, the recorded sign-off run): the IN stack on the west, the two filter lanes (dark and
light blue) between it and the G1 and G2 stacks, DET facing east into the foot, where the fusion unit (green) and the
chroma rescaler with its output FIFO (orange) sit. Red marks the stacks' read registers in their bit-slice columns,
purple the APB register file and grey the rest, clock and hold buffers among it. The hatched corner is the ISP
statistics block's notch.

## Targets and results

The whole `signoff run signoff/narooma_vnf.toml` of the layout that `make signoff` built from a clean checkout of
commit d13cf97, in both modes at SS, TT and FF, ended **`SIGNOFF PASS`**: 27 checks passed and none failed. The run
was made from a copy of the checkout outside the project's folder, so its lock check had no locked folder beside it
and was not applicable; `signoff run --only lock` from the project passes. Of the own checks on the same layout, one
fails: four clock tree pins reach 90.4 ps of slew at SS against the project's own 60 ps (sign-off's own clock slew
limit, at TT, passes). The block is therefore **not yet signed off** in full, since that needs the own checks to pass
as well; the miss stands in signoff/pending. The figures come from that run (`runs/signoff.csv`, `runs/g1_gap.rst`)
unless the last column says otherwise.

| Target (specification) | Goal | Measured | Where from |
|---|---|---|---|
| Function | bit-exact against the NumPy model | 11 bench runs bit-exact on RTL; gatesim 22 of 22 on the routed netlist | sign-off, bench and gatesim |
| Throughput | at least 354 Mpixel/s | 354.29 Mpixel/s | `bench_mpixel_per_s` |
| Latency beyond four stripe rows | at most 120 cycles | 85 cycles | `bench_latency_over_rows_cycles` |
| Coverage | 90% of lines and branches | 100% of lines, 98.8% of branches | sign-off, coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 95% (one survivor) | sign-off, mutants |
| Setup at SS 0.63 V 100 C, 0.941 ns, 28 ps, 5% OCV | >= 0 | +16.6 ps (func), +366.9 ps (shift) | sign-off, slack |
| Hold at SS, TT and FF, 8 ps | >= 0 | +10.3, +10.2, +3.4 ps (func and shift) | sign-off, slack |
| Static IR drop, 3 mW and 5 mW per macro | 2% per rail | 1.61% (11.3 mV), fed at 46 VDD and 33 VSS bump points | sign-off, ir |
| Power, workload run | none | 55.3 mW (fakerams 28.0 mW, clock 6.8 mW) | sign-off, power |
| DRC, LVS | clean | drc 0 violations (40,397 markers in rules that stock blocks break, not judged); lvs passed | sign-off |
| Routing | no marker, signals on M1 to M7 | 0 markers, 295 mm of signal wire on M2 to M7 | sign-off, routing |
| Clock slew | 60 ps at every tree pin at SS (own), at register pins at TT (sign-off) | **90.4 ps at SS at 4 pins** (an ICG legalized 37 um from its tree's root buffer); 57.8 ps at TT; sign-off's limit at TT passes at 25.5 ps | `make final-checks` |
| Size | about 50,000 placed cells | 53,518 synthesized (50,608 without buffers and ties), 60,224 placed | sign-off, size; `9_route.rpt` |
| Starting utilization | 53% over the L | 52.76% at the floorplan, 55.90% routed | `make final-checks` |
| SLVT share | at most 35% of cells | 10.7% | `make final-checks` |
| Bit slices | every scripted register within 1 um, through routing | 1,684 registers, worst 0.000 um | `make final-checks` |
| Scan | 16 chains, pclk on its own, flushed | 16 chains, chain 15 on pclk; shift simulation of the routed netlist passes (694 cycles) | `make scan-sim` |
| Four-state reset | no control output unknown after reset | passes on the routed netlist | `make xsim` |

Throughput and latency come from the RTL simulation of the workload run. Every timing, power and IR-drop figure
through a macro rests on the fakeram's typical-only Liberty view and the specification's macro power, and is an
estimate.

## Status

The RTL is frozen at commit 262d8a2, the last commit that changed `rtl/` or `sim/`. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The outline (`flow/outline.tcl`, 214.056 um by
133.920 um with the 74.952 um by 60.210 um notch) is fixed from the same point.

Closed:
- specification, interface, integration notes and the design review table (doc/);
- the NumPy model with its unit tests and the bench vectors (model/, tests/cases/);
- the full RTL for `LANES` = 2 and 3, and the self-checking testbench (rtl/, sim/, tb/);
- constraints for the `func` and `shift` modes, and the flow from synthesis to GDS on the L floorplan: power grid,
  scan swap and stitch, bit slices, clock trees, scan order by clock leaf, global and detailed route on M2 to M7, an
  ECO stage on the routed database, and the hand-off views (flow/, scripts/);
- sign-off configuration with the clock-domain crossing entries and the IR-drop feed points at the assumed bump
  sites (signoff/);
- own checks, each shown failing on a bad input: floorplan and scan targets, the fakeram model test, the scan shift
  simulation, the four-state netlist simulation, the bit-slice report and the clock slew (runs/own_checks.rst);
- CI: model tests, bench, coverage and mutants through `signoff`, the flow through global placement, `signoff --early`
  on the placed database and the floorplan check.

Open:
- clock slew at SS: the clock gate of `g_chroma[13]` was legalized 37 um from the root buffer of its tree and drives
  that wire at 90.4 ps; two `g_third[5]` leaves reach 60.3 and 60.1 ps. The stage that puts each gate beside its tree
  does not yet check where legalization leaves it. Listed in signoff/pending.
- size: 60,224 placed cells against the plan's about 50,000, listed in signoff/pending. The scan order by clock leaf
  removed some 3,100 hold buffers; about 4,000 remain, 1,823 of them on register-to-register links whose two ends sit
  behind different clock gates, where the registers' clock arrivals spread over 43 ps at SS.
- the ECO stage's incremental route, run once on the layout of a014574 for one hold buffer, reported 865 violations
  after two iterations and was stopped; the cause has not been found. The stage passes a routed database on unchanged
  when hold, setup and routing are clean, which is the path the signed-off layout took.
- mutant survivor: the commit acknowledge forced low outside a copy in `vnf_apb_regs` (line 324). The copy then
  repeats while the request is high. Every repeat writes the same frozen shadow, and after a swap the tail wait blocks
  it, so by reasoning no stripe's table changes and only the handshake's duration differs at the ports. No test
  catches it.
- three registers have a constant input (`numerator_extended[25]` in both lane dividers and the ratio divider's
  `remainder_q[9]`); sign-off's rtl check proves them by 20,000 random cycles instead of formally.
- the hand-off views of the signed-off layout are built by `make handoff` (GDS, abstract LEF, netlist, SDC of both
  modes, Liberty at SS, FF and TT, SPEF); no integration has read them yet.

Runs and their records are in runs/, and `runs/signoff.csv` holds the figures of the recorded sign-off run.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also
uses OpenROAD-flow-scripts with its ASAP7 platform ($FLOW_HOME), Yosys with `read_slang`, OpenROAD, KLayout, Verilator,
Icarus Verilog, KLayout's Python module ($PYTHON_EXE) for the layout picture, and Python 3 with NumPy and pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI: model tests, bench, coverage, mutants, flow through global placement, early sign-off, floorplan check |
| `make model-test` | the model's unit tests |
| `python3 model/make_vectors.py` | regenerates tests/cases/ |
| `make synth`, `make place` | synthesis, and the flow through detailed placement (LANES=3 for the trial count) |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final`, `make gds` | the back-end stages |
| `make handoff` | GDS, abstract LEF, netlist, SDC of each mode, Liberty of each corner and SPEF in build/narooma_vnf/handoff/ |
| `make own-checks` | scan shift simulation through all 16 chains and the four-state simulation of the latest netlist |
| `make signoff` | everything to GDS, the own checks and the whole `signoff` run, recorded in runs/signoff.csv |
| `make bump-sources` | rewrites the IR-drop feed points (signoff/narooma_vnf.power.toml) from the grid |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make layout-image` | redraws doc/layout.png from a database (`CHECK_DB=...`) |

`build/` holds every generated file and is not committed. A clean checkout builds everything with `make signoff` in
about two and a half hours on 8 threads, most of it in detailed routing (86 minutes for the recorded layout). A
rebuild of the checkout that this README belongs to finds every stage of that layout up to date.

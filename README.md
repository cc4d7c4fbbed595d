# Narooma-VNF

Narooma-VNF is the visible/NIR luminance fusion engine of a 4K camera SoC. It splits the luma of a 4:2:2 visible
YCbCr stream and of a co-sited NIR stream into base and detail with a three-pass rolling guidance filter, blends the
two detail layers by their local variances and rescales the chroma by the change in luma. It is one flat ASAP7 hard
macro, `narooma_vnf`, on an L-shaped outline with four single-port SRAM macros, clocked at 1.0625 GHz (0.941 ns).

![Placed block](doc/layout.png)

The placed block (commit 13e8cf1): the IN stack on the west, the two filter lanes (dark and light blue) between it and
the G1 and G2 stacks, DET facing east into the foot, where the fusion unit (green) and the chroma rescaler with its
output FIFO (orange) sit. Red marks the stacks' read registers in their bit-slice columns, purple the APB register
file and grey the remaining logic. The hatched corner is the ISP statistics block's notch.

## Targets and results

The design is **not signed off**: it has been placed, given its clock trees and globally routed, but detailed routing is
not yet clean and no whole `signoff` run exists. Figures before the clock tree are at SS with ideal clocks and placement
parasitics; after it they use propagated clocks and global-route parasitics.

| Target (specification) | Goal | Measured | Where from |
|---|---|---|---|
| Function | bit-exact against the NumPy model | 11 bench runs pass bit-exact on RTL | `signoff --only lock,design,bench,coverage,mutants`, commit 40cc32d |
| Throughput | at least 354 Mpixel/s | 354.29 Mpixel/s | same run, `bench_mpixel_per_s` |
| Latency beyond four stripe rows | at most 120 cycles | 85 cycles | same run, `bench_latency_over_rows_cycles` |
| Coverage | 90% of lines and branches | passed | same run |
| Mutants | 26 of 30, 14 of 20 in control | passed, one survivor | same run |
| Setup at SS, 0.941 ns, 28 ps uncertainty, 5% OCV | WNS >= 0 at sign-off; about -47 ps at placement | -3.5 ps placed (ideal clocks); -13.4 ps after global route | `make place`, commit 13e8cf1; `make global-route`, commit 8a9b71c |
| Hold at SS, TT and FF, 8 ps | >= 0 | +18.0 ps at SS, +6.9 ps at FF after global route; TT not run | `make global-route`, commit 8a9b71c |
| Size | about 50,000 placed cells | 53,518 synthesized, 53,741 placed, 61,529 after the tree and hold repair | same runs |
| Starting utilization | 53% over the L | 52.94% (53.39% with taps) | `make utilization`, commit 13e8cf1 |
| SLVT share | at most 35% of cells | 10.2% placed | same run |
| Bit slices | every scripted register within 1 um | 1,684 registers, worst 0.000 um after detailed placement | `make place`, commit 13e8cf1 |
| Static IR drop | 2% per rail | not run yet | |
| Scan | 16 chains, pclk on its own | 16 chains stitched, chain 15 on pclk | `make place`, commit 13e8cf1 |
| DRC, LVS, routing | clean | not run yet | |

Throughput and latency come from the RTL simulation of the workload run. Every timing figure through a macro rests on
the fakeram's typical-only Liberty view and is an estimate.

## Status

Closed:
- specification, interface, integration notes and the design review table (doc/);
- the NumPy model with its unit tests and the bench vectors (model/, tests/cases/);
- the full RTL for `LANES` = 2 and 3, and the self-checking testbench (rtl/, sim/, tb/);
- constraints for the `func` and `shift` modes, and the flow from synthesis through detailed placement on the L
  floorplan, with the power grid, scan swap and stitch, and the bit-slice stage, then the clock trees and global
  route with no overflow (flow/, scripts/);
- own checks, each shown failing on a bad input: floorplan and scan targets, the fakeram model test, the scan shift
  simulation and the four-state netlist simulation (runs/own_checks.rst);
- CI: model tests, bench, coverage and mutants through `signoff`, the flow through global placement, `signoff --early`
  on the placed database and the floorplan check.

Open:
- a clean detailed route, GDS, the hand-off views and a whole `signoff` run in both modes at every corner (the stages
  and `make signoff` exist; the first detailed routes started from 13,000 to 17,000 violations and were not finished);
- about 5,900 hold buffers, mostly on scan inputs, raise the cell count to 61,529; ordering the chains by clock leaf
  after the tree has not been tried;
- the scan shift and four-state simulations have run on the placed netlist (both pass), not yet on a final one;
- the outline is derived but not yet frozen (it is fixed at RTL freeze);
- mutant survivor: the commit acknowledge forced low outside a copy in `vnf_apb_regs` (line 324). The copy then
  repeats while the request is high. Every repeat writes the same frozen shadow, and after a swap the tail wait blocks
  it, so by reasoning no stripe's table changes and only the handshake's duration differs at the ports. No test
  catches it.

Runs and their records are in runs/.

## Tools

The project needs the `signoff` command, which is its sign-off: only `SIGNOFF PASS` counts as signed off. It also
uses OpenROAD-flow-scripts with its ASAP7 platform ($FLOW_HOME), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module ($PYTHON_EXE) for the layout picture, and Python 3 with NumPy and pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI: model tests, bench, coverage, mutants, flow through global placement, early sign-off, floorplan check |
| `make model-test` | the model's unit tests |
| `python3 model/make_vectors.py` | regenerates tests/cases/ |
| `make synth`, `make place` | synthesis, and the flow through detailed placement (LANES=3 for the trial count) |
| `make cts`, `make global-route`, `make route`, `make gds`, `make handoff` | the back-end stages |
| `make own-checks` | scan shift simulation through all 16 chains and the four-state simulation of the latest netlist |
| `make signoff` | everything to GDS, the own checks and the whole `signoff` run |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make layout-image` | redraws doc/layout.png from the placed database |

`build/` holds every generated file and is not committed.

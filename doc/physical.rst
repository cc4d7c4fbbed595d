Narooma-VNF physical design
===========================

``narooma_vnf`` is one flat ASAP7 block. Synthesis runs in OpenROAD-flow-scripts (``flow/config.mk``), and every
later stage is one of our own OpenROAD scripts in ``flow/scripts/``, each reading the database of the stage before
and writing its own to ``build/narooma_vnf/``. A stage reruns only when the content of one of its inputs changes
(scripts, settings, RTL or the database before it). ``scripts/stage.py`` keeps a hash of them beside the output.

======================= ================================== ==========================================================
Stage                   Script                             Work
======================= ================================== ==========================================================
``1_synth.v``           ORFS ``synth``                     Yosys with the slang front end, SS Liberty, ``LANES``
``2_floorplan.odb``     ``floorplan.tcl``                  scan swap, L outline, notch keep-out, macros, taps, pins
``3_pdn.odb``           ``pdn.tcl``                        power grid, grid connectivity check
``4_slices.odb``        ``slices.tcl``                     bit-slice registers placed and fixed
``5_global_place.odb``  ``global_place.tcl``               timing-driven global placement, scan stitching, checks
``6_place.odb``         ``place.tcl``                      ``repair_design``, ``repair_timing``, detailed placement
``7_cts.odb``           ``cts.tcl``                        clock trees, branch balance, repair at both corners
``8_grt.odb``           ``grt.tcl``                        global route, repair with its parasitics
``9_route.odb``         ``route.tcl``                      fill, detailed route, antenna check
``10_eco.odb``          ``clock_trim.tcl``, ``eco.tcl``    clock trim, slew and hold repair, all by flavour
``6_final.odb``         ``final.tcl``                      DEF, netlist, SPEF, timing at each corner
``6_final.gds``         KLayout ``def2stream.py``          GDS of the final DEF with the cells' layouts
======================= ================================== ==========================================================

``make synth``, ``make floorplan`` (through the grid), ``make place`` and ``make ci-flow`` (through global placement)
run the stages. ``make synth LANES=3`` writes the three-lane trial to ``build/narooma_vnf_lanes3/``.
``make check-floorplan`` holds the placed database to the floorplan and scan targets. ``make cts``,
``make global-route``, ``make route``, ``make final`` and ``make gds`` run the later stages, ``make handoff`` writes the
views for integration and ``make signoff`` builds everything and runs sign-off with the project's own checks.

Synthesis
---------

Synthesis maps at the slow corner (``CORNER = WC``) with LVT named first, so that flip-flops and tie cells are LVT,
and with RVT and SLVT also available. The kit's adder map is left out (``ADDER_MAP_FILE`` empty) and ``SYNTH_ARGS`` is
``-noabc``, because the kit's ``FAx1`` and ``HAxp5`` adder chains are slow at SS. Yosys would map every flip-flop to
``DFFHQx4``, which has no scan twin, so the Makefile gives the whole ``DONT_USE_CELLS`` list with ``DFFHQx4`` added on
make's command line (the platform overwrites the list otherwise). The clock gates are ``ICGx1_ASAP7_75t_R`` instances
in the RTL and pass through synthesis untouched.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle of W by H whose northeast corner, 0.35 W by 0.45 H, belongs to the ISP statistics
block. The core keeps a margin m = 2.16 um (8 rows) from every edge of the L, the notch edges included, so its area is

    core = (W - 2m)(H - 2m) - 0.1575 W H = 1.348 H^2 - 5.2 m H + 4 m^2 (with W = 1.6 H).

We size the core as (cell area + macro area) / 0.53, with the cell area of the synthesized netlist after the scan
swap, since every flip-flop grows from 0.2916 to 0.3645 um2. ``make outline`` solves for H, rounds H to the row
height and W and the notch corner to two sites, and writes ``flow/outline.tcl``. The file is committed and stays
fixed once the RTL is frozen. The figures below come from the two-lane RTL at the time the outline was written.

===================================== =====================
Quantity                              Value
===================================== =====================
cell area after the scan swap         7,789.5 um2
macro area (2 x 256x128, 2 x 256x64)  4,213.4 um2
core needed at 53%                    22,647 um2
W x H                                 214.056 x 133.920 um
notch corner (x, y)                   139.104, 73.710 um
notch size                            74.952 x 60.210 um
core of the L                         22,668.9 um2
utilization at the floorplan          52.95%
===================================== =====================

The die and core are rectangles and the notch is kept out on every layer. OpenROAD accepts a polygonal die, but
``place_pins`` fails on it in the installed version, so we kept the rectangle. In the notch:

- rows are cut back to the core margin, so no cell can be legalized there;
- a hard placement blockage covers the notch and the margin strip along it;
- routing obstructions on M1 to M9 cover the notch, which also keeps the grid out;
- no pin region touches the notch edges or the top edge.

Macros
~~~~~~

The four fakerams stand in the long leg of the L, since a 256x128 (16.72 x 84 um) does not fit the foot, whose core
is 69.4 um tall. All their pins are on one vertical M4 edge, west in R0, so MY faces them east. They go
from west to east along the data flow:

======= ================= ===== ============================ ======================================================
Stack   Macro             Place Lower left (um)              Reason
======= ================= ===== ============================ ======================================================
IN      fakeram_256x128   MY    22.160, 47.760               pins face the lanes, top on the core edge, ``rd_out``
                                                             centred near mid-height between the two lanes
G1      fakeram_256x64    R0    95.472, 79.296               pins face the lanes, 0.48 um above G2
G2      fakeram_256x64    R0    95.472, 36.816               the ``rd_out`` pins of G1 and G2 straddle mid-height
DET     fakeram_256x128   MY    114.338, 2.160               back to back with G1/G2, pins face the foot
======= ================= ===== ============================ ======================================================

- The 20 um strip west of IN holds the input sequencer and the ``s_axis`` pin buffers.
- The lanes fill the 54 um between IN and G1/G2, one above the other.
- DET stands on the bottom edge with its pins towards the fusion unit in the foot. Its pin edge is 8.05 um west of
  the notch line over its full height. Its top 26 pins (the upper ``wd_in``, ``addr_in``, ``we_in``, ``ce_in`` and
  ``clk``) lie above the notch line, and the channel in front of them keeps 4.8 um of rows (after the halo and the
  core margin) for their drivers and about five hold buffers each. The CI check requires at least 5 um to the line.
- Each macro has a 1.08 um halo in which rows are cut. The gap between G1/G2 and DET is exactly two halos, so no
  row is left there, and IN and DET touch the core edge. No short row without taps is left beside a macro.
- G1 stands 0.48 um (ten M4 pitches) above G2. Its ``rd_out[0]`` lies 48 nm above its lower edge, and with G1
  standing on G2 the router's access to that pin broke the M4 spacing to G2's obstruction on both routed runs
  (runs/scan_order_and_eco.rst).
- Each lower-left corner is on a multiple of 0.048 um in y, so every M4 pin lies on an M4 track, and the pin edge
  is on the site grid in x.

Pins
~~~~

======================================================================== ========================================
Ports                                                                    Edge
======================================================================== ========================================
``s_axis_*``                                                             west, upper 60% of the edge
``m_axis_*``                                                             east, below the notch
``clk``                                                                  south, at x = 67.152 um under the lanes
``apb_*``, ``pclk``, ``presetn``, ``rst_n``, ``scan_*``, ``test_mode``   south
======================================================================== ========================================

``place_pins`` chooses the order within each region from the cell positions after a first global placement, and
again after scan stitching, so that each chain's ``scan_in`` and ``scan_out`` pins sit under its strip.

Taps
~~~~

``tapcell`` puts ``TAPCELL_ASAP7_75t_L`` at both ends of every row segment and every 25 um in a checkerboard, which
keeps every cell within the kit's 30 um. The row cutting above leaves no segment too short to receive taps.

Power grid
----------

============ ========== ========== ========== ===============================================
Layer        Width (um) Pitch (um) Direction  Use
============ ========== ========== ========== ===============================================
M1, M2       0.018      0.54       rows       rails on the cells' supply pins
M5           0.12       5.4        vertical   as the kit's grid; crosses every macro
M6           0.288      5.4        horizontal as the kit's grid
M7           0.544      10.8       vertical   steps from M6 up to the mesh
M8           1.6        10.8       horizontal mesh
M9           1.6        10.8       vertical   mesh and the block's supply pins
============ ========== ========== ========== ===============================================

- The M5 straps cross each fakeram and connect to its M4 supply stripes through a macro grid of ``M4``-``M5`` vias.
- The default via arrays above M6 break the kit's cut spacing, so the M6-M7 connection has ``-cut_pitch {0.34 0.08}``
  and the M8-M9 connection ``-cut_pitch 0.114``.
- The kit gives M8 and M9 no resistance. The flow sets them to the extraction rules' 8.4e-3 and 8.9e-3 with
  ``set_layer_rc`` before any analysis.
- The obstructions in the notch keep every strap out of it.
- ``check_power_grid`` runs on VDD and VSS at the end of the grid stage and again after placement.

Signals route on M2 to M7 (clocks on M4 to M7), stored in the database by ``set_routing_layers``. M1 carries only the
cell pins and rails, and M8 and M9 carry only the grid.

Constraints
-----------

``flow/constraints/narooma_vnf.sdc`` holds both modes, in ps and fF. Sign-off sets ``SIGNOFF_MODE``. Without it the
file gives the functional mode with ``scan_en`` and ``test_mode`` free, which is what the flow times.

===================== ========================== ========================= =====================================
Mode                  ``clk``                    ``pclk``                  Case analysis
===================== ========================== ========================= =====================================
``func``              941 ps                     10,000 ps                 ``scan_en`` = 0, ``test_mode`` = 0
``shift``             10,000 ps                  10,000 ps                 ``scan_en`` = 1, ``test_mode`` = 1
flow                  941 ps                     10,000 ps                 none
===================== ========================== ========================= =====================================

- Uncertainty is 28 ps for setup and 8 ps for hold on both clocks. Cells and nets are derated by 5% early and late,
  and the fakerams, whose Liberty is typical-only, by 10%.
- Port budgets count from the mean clock arrival (``at_mean_arrival``), so the same file serves before and after
  the clock tree. ``s_axis_*`` have 376 ps, ``m_axis_*`` 470 ps and ``apb_*`` 4,500 ps on ``pclk``, all with a
  minimum of 0.
- Every input is driven by ``BUFx4_ASAP7_75t_R``, a drive of 4 as the neighbouring blocks' boundary buffers would
  be, and every output has 4 fF: the input of such a buffer (0.5 fF) and about 20 um of wire at 0.17 fF/um.
- The scan ports take 30% of the ``clk`` period on ``clk``, except ``scan_in[15]`` and ``scan_out[15]``, which
  belong to the ``pclk`` chain. ``scan_en`` and ``test_mode`` are timed on ``clk``.

Exceptions
~~~~~~~~~~

Every exception has its reason in a comment right above it in the SDC.

- ``pclk`` to ``clk``: ``set_max_delay -ignore_clock_latency 941`` and ``set_false_path -hold``. The paths are the
  commit and clear requests into ``vnf_sync`` and the shadow and clear mask that the synchronized request qualifies.
  The data is held while the request is high, and one ``clk`` period keeps it ahead of the two synchronizer stages.
- ``clk`` to ``pclk``: the same pair, for the acknowledges, error flags, busy and configured, all levels into
  ``vnf_sync``.
- ``rst_n`` and ``presetn`` to register data pins: the same pair. The pins are asynchronous, and the paths go into
  the first synchronizer stage and, through the ``test_mode`` bypass, into every reset register.
- Case analysis on ``scan_en`` and ``test_mode``, which are static in each sign-off mode.
- Flow only: ``set_false_path`` from ``scan_en`` and ``test_mode`` to the outputs. These paths exist only while the
  test inputs are free, and none of them could meet a ``clk`` bound into a ``pclk`` output.

There are no clock groups and no blanket false paths. ``rst_n`` and ``presetn`` have no input delay: the maximum
delay alone times them, as sign-off expects of an asynchronous pin. ``check_setup`` therefore lists the two ports and
the two first reset-synchronizer stages that only they reach, and the flow's own check accepts exactly those.

Scan
----

``scan_swap`` in ``flow/scripts/scan.tcl`` replaces every ``DFFHQN`` by the ``SDFH`` of the same size and Vt, which has
the same D, CLK and QN, and ties SE to ``scan_en``. odb cannot swap masters with different pin counts, so each flop is
made again under its own name. Any other sequential cell stops the flow, since the kit has no scan twin for it and no
scan flop has an asynchronous reset. ``SDFH`` has only QN, so every flop inverts the chain.

``scan_stitch`` runs after global placement:

- the clock of each flop is traced back through buffers and clock gates to ``clk`` or ``pclk``;
- the ``pclk`` flops form chain 15 alone;
- the ``clk`` flops are sorted by x into 15 strips of equal count, and each chain runs up the west half of its strip
  and back down the east half, so it starts and ends at the south edge;
- the first stage of every synchronizer (``*_sync.meta``) is followed at once by its second stage, so that it drives
  nothing but that stage and never ends a chain;
- the RTL's tie of ``scan_out`` to 0 (a tie cell and a buffer) is removed, and each ``scan_out`` takes the last QN of
  its chain.

The order of every chain is written to ``build/narooma_vnf/scan_chains.txt`` for the shift simulation.

Bit slices
----------

``flow/scripts/slices.tcl`` places these registers before global placement, at fixed sites (placement status FIRM),
and records each site in the database (properties ``slice_x``, ``slice_y`` and ``slice_group``):

- the read register of each stack, one column just outside the macro's pin edge, bit N in the row of ``rd_out[N]``;
- for each lane, the image and guide windows of every pass, the nine products and the three row sums, one column per
  vector from west to east in that order, bit N of every vector in the same row, in tiers centred in the lane's
  horizontal band (lane 0 at the top).

The register names are matched by the table at the top of the script. A FIRM register can still be resized, so each
keeps room for the widest scan flop; ``dont_touch`` would also hold its size, but then the resizer cannot buffer its
nets. ``report_slices`` (``flow/scripts/slice_report.tcl``) gives the count of each group and the worst distance from
the recorded site, and fails above 1 um. Global and detailed placement run it, and the later stages can source it.

Placement
---------

Global placement runs once without the pins, then ``place_pins``, then timing-driven and routability-driven at a
target density of 0.70. The cells fill 45% of the free area, so 0.70 keeps the datapath compact around the fixed
slice columns, and the routability mode inflates cells where its congestion estimate asks for it. After scan
stitching, ``repair_design``, ``repair_timing -setup`` and detailed placement follow, all at the slow corner with
placement parasitics and ideal clocks.

The flow alone sets a maximum fanout of 24, so that ``repair_design`` gives ``scan_en`` (about 9,000 SE pins) a
buffer tree. Without it the net became a chain of 30 ``BUFx16f`` and reached the last SE pin after 2 ns. The SDC
sets no fanout limit, so sign-off does not hold the clock tree to it.

Clock tree
----------

``flow/scripts/cts.tcl`` builds the trees for ``clk`` and ``pclk`` from the placed database. ``clk`` enters on M5 at
the south edge under the lanes. A ``BUFx16f`` next to each clock pin drives the trunk to the root of the H-tree, which
TritonCTS builds from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` with its root in the middle of the sinks, so the port's
``BUFx4`` driver sees only a short wire. The clock wires are estimated as M5 (``set_wire_rc -clock``), since the tree
routes on M4 to M7 and M5 has 19 ohm/um against the platform's 51.

- The 149 clock gates are sinks of the top tree, each with its own tree below it. The tree builder puts each root
  buffer at the middle of its gate's sinks, which can lie on a macro. The stage legalizes the roots first, holds them,
  and moves each gate beside its root, and it stops when a gate ends more than 5 um from its root (one gate width
  and a few sites, under 1 fF of wire on an ``ICGx1``). A gate whose root input passes 40 ps at SS with placement
  parasitics takes the next size, up to ``ICGx4``.
- The fakeram clock pins leave ``clk`` before the tree is built. Left to the tree builder, the macros get a tree of
  their own. Afterwards each macro gets a copy of the ungated leaf buffer nearest its pin, hung two levels above that
  leaf. The macros are then clocked 85 to 140 ps before the registers at SS and 47 to 80 ps at FF, which meets the
  fakerams' 50 ps of input hold without buffers. The d13cf97 layout, with the macros at the registers' depth, had
  289 ps of setup slack into the macros and 123 ps of hold slack out of them at SS.
- A leaf net whose registers spread over more than 40 um (lane 0's divider lies on both sides of G2 and DET) is split
  in two halves along its longer side, the second half gets a copy of the leaf buffer, and every leaf buffer moves to
  the middle of its registers. Trunk wires over 50 um are buffered after that (``repair_clock_nets``), since the
  move makes the wire into a leaf its branch's longest.
- A tree buffer whose own output passes 30 ps at SS is split, the copy beside it, so that the depth stays the same.
  One root fed eight buffers over 65 um in ``g_third[5]`` and reached 60.3 ps at SS after routing.
- Dummy loads are off, since the tree builder takes them from the fast corner's Liberty and stops (CTS-0118).

Before the tree, the stage gives each constant input a tie cell of its own (synthesis left one ``TIELOx1`` for 95
loads across the die, with a slew of 2.9 ns) and every port but the clocks a buffer, as sign-off asks.

The tree builder leaves the branches about 70 ps apart at the slow corner. A branch is a clock gate or a leaf buffer
of the ungated tree. Each branch whose sinks' mean arrival lies below the latest gets a string of buffers ahead of
it, chosen from ``BUFx3`` and ``BUFx2`` in SLVT, LVT and RVT (15.4 to 26.3 ps at SS, 9.9 to 14.4 ps at FF) so that
it fills the gap at SS and FF at once, with the FF residual weighted by 1.7 and no branch more than 2 ps past the
latest. A second round does the same for every leaf that lies more than 12 ps at SS or 8 ps at FF below the latest
leaf, and takes it to the middle of that window, since most of the spread lay inside the branches and the ECO stage
trims the rest on the extraction (239 leaf strings in place of 856 with no window). An entry
behind another one (a gate in a gated tree, a leaf behind a repeater of another leaf) counts to the outermost, and a
register on a trunk net is balanced at its own clock pin. On the trial of runs/clock_tree_balance.rst this took the
spread of the register clock arrivals from 33.7 to 23.4 ps at SS and from 26.4 to 13.9 ps at FF, for about 1,300
balance buffers; with the leaf window the tree stage leaves 33.3 ps at SS and 17.0 ps at FF. The stage does not run
``optimize_mirroring``, which flipped a different pair of cells from run to run on the same database
(runs/release.rst), so that every stage from the tree on repeats exactly at the pinned 8 threads.

The chains are stitched before the tree exists, so on the first routed run 5,794 of their 8,765 links joined flops on
different leaves of the tree, many behind different clock gates. ``scan_order_by_leaf`` (``flow/scripts/scan_order.tcl``)
therefore runs after the balance and before any repair. Each chain keeps its flops but visits them leaf by leaf, the
leaves from the latest clock arrival at FF to the earliest, so that no link between leaves captures later than it
launches, and the flops of one leaf in their old order. A first synchronizer stage keeps its second stage right
behind it. The chain list in ``scan_chains.txt`` is written again.

Once the tree is built, ``::clock_tree_built`` is set and the constraints are read again, so that the port budgets
count from the registers' mean arrival. The flow only then adds a false path from ``scan_en`` and ``test_mode`` to
the ``pclk`` domain: their input delay then holds the latency of ``clk``, which the ``clk`` to ``pclk`` bound does
not subtract, and neither input is free in a sign-off mode. Repair runs with the slow and the fast corner loaded:
``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` with a margin of 6 ps: the 3 ps that the
block keeps at FF plus the 2.8 ps that 95% of the endpoints near their hold limit lost from global route to
extraction on release 1.0 (runs/clock_trim_and_hold.rst). The ECO stage repairs the rest on the extraction. Release
1.0 used 12 ps, the loss seen on the first routed runs. The fakeram inputs take 10 ps more, because they moved most. Legalization then keeps
the tree cells in place, apart from one that a resized bit-slice register has grown over.

The project holds the slew at every pin of the tree to 60 ps at the slow corner (``scripts/clock_slew.tcl``), which
leaves margin for the sign-off limit of 60 ps at the typical corner. Each stage's report gives the worst tree pin
with its own parasitics. On the layout of d13cf97 the gate of ``g_chroma[13]`` stood 37 um from its root and drove
that wire at 90.4 ps, which the gate placement above removes.

Routing
-------

``flow/scripts/grt.tcl`` routes globally on M2 to M7 (clocks on M4 to M7) and stops when any overflow is left. At a
flat layer adjustment of 0.25 the block used 30% of M2, 22% of M3, 17% of M4 and under 13% above, so the lower
layers, crowded with pin access, keep more of their tracks for the detailed router:

====== ===========
Layer  Adjustment
====== ===========
M2     0.50
M3     0.35
M4     0.25
M5-M7  0.15
====== ===========

Repair then runs again with the global route's parasitics and a setup margin of 10 ps, because legalization and the
incremental route took back 12 ps on the first run. ``flow/scripts/route.tcl`` fills every row with the filler and
decap cells of all three flavours before detailed routing, so that the router sees the decaps' M1, and then routes.
The router stops at its 20th iteration, because both earlier routes were down to one marker after four iterations
and then spent some 40 minutes on it. What it leaves goes to the ECO stage.
The router's markers are reported and fail sign-off's routing check. The kit has no antenna rules, so
``check_antennas`` only confirms that.

``flow/scripts/final.tcl`` writes ``6_final.odb``, its DEF and netlist before extraction, which drops the router's
patches, and then the SPEF. The kit has one set of extraction rules, so one SPEF serves every corner.
``flow/scripts/final_timing.tcl`` times each corner in a session of its own from that SPEF. KLayout streams the DEF
with the cells' GDS and the platform's layer map. The generated ``klayout.lyt`` names its LEF files relative to the
DEF's folder, so it is written there, since a DEF streamed from elsewhere loses its vias with only a warning. The
fakerams have no layout and stay empty cells.

ECO
---

The ECO stage works on the routed database, before the final views are written, in four sessions. The routed
block is first extracted in a session of its own (``flow/scripts/extract.tcl``), because extraction drops the
router's patches from the database in memory; the other three read that SPEF at the slow and the fast corner.

``flow/scripts/clock_trim.tcl`` then trims the clock tree. The tree is balanced on placement estimates, but the long
trunk wires extract at 0.10 to 0.14 fF/um against the estimate's 0.17, differently net by net, so whole branches
come out up to 25 ps early and the routed skew is about twice the tree stage's (runs/clock_trim_and_hold.rst). The
trim walks the tree of each clock from its root, with the span of register arrivals below every tree cell. Where a
subtree still has registers more than 24 ps at SS or 16 ps at FF below the routed block's latest register, its top
cell moves to the next slower threshold flavour (SLVT to LVT, LVT to RVT) if that takes no register below it more
than 2 ps past the latest; its children are then tried with the added delay, which is the cell's own delay times the
flavours' delay ratio. A subtree that also clocks a fakeram is left alone. The flavours share footprint, pins and
obstructions, so no wire changes, the extraction still holds, and the arrivals that the stage reports after each
round (three at most) are final. It stops if any pin that the tree drives passes 60 ps of slew at SS. Strings of
new buffers, the first form of this trim, changed the long trunk nets above them, and their route with the trunks'
double spacing did not converge.

``flow/scripts/eco.tcl`` then reads the trimmed database with the constraints afresh, so that the port budgets
follow the trimmed tree as at sign-off, and repairs what is left by threshold flavour alone
(``flow/scripts/vt_swap.tcl``), so that no cell is added, moved or removed and no wire changes. First every signal
driver whose output or loads see more than 300 ps of slew at SS (the kit's limit is 320 ps) goes one flavour faster
at a time, while that lowers the slew. Then every endpoint under 3.5 ps of hold at either corner (the 3 ps that the
block keeps at FF for flat timing at the top, and 0.5 ps for the difference between this extraction and sign-off's)
gets the cells of its worst path one flavour slower at a time: the path's own cells from the capturing end, then
the launching register, and last the capturing register, whose flavour sets its own hold time. A swap stays only
where the endpoint gains, setup at SS stays at the routed block's WNS or above, the cell's pins stay under the
slew aim and no capacitance limit breaks; passes repeat until one changes nothing. The stage fails if any cell
changed footprint or place. Clock tree cells are left to the trim, and ports are not touched.

``flow/scripts/eco_check.tcl`` times the result once more in a session of its own, from the database as written and
the routed block's extraction (still valid, since no wire changed), and fails the stage on hold under 3 ps at any
corner, setup at SS under the routed block's WNS, or any pin over the kit's slew or capacitance limits; the
database then keeps its interim name. On success it becomes ``10_eco.odb``, which ``final.tcl`` reads.

The clock nets' wires, their non-default rules and the router's patch shapes thus leave the ECO as the route stage
made them. The earlier ECO of the release 1.1 candidate (commit d2041b3) inserted hold buffers and routed them,
taking the rules off the clock nets for its route and putting back copies of their wires: of the 997 patch shapes
that the router had left on 280 of the 396 nets with a rule, the copies kept 5, and sign-off found 812 min-area and
264 V1.M2.EN.2 markers on those nets (runs/eco_by_flavour.rst). A flavour swap can't add delay where the path's cells are all at the slowest
flavour already and setup forbids slowing the registers; such an endpoint is reported and fails the stage.

Results
~~~~~~~

The recorded sign-off run is the layout of release 1.1, commit 928a8b4 (``runs/release_1_1.rst``), which passed
sign-off. Figures through a fakeram rest on its typical-only view and are estimates.

============================ ================================ ==================================================
Figure                       Value                            Source
============================ ================================ ==================================================
cells                        57,416 placed, 3,522 taps        ``make final-utilization``
utilization over the L       55.07% (55.53% with taps)        same
SLVT share                   12.02% (6,902 of 57,416)         ``make final-vt-mix``
hold buffers                 1,119                            ``make hold-classes``
setup at SS                  +16.6 ps func, +396.3 ps shift   sign-off, slack
hold at SS / TT / FF         +7.8 / +6.5 / +3.5 ps            sign-off, slack
clk latency and skew at SS   399.0 ps mean, 25.8 ps           ``make handoff-check`` (``clock_latency.tcl``)
clk skew at FF               15.9 ps                          same
clock slew at SS / TT        48.6 / 43.4 ps, 0 pins over 60   ``make final-clock-slew``
signal wire                  306 mm, 562,316 vias, none on M1 sign-off, routing
router markers               0                                sign-off, routing
static IR drop               1.62% (11.4 mV)                  sign-off, ir
power                        56.1 mW (fakerams 28.0 mW,       sign-off, power
                             clock 7.8 mW)
============================ ================================ ==================================================

Functional ECO of release 1.2
-----------------------------

Release 1.2 adds day mode and the new ``ID`` (specification, Day mode) as an ECO on release 1.1's final layout. The
frozen RTL, bench and flow scripts stay as released, so ``make`` rebuilds release 1.1's layout first, and the change
is ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-source`` applies to a copy in ``build/eco/source``. That
copy is synthesized like the frozen RTL (``make eco-synth``, into ``build/narooma_vnf_eco``), and the ECO's stages
write there too. Each stage fails on any miss.

- ``11_cones`` (``flow/scripts/eco_cones.tcl``) reads the fan-in cones of the registers that the change adds or
  changes from the resynthesized netlist, back to registers, macros and ports. ``eco/registers.txt`` lists the 8
  added registers and the 17 changed ones (``prdata[0]``, ``[1]`` and ``[4]``, ``partial_difference[13:0]``); a
  register that is new by name and not listed, or an entry that matches nothing, stops the stage. The cones hold 155
  cells.
- ``11_patch`` (``flow/scripts/eco_patch.tcl``) first holds release 1.1's final layout to its digest
  (``eco/start.digest``, ``make db-digest``). It then builds the cones from new cells named ``eco_*``, ties their
  inputs to the same registers' outputs and to the ports behind their port buffers, moves each changed register's
  D pin to its new cone and removes the gates that then drive nothing (80). Each new register is a scan flip-flop
  (``SDFH``) on the leaf clock net and scan enable net of its nearest clock neighbour and joins that neighbour's
  chain right behind it, so both of its scan links stay on one leaf. The new cells start at the mean place of the
  cells they share a net with and are legalized with every start cell locked, into the sites that the fill leaves
  free. The stage fails if any start cell moved. The touched nets (281) lose their wires, an incremental global
  route gives them guides and the fill goes back.
- ``12_route`` (``flow/scripts/eco_route.tcl``) runs the detailed router on the whole block. Nets that kept their
  wires are not ripped up in its first three iterations. The clock nets' non-default rules come off for the route
  and go back on after it with the wires as the router leaves them, since the rule nets' wires read back from the
  database gave an earlier ECO on this block hundreds of markers that never converged (runs/eco_repair.rst), and
  copies of their wires lost the router's patch shapes (runs/release_1_1_candidate.rst).
- ``13_eco`` extracts the routed block in a session of its own, repairs setup, slew and hold by threshold flavour
  alone (``flow/scripts/eco_repair.tcl``, with the procedures of ``vt_swap.tcl``), and judges the result in another
  session (``flow/scripts/eco_verdict.tcl``): hold at least 3 ps at every corner, setup at SS at least 12.6 ps, no
  slew or capacitance violation and no router marker. The new cones come as synthesized, without placement's
  repair, so setup is repaired there first: the cells of a path under 16 ps at SS go one flavour faster at a time
  while the endpoint gains and the worst hold stays where it was.
- ``6_final`` and ``6_gds`` of ``build/narooma_vnf_eco`` then run the frozen flow's final and GDS scripts on the
  ECO's database, and ``make signoff`` runs the own checks there and sign-off with
  ``signoff/narooma_vnf_eco.toml``. Its ``[frozen]`` table holds the layout to release 1.1's (ports, pins, pin order,
  outline, placement and clock tree), except the 8 added registers in the clock tree and the 80 removed gates.

The change sits where the paths have slack. Day mode clears Dn - Dv in the fusion's first stage, so nothing is added
behind the blend divider, one of the critical paths. The new bank tags ride on the tag stages' own clock gates, and
the ``CONTROL`` and ``ID`` bits change only the APB read mux on ``pclk``.

Hand-off
--------

``make handoff`` writes the views to ``build/narooma_vnf/handoff/``: GDS, the abstract LEF with its obstructions cut
back to the L, the netlist and the LVS netlist, an SDC for each mode, a timing model at SS, FF and TT, the SPEF and
the bit-slice placement script with its report. ``make handoff-check`` reads each of them as an integrator would.
The integration notes list the views, how each is made and what the check found.

Each timing model is written in a session with its corner alone, because with several corners loaded the fast view
takes the slow clock-to-output. The functional constraints are read without the inputs' driving cell, which the model
would otherwise count into every arc. Every figure through a fakeram rests on its typical-only Liberty and is an
estimate.

Sign-off
--------

``make signoff`` builds every stage that is out of date (all of them from a clean checkout), runs the project's own
checks on the final layout and the whole sign-off (``signoff run signoff/narooma_vnf_eco.toml`` on the layout of
release 1.2), and fails when either fails. The own checks (``OWN_CHECKS``) are the floorplan check on
``6_final.odb``, the bit-slice report, the clock slew in both modes at every corner, the cell figures with
utilization, the SLVT share (at most 35% of the cells), and the scan shift and four-state simulations of the final
netlist. make runs them with ``-k``, so every one runs when another fails.

Checks
------

The global placement stage fails on a name in the SDC that matches nothing, on anything ``check_setup`` reports
(an unconstrained endpoint, for one), on a macro that is not fixed, not R0 or MY, outside the core, off the M4
tracks or overlapping another, on a supply pin off its net and on a disconnected grid.

``scripts/check_floorplan.tcl`` (``make check-floorplan``) reads the placed database, the first floorplan and
``flow/outline.tcl``:

- utilization at the floorplan 53% over the L, within 1 point, which covers small RTL changes after the freeze
  and no more: a larger change means the outline no longer fits the design and has to be looked at;
- outline as in ``flow/outline.tcl``, W/H = 1.6 and the notch at 0.35 W and 0.45 H, within 0.5% for the rounding to
  rows and sites;
- nothing in the notch: no cell, row, pin, wire or grid shape, and the blockage and the nine obstructions present;
- every pin on its edge, ``clk`` under the lanes, no pin on the notch edges;
- IN and DET in MY, G1 and G2 in R0, and DET at least 5 um west of the notch line;
- 16 chains traced from ``scan_in`` to ``scan_out``, holding every scan flop once, chain 15 alone on ``pclk``, none
  ending on a first synchronizer stage;
- signal routing up to M7, and no signal shape on M8 or M9.

Integration notes
=================

``narooma_vnf`` is delivered as one flat ASAP7 hard macro on an L-shaped outline of 214.056 x 133.920 um. Its
northeast corner is a notch of 74.952 x 60.210 um that belongs to the ISP statistics block. The ports and registers
are in the interface document, and the floorplan derivation is in the physical design notes.

Every figure below comes from the layout of release 1.2, release 1.1's layout with the functional ECO of day mode
and the new ``ID`` on it, built from a clean checkout of commit 5bc347e by ``make signoff`` (SIGNOFF PASS), whose
views ``make handoff`` and ``make handoff-check`` built and read in the same checkout (runs/release_1_2.rst); the
reports of that check equal those of the development run byte for byte. Figures
that pass through a fakeram rest on its typical-only Liberty view and are estimates (see the last section).

Views
-----

``make handoff`` writes the views to ``build/narooma_vnf_eco/handoff/`` from the ECO's final database
(``6_final.odb``), its SPEF and GDS. The SDC files source nothing and name no file, so the views need no sign-off installation.

=============================== ===========================================================================================
File                            Content and how it is made
=============================== ===========================================================================================
``narooma_vnf.gds``             the final layout, streamed by KLayout from the final DEF, each fakeram cell filled with
                                its LEF abstract (pins and obstructions), since the kit has no layout of them
``narooma_vnf.lef``             abstract, ``write_abstract_lef -bloat_occupied_layers``, with every obstruction cut back to
                                the L so that the notch is free on every layer
``narooma_vnf.v``               final netlist without taps, filler and decap cells (``write_verilog``)
``narooma_vnf_lvs.v``           netlist with every physical cell and the supply connections (``write_verilog
                                -include_pwr_gnd``), for LVS
``narooma_vnf_func.sdc``        functional constraints, ``write_sdc`` after reading the project constraints on the built
                                tree with SS, FF and TT loaded
``narooma_vnf_shift.sdc``       scan shift constraints, written the same way
``narooma_vnf_slow.lib``        timing model at SS, 0.63 V, 100 C (``write_timing_model``, one corner in the session)
``narooma_vnf_fast.lib``        timing model at FF, 0.77 V, 0 C
``narooma_vnf_typical.lib``     timing model at TT, 0.70 V, 25 C
``narooma_vnf.spef``            extracted parasitics; the kit has one set of extraction rules, so it serves every corner
``narooma_vnf.slices``          the bit-slice report of the final layout
``flow/scripts/slices.tcl``     the bit-slice placement as the flow runs it, with ``slice_report.tcl``, ``macros.tcl``
                                and ``platform.tcl``, which it sources
=============================== ===========================================================================================

- The port budgets in the SDC count from the register whose clock arrival is nearest the mean at all three corners.
  That register's clock pin is named with ``-reference_pin``, so the SDC is read with the netlist and the SPEF.
- The bound from the reset pins to every register data pin is written out pin by pin, so each SDC is about 2 MB.
- The models are written from the functional constraints without the input driving cell, which the model would
  otherwise count into every arc. ``VDD`` and ``VSS`` are supply pins (``pg_pin``) and the area is that of the L
  (24,153.5 um2).

``make handoff-check`` reads the views as an integrator would and fails on any read that fails. On the views of
that layout it found:

- the abstract, read by OpenROAD and placed in a top of its own: 214.056 x 133.920 um, class ``BLOCK``, obstructions
  on M1 to M9 and the six implant layers, each exactly the L (24,153.5 um2) with the notch free, and 177 signal pins on
  nets of the top;
- ``narooma_vnf.v`` linked with the kit's LEF and Liberty and the fakeram views: 57,503 instances of 158 cells (four
  fakerams), none unresolved;
- ``narooma_vnf_lvs.v``: 134,192 instances, as in the final DEF (3,522 taps, 31,042 fillers, 42,125 decaps);
- the SPEF on that netlist: every driver with a load annotated (the 104 unused fakeram read bits drive nets without
  a load);
- each SDC on that netlist and SPEF at SS, read without a warning: setup +16.6 ps and hold +7.8 ps in ``func``, as
  sign-off reported;
- each model in OpenSTA, in the same top (see Timing models);
- the GDS, read with KLayout's Python module (``scripts/read_gds.py``): one top cell, ``narooma_vnf``, whose box
  equals the abstract's 214.056 x 133.920 um; both fakeram masters present and not empty (760 and 395 shapes, four
  instances); all 177 signal pins labelled on their pins (M4 and M5 label layers); 48 layer and datatype pairs, none
  outside the kit's layer list.

Outline and keep-outs
---------------------

- The notch spans x = 139.104 to 214.056 um and y = 73.710 to 133.920 um. It holds no cell, wire or grid shape of
  the block, and the abstract leaves it free on every layer, so the statistics block may use all of it.
- Over the L the abstract obstructs M1 to M9 completely. The SoC routes no signal over the block, and it connects
  only to the signal pins at the edges and to the supply straps on M8 and M9.
- Signal pins are on the west, south and east edges. The notch edges and the north edge carry no pin.

Pins
----

================================ ===== ===== ===========================================================
Ports                            Side  Layer Span along the edge
================================ ===== ===== ===========================================================
``s_axis_*``                     west  M4    y = 68.2 to 117.8 um
``m_axis_*``                     east  M4    y = 53.5 to 62.1 um, below the notch
``clk``                          south M5    x = 67.164 um, under the lanes
``rst_n``                        south M5    x = 9.276 um
``apb_*``, ``pclk``, ``presetn`` south M5    x = 4.2 to 21.0 um
``scan_*``, ``test_mode``        south M5    x = 4.6 to 199.1 um, each chain's ports under its own strip
================================ ===== ===== ===========================================================

Each pin is 0.024 by 0.084 um. The flow places the pins within their edge ranges, so their positions follow the
layout. The table of every pin below is generated from the hand-off abstract of the layout named above by
``scripts/pin_table.tcl`` and committed with it.

.. include:: integration_pins.inc

Power
-----

================ ======================================================================================
Item             Value
================ ======================================================================================
supply pins      ``VDD`` and ``VSS``, straps 1.6 um wide at a 10.8 um pitch of each rail: M9 vertical
                 (19 ``VDD``, 20 ``VSS``) and M8 horizontal (12 of each)
bump feed        assumed: the SoC's bumps on a 50 um array per rail, ``VSS`` at the die origin and ``VDD``
                 offset by (25, 25) um, each a 16 um pad on the M9 straps under it; 10 ``VDD`` bumps
                 (46 feed points) and 13 ``VSS`` bumps (33 points), none over the notch
static IR drop   1.62% (11.4 mV) of the 2% budget per rail, so the block uses 81% of it
power            56.1 mW in the workload run, 28.0 mW of it in the fakerams and 7.8 mW in the clock (estimate)
================ ======================================================================================

- The bump feed is an integration assumption. The IR-drop analysis of the block uses exactly these feed points, so a
  different bump map needs the analysis to be run again.
- The SoC's own drop to the bumps comes on top of the block's, because the drops of the two levels add.
- The M9 straps of the foot stop at y = 72.71 um, below the notch, and the M8 straps of the leg stop at
  x = 138.104 um.

Clocks
------

Both clocks are rising-edge and asynchronous to each other. The block has its own synchronizers.

============= ============= ===============================================
Clock         Frequency     Use
============= ============= ===============================================
``clk``       1.0625 GHz    pixel clock (941 ps); 100 MHz in scan shift
``pclk``      100 MHz       APB clock
============= ============= ===============================================

The insertion delay below runs from the clock pin to every edge-triggered register, through every level of clock
gating. Each register's delay is the mean of its early and late arrival under the 5% derate. The skew is the spread
of those delays. ``scripts/clock_latency.tcl`` measured it on the final database with its SPEF, one corner a session,
in the functional mode.

=========== ====== ========= ========= ========= ========= ========== ==============================
Clock       Corner Registers Mean (ps) Min (ps)  Max (ps)  Skew (ps)  Early to late, derated (ps)
=========== ====== ========= ========= ========= ========= ========== ==============================
``clk``     SS     8,590     399.2     386.9     414.1     27.3       358.5 to 444.9
``clk``     FF     8,590     232.2     226.7     242.6     15.9       211.0 to 259.2
``pclk``    SS     196       161.9     158.9     165.4     6.6        147.8 to 177.2
``pclk``    FF     196       96.0      94.3      100.3     6.0        87.4 to 107.0
=========== ====== ========= ========= ========= ========= ========== ==============================

The four fakeram clock pins are clocked early on purpose, to meet their 50 ps of input hold without buffers: 263.7
to 309.8 ps at SS and 156.1 to 185.7 ps at FF, 89 to 136 ps and 47 to 76 ps before the registers' mean. The
models carry the clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk`` and ``pclk``
(nominal, without the derate), so that the SoC's tree can be balanced against them.

The block's own hold slack is +7.8, +6.5 and +3.5 ps at SS, TT and FF (sign-off), with 1,119 hold buffers
(``make hold-classes``). The flow keeps at least 3 ps at FF inside the block as margin for flat timing at the SoC;
flat timing with the SoC was not run.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers, which the SoC's tree balances against its
own registers. Sign-off holds them at SS, 0.63 V, 100 C with 5% on-chip variation, 28 ps setup and 8 ps hold
uncertainty, and hold also at TT and FF.

=================================== ======== ================ ============ ======================
Ports                               Clock    Outside, max     Outside, min Inside the block
=================================== ======== ================ ============ ======================
``s_axis_*`` in, ``s_axis_tready``  ``clk``  376 ps           0            565 ps of 941 ps
``m_axis_*`` out, ``m_axis_tready`` ``clk``  470 ps           0            471 ps of 941 ps
``apb_*``                           ``pclk`` 4,500 ps         0            5,500 ps of 10,000 ps
``scan_in``, ``scan_out`` 0 to 14   ``clk``  282 ps (func),   0            the rest of the period
                                             3,000 ps (shift)
``scan_in[15]``, ``scan_out[15]``   ``pclk`` as above         0            the rest of the period
``scan_en``, ``test_mode``          ``clk``  as above         0            static in each mode
=================================== ======== ================ ============ ======================

The neighbours must therefore meet these:

- an input driven by a neighbour arrives at the pin at most the outside budget after the balanced clock edge, and
  changes no earlier than that edge;
- an output is captured by a neighbour whose wire and setup take at most the outside budget, and whose hold needs
  nothing after the balanced edge;
- every input is driven by a cell no weaker than ``BUFx4_ASAP7_75t_R``, and every output sees at most 4 fF.

Timing models
-------------

Each model was read in OpenSTA in the top described above, with propagated clocks, and its arcs were set against the
final layout's own paths at the same corner (``report_checks`` on ``6_final.odb`` with the SPEF, the hand-off
constraints without the driving cells). For an input, the figure is the data delay to the register plus its setup or
hold, less the capture clock's insertion delay. For an output, it is the delay from the clock pin at 4 fF. The layout
is shown without the derates (plain, as the models are written) and with sign-off's 5% (OCV).

=================== ============ ======== ======== ====== ======== ======== ======
Port                Arc          SS model SS plain SS OCV FF model FF plain FF OCV
=================== ============ ======== ======== ====== ======== ======== ======
``s_axis_tdata[0]`` setup        -228.5   -228.5   -203.2 -149.0   -149.0   -135.1
``s_axis_tdata[0]`` hold         272.9    272.9    298.1  172.9    172.9    187.3
``s_axis_tuser``    setup        41.9     41.9     80.4   16.0     16.0     38.6
``s_axis_tuser``    hold         300.1    300.1    324.2  186.0    186.0    199.9
``m_axis_tready``   setup        -56.4    -56.4    -22.7  -58.2    -58.2    -39.3
``m_axis_tready``   hold         301.1    301.1    325.1  186.5    186.5    200.4
``apb_paddr[0]``    setup        229.1    229.1    253.5  87.9     87.9     100.5
``apb_penable``     hold         -20.2    -20.2    -3.4   11.6     11.6     20.8
``scan_in[0]``      setup        -221.9   -221.9   -195.4 -150.5   -150.5   -135.6
``rst_n``           setup        -300.3   -300.3   -279.0 -185.2   -185.2   -172.6
``s_axis_tready``   clock to out 610.0    610.3    640.8  345.3    345.5    362.8
``m_axis_tdata[0]`` clock to out 505.3    505.5    530.8  286.8    287.0    301.4
``m_axis_tvalid``   clock to out 761.6    761.8    799.9  437.4    437.6    459.5
``m_axis_tvalid``   earliest     747.9    551.7    524.2  436.9    313.5    297.8
``apb_prdata[0]``   clock to out 308.6    308.8    324.2  170.3    170.5    179.1
``apb_pready``      earliest     471.5    351.3    333.7  249.9    192.7    183.1
``scan_out[15]``    clock to out 286.3    286.5    300.8  159.0    159.3    167.2
=================== ============ ======== ======== ====== ======== ======== ======

All figures in ps. The whole table (24 input arcs and 22 output arcs at each corner) is written by the check, which
fails when a model is more than 2 ps off the layout without derates.

- The models reproduce the layout to 0.4 ps, but they carry no on-chip variation. With sign-off's 5%, the layout's
  figures are up to 39 ps worse at SS and 23 ps at FF, for setup and hold alike. The SoC must apply its own variation
  to the block's arcs or keep the neighbours inside the port budgets, which already include it.
- The clock-to-output arcs have one table for early and late, taken from the late path. The earliest change of an
  output can be much sooner (with the derate ``m_axis_tvalid`` 237 ps sooner at SS, ``apb_pready`` 142 ps), so hold
  at a neighbour must not be judged from the model. The block's own sign-off holds every output to the minimum
  budget of 0.
- The models are of the functional mode. ``scan_en`` and ``test_mode`` are constants there and have no arcs, and the
  shift mode is timed with the netlist, the SPEF and ``narooma_vnf_shift.sdc``.
- The arcs of ``rst_n`` and ``presetn`` come from the one-period bound into the registers (see Timing exceptions),
  not from a synchronous interface.

Timing exceptions
-----------------

These are all the exceptions in the hand-off constraints. Every maximum delay ignores clock latency. The constraints
hold no clock groups and no other false path.

========================================== ================================================== ==================================================
Exception                                  Paths                                              Reason
========================================== ================================================== ==================================================
``set_max_delay`` 941 ps,                  ``rst_n``, ``presetn`` to every register data pin  asynchronous at the pins; one ``clk`` period
``set_false_path -hold``                                                                      bounds the wire into the first synchronizer stage
                                                                                              and, through the ``test_mode`` bypass, into every
                                                                                              reset register, and there is no hold relation
``set_max_delay`` 941 ps,                  ``pclk`` to ``clk``: commit and clear requests     the data is held while the request is high, and
``set_false_path -hold``                   into the synchronizers, and the shadow and clear   one ``clk`` period keeps it ahead of the two
                                           mask that the synchronized request qualifies       synchronizer stages; the clocks are asynchronous
``set_max_delay`` 941 ps,                  ``clk`` to ``pclk``: acknowledges, error flags,    levels into two-stage synchronizers, and one
``set_false_path -hold``                   busy and configured                                ``clk`` period is far inside the ``pclk`` period
``set_case_analysis``                      ``scan_en`` and ``test_mode``, 0 in ``func`` and   static within each mode
                                           1 in ``shift``
``set_timing_derate`` 0.90 / 1.10          fakeram cells                                      their Liberty view is typical-only
========================================== ================================================== ==================================================

The crossings that sign-off checks structurally are the two reset synchronizers, the four-phase commit and clear
handshakes, the status levels into their synchronizers, and the shadow range table and clear mask, which are frozen
from the request to its acknowledge. The scan ports are declared as inserted at layout, since the chains are stitched
after synthesis.

Resets and start-up
-------------------

Both resets are active low and asynchronous at the pins. Each is synchronized in its own domain by two stages.

=============== ============ ======================================
Reset           Domain       Minimum length
=============== ============ ======================================
``rst_n``       ``clk``      48 ``clk`` cycles and 4 ``pclk`` cycles
``presetn``     ``pclk``     4 ``pclk`` cycles
=============== ============ ======================================

- The minimum length of ``rst_n`` covers the synchronizers in both directions, so ``config_lost`` is set for every
  ``clk``-domain reset after a commit while ``pclk`` runs.
- ``apb_pready`` is low during the APB-domain reset and rises two ``pclk`` cycles after the synchronized reset ends.
  ``s_axis_tready`` and ``m_axis_tvalid`` are low during the pixel-domain reset.

After power-up, software programs ``CONTROL`` and ``RANGE0`` to ``RANGE3``, writes ``COMMIT`` = 1 and polls until
``COMMIT.pending`` reads 0. The commit needs no pixel traffic, and a stripe started after that uses the new settings.
If ``STATUS.config_lost`` reads 1, the pixel domain has been reset and software commits again.

``ID`` reads 0x564E4602 on release 1.2 and 0x564E4601 on release 1.1, so software can tell whether ``CONTROL[4]``
(``nir_off``) is there. A stripe committed with ``nir_off`` = 1 passes the visible input through unchanged, luma and
chroma, with the same stream timing as a fused stripe.

Scan
----

In shift both clocks run at 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1, which also takes each reset from its
pin in place of its synchronizer. In functional mode both pins are 0. The fakerams' chip enables are held low while
``scan_en`` is 1.

================ ===================== ======== ======================================
Chain            Ports                 Clock    Length (flops)
================ ===================== ======== ======================================
0 and 9          ``scan_in[n]``,       ``clk``  577 each
                 ``scan_out[n]``
1 to 8, 10 to 14 ``scan_in[n]``,       ``clk``  572 each
                 ``scan_out[n]``
15               ``scan_in[15]``,      ``pclk`` 196
                 ``scan_out[15]``
================ ===================== ======== ======================================

- The 16 chains hold all 8,786 scan flops. A load takes 577 shift cycles (5.77 us at 100 MHz).
- Every scan flop (``SDFH``) has only an inverted output, so each chain inverts at every flop. Chains 0 and 9 have an
  odd length and invert from ``scan_in`` to ``scan_out``, and the other chains do not.
- The order of every chain is in ``scan_chains.txt`` of the build, which the shift simulation of the routed netlist
  follows.

Bit-slice placement
-------------------

``flow/scripts/slices.tcl`` places the stacks' read registers and the lanes' window, product and row-sum registers
at fixed sites before global placement and records each site in the database. ``report_slices`` gives the count of
each group and the worst distance from its site, and fails above 1 um. Its report of the final layout:

::

    group        registers
    lane0        702
    lane1        702
    det_read     64
    g1_read      48
    g2_read      48
    in_read      120
    total        1684
    worst displacement 0.000 um (g_lane\[0\].u_lane.g_set\[0\].image_window\[0\]$_DFF_P_)

Estimates
---------

The fakeram Liberty views are typical-only, and the constraints derate the macros by 10% each way to cover that.
Every figure whose path passes through a fakeram is therefore an estimate:

- setup and hold of the paths into and out of the four macros, and so the block's setup slack of +16.6 ps at SS when
  it is set by such a path;
- the fakeram share of the power (28.0 mW) and the static IR drop, which rest on the specification's macro power of
  3 mW for each 256x64 and 5 mW for each 256x128;
- the model arcs of any port whose path reaches a macro.

The clock insertion delays do not depend on the fakeram views. Whether a port path in the table above reaches a macro
was not checked.

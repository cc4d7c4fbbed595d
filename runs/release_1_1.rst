Release 1.1
===========

The release commit of release 1.1 is 928a8b4, on the RTL, outline, floorplan, pins and limits of release 1.0 (commit
0982578). We cloned it into a fresh checkout beside the lock (the limits and the testbench) and ran ``make signoff``
there on 8 threads with nothing landing in the checkout while it ran (06:49 to 09:24 UTC). It built every stage
from synthesis on, ran the own checks and the whole sign-off with ``--record``. In the same checkout we then ran
``signoff run signoff/narooma_vnf.toml --release``, ``make handoff``, ``make handoff-check``, ``make path-report``,
``make hold-classes`` and ``make cell-classes``. Timing at SS is setup, hold is at FF unless named, and every path
through a fakeram is an estimate. The development runs behind the release are in runs/clock_trim_and_hold.rst,
runs/clock_trim_by_flavour.rst, runs/release_1_1_candidate.rst and runs/eco_by_flavour.rst.

Verdicts
--------

::

    SIGNOFF PASS narooma_vnf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narooma_vnf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is the recorded run of ``make signoff``, the second the release run, which also held every figure to
the recorded ``runs/signoff.csv`` (record, 20 of 20) and raised no bar beyond those of the recorded run. The goals
passed in both: 354.29 Mpixel/s, 85 cycles of latency beyond four stripe rows and a die area of 28,666 um2.
signoff/pending was empty, and the lock check passed (limits and testbench).

Every own check of ``make signoff`` passed on the same layout: the floorplan and scan targets, the bit slices (1,684
registers, worst 0.000 um), the clock slew in both modes at every corner (worst 48.6 ps at SS at
``clkbuf_split_12/A``, 0 of 13,262 tree pins over 60 ps), the cell figures (utilization 55.07%, SLVT share 12.0%),
the scan shift simulation of the routed netlist (``SCAN SIM PASS: 16 chains, 693 clock cycles``) and the four-state
simulation (``XSIM PASS: no control output unknown after reset``).

Stages
------

============== ========= ==============================================================================
Stage          Time (s)  Line from the run
============== ========= ==============================================================================
synthesis      184       54,058 standard cells, 8,778 flops, 149 clock gates
global place   520
place          103       setup +1.1 ps with ideal clocks, utilization 52.96%
clock tree     593       skew 33.3 ps at SS, 17.0 ps at FF as built; after repair setup 0.0 ps, hold +6.0 ps
global route   557       no overflow; setup +8.8 ps, hold +2.0 ps
detailed route 4,906     ``Number of violations = 0`` after 14,182 in the first iteration
ECO            342       extraction, clock trim (46 cells), 2 slew and 26 hold swaps, ``ECO passed``
final, GDS     276
sign-off       1,025     ``SIGNOFF PASS narooma_vnf: 28 passed``
============== ========= ==============================================================================

Against release 1.0
-------------------

Both on their final layouts, from their release runs (release 1.0: runs/release.rst):

======================================================== ====================== ======================================
Figure (the release's target)                            Release 1.0            Release 1.1
======================================================== ====================== ======================================
sign-off (PASS, lock applied, own checks, pending empty) PASS, 28; release 29   PASS, 28; release 29
hold buffers, ``make hold-classes`` (at most 1,300)      2,628                  1,119
clk skew, registers, ``clock_latency.tcl`` (30 / 20 ps)  42.7 ps SS, 26.5 ps FF 25.8 ps SS, 15.9 ps FF
setup WNS at SS, func (not below +12.6 ps)               +12.6 ps               +16.6 ps
hold WNS at FF (not below +3.0 ps)                       +3.0 ps                +3.5 ps
hold WNS at SS, TT                                       +9.1, +7.6 ps          +7.8, +6.5 ps
power, workload at TT (both lower)                       56.8 mW, clock 8.3 mW  56.07 mW, clock 7.80 mW
placed cells (lower)                                     59,552                 57,416
repeatability                                            two cells differ       identical (below)
clock tree cells                                         2,689                  2,072
mean clk insertion delay at SS, FF                       397.1, 233.8 ps        399.0, 232.1 ps
setup WNS in shift at SS                                 +356.9 ps              +396.3 ps
static IR drop                                           1.61% (11.3 mV)        1.62% (11.4 mV)
signal wire                                              312 mm                 306 mm
worst signal slew at SS (limit 320 ps)                   not recorded           298 ps
ECO stage                                                79 s, nothing repaired 342 s, 28 flavour swaps
======================================================== ====================== ======================================

Every target of the release is met. The power figures are sign-off's (``power``), and the fakerams' 28.0 mW in them
rests on the specification's macro power.

What changed, and at which cause
--------------------------------

- Hold repair where the parasitics are known. The pre-route hold margin went from 12 ps to 6 ps: the 3 ps that the
  block keeps at FF plus 2.8 ps, the loss from global route to extraction that 95% of the endpoints near their hold
  limit stayed within on release 1.0's layout (median -0.6 ps, 1% beyond -4.7 ps; runs/clock_trim_and_hold.rst has
  the derivation). The clock tree and global route stages then placed 1,119 hold buffers, and the ECO repaired the
  27 endpoints left under 3.5 ps on the routed block's own extraction, by flavour (below), with no new buffer.
- The ECO keeps the clock wires. It changes only threshold flavours, so ``make db-digest`` gives the same nets'
  digest for the routed block and the ECO's result (every net's wiring, the 396 nets with the tree's rule and their
  patches included), where the ECO of the release 1.1 candidate kept 5 of the 997 patch shapes on those nets
  (runs/eco_by_flavour.rst). It runs at the Makefile's 8 threads with the default allocator; its sessions peaked at
  2.4 GB in a development run (runs/eco_by_flavour.rst).
- Skew after routing. The branches came out early after extraction because the long trunk wires extract at 0.10 to
  0.14 fF/um against the estimate's 0.17 (runs/clock_trim_and_hold.rst). The fix is a balance pass on the extracted
  parasitics: ``flow/scripts/clock_trim.tcl`` moves 46 tree cells to a slower flavour on the routed block, which
  changes no wire, so the arrivals it reports are final (skew 43.2 to 25.8 ps at SS, 23.9 to 15.9 ps at FF), and the
  leaf balance of the tree stage uses a window of 12 ps at SS and 8 ps at FF (runs/clock_tree_balance.rst). Of the
  causes named for this release, the new tree changes the early branches (by the trim) and the balance buffers (below);
  the worst setup paths still capture 48 to 65 ps before launch at SS (``make path-report`` below), and the insertion
  delay is 399.0 ps at SS against 397.1 ps, so neither of those changed.
- Balance buffers and clock power: 2,072 clock tree cells against 2,689, and 7.80 mW of clock power against 8.3 mW.
- Repeatability. ``optimize_mirroring`` is gone from the clock tree stage; every stage then repeats (below).
- Slew. The route stage of the new tree left two nets over 300 ps at SS (335.0 ps against the kit's 320 ps at
  ``g_lane[0].u_lane.select_image[40]$_DFF_P_/SI``); the ECO moves their drivers to SLVT (290.6 and 271.7 ps), and
  sign-off's worst is 298 ps.

Repeatability
-------------

At 8 threads, from the same inputs:

================ ============================================================ =========================================
Stage            Runs compared                                                Result
================ ============================================================ =========================================
placement        release 1.0, the candidates of 90bc821 and d2041b3, release  ``6_place.odb`` byte for byte
clock tree       trial 3, its repeat, the candidates of 90bc821 and d2041b3,  ``7_cts.odb`` byte for byte
                 release
global route     the same five                                                ``8_grt.odb`` byte for byte
detailed route   trial 3, the candidates of 90bc821 and d2041b3, release      ``9_route.odb`` byte for byte
ECO              by hand and in ``make``, both from the candidate d2041b3's   ``10_trim.odb`` and ``10_eco.odb`` byte for
                 routed block, and the release                                byte (three runs of the ECO)
final, GDS       ``make`` from the candidate's routed block, and the release  ``6_final.odb``, DEF and netlist byte for
                                                                              byte; SPEF and GDS the same but their
                                                                              dates
================ ============================================================ =========================================

The release's routed block equals the candidate d2041b3's, whose flow up to the route is the release's, and the ECO
and final stages that ``make signoff`` ran on the candidate's routed block in a checkout of 928a8b4
(runs/eco_by_flavour.rst) gave the release's databases, so the whole back end, from the placed database on, gave
identical databases twice at 8 threads. The SPEFs differ only in their ``*DATE`` line, and the GDS files only in
their library and cell date records (with those zeroed, both hash to the same SHA-256). No run was made at another
thread count.

Worst paths
-----------

``make path-report`` gave these, which match sign-off's figures::

    #1 setup slack 16.6: g_lane[0].u_lane.weight[61]$_SDFF_PP0_/QN -> g_lane[0].u_lane.product[167]$_DFF_P_/D
       clock clk -> clk, launch 423.2, capture 367.2, skew -56.1, library setup 19.9, uncertainty less crpr 4.1
       data arrival 1267.5, required 1284.1, 20 stages
    #2 setup slack 17.6: g_lane[0].u_lane.g_row[2].middle[10]$_DFF_P_/QN -> g_lane[0].u_lane.row_sum[67]$_DFF_P_/D
       skew -48.5, 19 stages
    #3 setup slack 19.3: g_lane[1].u_lane.product_center[0]$_DFF_P_/QN -> g_lane[1].u_lane.row_sum[43]$_DFF_P_/D
       skew -65.1, 23 stages
    #4 setup slack 19.6: g_lane[0].u_lane.row_sum[53]$_DFF_P_/QN -> g_lane[0].u_lane.u_divider.numerator_extended[19]$_DFF_P_/D
       skew -62.8, 22 stages
    #5 setup slack 21.1: g_lane[1].u_lane.select_guide[48]$_DFF_P_/QN -> g_lane[1].u_lane.magnitude[94]$_DFF_P_/D
       skew -60.2, 22 stages

    #1 hold slack 3.5: u_fusion.u_blend_divider.g_stage[4].g_remainder.divisor_q[2]$_DFF_P_/QN
       -> u_fusion.u_blend_divider.g_stage[5].g_remainder.divisor_q[2]$_DFF_P_/D
       clock clk -> clk, launch 214.2, capture 251.5, skew 37.3, library hold 4.2, 2 stages
    #2 hold slack 3.5: u_fusion.u_blend_divider.g_stage[0].tag_q[31]$_DFF_P_/QN -> u_fusion.u_blend_divider.g_stage[1].tag_q[31]$_DFF_P_/D
       skew 32.9, 2 stages
    #3 hold slack 3.6: g_word[2].word[74]$_DFF_P_/QN -> g_word[3].word[74]$_DFF_P_/D
       skew 35.4, 2 stages
    #4 hold slack 3.6: g_lane[0].u_lane.u_divider.g_stage[1].g_remainder.remainder_q[0]$_DFF_P_/QN -> g_lane[1].u_lane.magnitude[69]$_DFF_P_/SI
       skew 34.4, 1 stage
    #5 hold slack 3.7: g_chroma[17].chroma[1]$_DFF_P_/QN -> g_chroma[18].chroma[1]$_DFF_P_/D
       skew 33.2, 2 stages

The setup limit is the lanes' arithmetic with capture 48 to 65 ps before launch at SS, as in release 1.0. The
hold limit is a set of short register links (a register and at most one inverter) between gated branches whose
capture is 33 to 37 ps after launch at FF. These five were at or above the ECO's 3.5 ps aim already, so it left them
as they were.

Hold buffers by class
---------------------

``make hold-classes`` (worst hold slack at FF of each class: before repair with the hold buffers taken out and placement
parasitics, after repair with placement parasitics, and on the final extraction):

=================================== ========= ======= =========== ============= ============
Class                               Buffers   Links   Worst       After         After
                                                      before (ps) (placement)   (extracted)
=================================== ========= ======= =========== ============= ============
scan links between leaves           370       361     -13.6       1.6           5.0
scan links within a leaf            0         0       n/a         n/a           n/a
register links between branches     509       509     -12.2       -1.2          4.4
paths from input ports              181       100     -47.1       -1.2          3.9
fakeram pins                        59        59      16.1        25.5          22.4
total                               1,119     1,029
=================================== ========= ======= =========== ============= ============

Release 1.0 had 713, 8, 1,645, 204 and 58 in the same classes (2,628). The register links between gated branches
fell from 1,645 to 509 buffers: with the 6 ps pre-route margin in place of 12 ps, links that only the margin made fail
get no buffer. The middle column times the final layout with placement parasitics, which no stage repairs to; the
last is the extraction that sign-off reads. ``make cell-classes``: 51,066 synthesized, 2,893 timing and
design repair buffers, 2,072 clock tree cells, 1,119 hold buffers, 266 port buffers and tie cells (57,416).

Hand-off views
--------------

``make handoff`` wrote every view of doc/integration.rst, and ``make handoff-check`` read them without a failure:

- abstract: 214.056 x 133.920 um, class ``BLOCK``, 15 obstruction layers each exactly the L (24,153.5 um2) with the
  notch free, 177 signal pins (34 west and 24 east on M4, 119 south on M5), supply straps on M8 and M9;
- ``narooma_vnf.v``: 57,420 instances of 158 cells, all with LEF and Liberty; ``narooma_vnf_lvs.v``: 134,159
  instances as in the final DEF;
- ``narooma_vnf_func.sdc`` on that netlist and the SPEF at SS: setup +16.6 ps, hold +7.8 ps, as sign-off reported;
  ``narooma_vnf_shift.sdc``: setup +396.3 ps, hold +25.6 ps;
- the models at SS and FF: every arc within 0.4 ps of the layout without derates (output earliest arcs aside, which
  the models carry as one table); with the derates the layout is up to 38.5 ps worse at SS and 22.6 ps at FF;
- the GDS, read with KLayout's Python module: one top cell ``narooma_vnf`` whose box equals the abstract's, both
  fakeram masters present and not empty (760 and 395 shapes), all 177 signal pins labelled on their pins, and 48
  layer and datatype pairs, none outside the kit's (``GDS CHECK PASS``);
- ``scripts/clock_latency.tcl`` at SS and FF: the clk and pclk figures of doc/integration.rst (Clocks).

The pin table that ``scripts/pin_table.tcl`` wrote from the new abstract is identical to the committed one
(doc/integration_pins.inc).

Not checked
-----------

- Sign-off's drc ran on 62 of the die's 308 windows, as its note says, and the 39,884 stock markers were not judged.
- Flat timing with the SoC was not run; the block keeps 3.5 ps of hold at FF.

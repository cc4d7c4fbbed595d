Clock trim by flavour
=====================

The development layout of runs/clock_trim_and_hold.rst (the scripts of e717de5 from release 1.0's placed database,
routed with no marker) has a routed clock skew of 43.2 ps at SS and 23.9 ps at FF, and hold at FF of -2.5 ps on its
own extraction. The leaf-by-leaf trim of that record took 333 leaves there, and its ECO route stopped twice on a pin
without access point. This record covers the two ECO forms that followed, both run on that routed database and its
extraction on 8 threads. Their scripts (``flow/scripts/tree_trim.tcl``, ``clock_trim.tcl`` and ``eco.tcl``) are in
commits a993f10 to d2041b3; the release candidate of d2041b3 failed sign-off (runs/release_1_1_candidate.rst), and
main's flow went back to release 1.0's scripts. Because every stage from the tree
on repeats exactly (below), a clean checkout rebuilds this same routed database, so each ECO trial here is what the
release run's ECO stage does. Timing at SS is setup, hold is at FF unless named, and every path through a fakeram is
an estimate.

Subtree strings (commit a993f10)
--------------------------------

``flow/scripts/tree_trim.tcl`` reads the tree of each clock from the database: every register's clock pin and every
buffer, inverter and clock gate above it, with the span of register arrivals below each. Walking down from the root,
a subtree takes one string of one to three balance cells if one string moves all its registers into the window at SS
and FF at once, with none more than 2 ps past the latest; otherwise its children are tried. A subtree that also
clocks a fakeram is never delayed whole. On the routed database, timed with its extraction, the number of strings by
window:

================== ======== ================================================
Window (SS, FF)    Strings  Skew estimated after insertion (SS, FF)
================== ======== ================================================
24, 16 ps          40       25.0, 17.3 ps
26, 17 ps          29       n/a
28, 18 ps          21       26.9, 18.2 ps
30, 20 ps          10       n/a
================== ======== ================================================

against 333 leaf strings for 24 and 16 ps. Two of the 40 strings sit above more than 800 registers
(``delaybuf_16_clk``, 1,166; ``delaybuf_15_clk``, 894). With 24 and 16 ps the whole ECO ran as committed
(``10_eco.rpt``)::

    clock trim: 40 subtrees, 40 buffers
    clk estimated after the trim: 8583 registers, 385.0 to 410.0 ps at SS (skew 25.0), 225.8 to 243.1 ps at FF (skew 17.3)
    setup WNS at SS 12.7 ps after the trim, 13.1 ps routed
    setup WNS at SS 16.0 ps after its repair
    132 cells new, resized or moved; 253 nets routed again, 0 of them for router markers, 67 clock nets
    route attempt 1 stopped at g_third\[3\].word\[4\]$_DFF_P_/SE without access, net5346 routed again
    clk latency at slow: mean 395.8 ps, 385.6 to 409.9 ps, skew 24.4 ps over 8583 pins
    clk latency at fast: mean 233.5 ps, 224.6 to 243.2 ps, skew 18.6 ps over 8583 pins
    router markers 45
    ECO FAILED: 45 router markers (see build/narooma_vnf/10_eco.drc)

The extracted skew after the route (24.4 and 18.6 ps) came within 0.6 and 1.3 ps of the estimate, but the route did
not converge. Its first attempt stopped in the third iteration on ``g_third[3].word[4]``'s scan enable (the same
pin as in the 333-leaf run, so the stop does not follow the changes); the second went 457, 90, 83 and then 45
markers through its tenth iteration. All 45 (22 metal spacing, 20 shorts, 3 end-of-line keep-outs) lie on the 67
clock nets that the strings changed (``clknet_0_*`` trunks above a string and the ``clknet_trim_*`` nets below one)
against their neighbours or VDD: a trunk routed again with the double spacing of its rule has to fit among wires
that stay. The stage took 53 minutes with a peak of 24.0 GB.

Timed with the constraints read afresh on that layout, as sign-off reads them, setup at SS was +10.1 ps, on
``u_input_sequencer.credits[5]`` from ``s_axis_tuser``: the port budgets count from the register nearest the mean
clock arrival, which the strings raised by 8.5 ps, while the ECO session kept the budgets it read before the trim.
So the trim costs setup on the input paths into registers it leaves early, and the ECO has to time them as sign-off
will.

Trim by flavour (commit 0a82c79)
--------------------------------

The second form adds no cell and no wire. ``vt_trims`` walks the same tree and moves a subtree's top cell to the next
slower threshold flavour (SLVT to LVT, LVT to RVT) where registers below it lie outside the window and the move takes
none past the latest by more than 2 ps; the children are then tried with the added delay. The added delay is the
cell's own delay (arrival at its output less at its input) times the delay ratio of the two flavours of ``BUFx2``
at 1.44 fF and 10 ps (1.19 and 1.12 from SLVT to LVT, 1.28 and 1.19 from LVT to RVT, at SS and FF). The tree is
mostly LVT ``BUFx12`` (1,127) and ``BUFx8`` (256). The flavours share footprint, pins and obstructions, so the
routed wires and the extraction stay valid and the arrivals timed after each round are final.

Trials on the routed database, with the latest register held where it was in later rounds or not:

=============================== =========== ============================ ===================
Trial                           Cells moved Skew after (SS, FF)          Latest at SS
=============================== =========== ============================ ===================
24, 16 ps, one round            42          25.8, 16.8 ps                412.5 ps
24, 16 ps, five rounds, chasing 121         25.4, 15.9 ps                419.6 ps
27, 18 ps, five rounds, chasing 45          26.7, 17.5 ps                416.7 ps
=============================== =========== ============================ ===================

In the rounds after the first the latest register crept up (409.6 to 419.6 ps at SS), since each moved cell's
slower edge also slows the next stage, which the ratio leaves out; each round then measured its window from the new
latest. The committed script (``flow/scripts/clock_trim.tcl``) therefore holds the window at the routed block's
latest register, runs three rounds at most with 24 and 16 ps, and stops if any pin that the tree drives passes 60 ps
at SS. Its report on the development layout (``10_trim.rpt``)::

    clk routed: 8583 registers, 366.5 to 409.6 ps at SS (skew 43.2), 218.7 to 242.6 ps at FF (skew 23.9)
    clk after round 1, 42 cells: 8583 registers, 386.7 to 412.5 ps at SS (skew 25.8), 225.7 to 242.5 ps at FF (skew 16.8)
    clk after round 2, 4 cells: 8583 registers, 386.7 to 412.5 ps at SS (skew 25.8), 226.7 to 242.5 ps at FF (skew 15.9)
    clock trim: 46 tree cells moved to a slower flavour
    clock tree: worst slew 48.6 ps at clkbuf_split_12/A over 11020 driven pins (slowest corner)

The mean insertion delay at SS rose from 387.3 to 399.0 ps, 1.9 ps above release 1.0's routed mean (397.1 ps).
``eco.tcl`` then read the trimmed database with the
constraints afresh::

    setup WNS at SS 15.2 ps after the trim, 13.1 ps routed
    40 cells new, resized or moved; 80 nets routed again, 0 of them for router markers, 0 clock nets

Setup did not need repair: timed as sign-off times it, the trimmed tree gives +15.2 ps, 2.1 ps more than the routed
block. Hold repair put in 40 buffers for 43 endpoints (hold was -0.2 ps at FF and -0.1 ps at SS after the trim).

ECO route with the flavour trim
-------------------------------

The 40 hold buffers then took the detailed route through two attempts (``10_eco.rpt`` and the router's lines):

=========== ============================== ====================================================================
Attempt     Markers after each iteration   End
=========== ============================== ====================================================================
1           183, 1                         DRT-1231 in the third iteration at ``g_third[3].word[4]``'s scan enable
2           188, 2, 5, 1, 1, 1, 1, 1, ...  one marker left after the tenth iteration
=========== ============================== ====================================================================

The stage failed on that marker (51 minutes, peak 23.7 GB). Everything else met its aim: setup +15.0 ps, hold
+9.2 ps at SS and +3.9 ps at FF, skew 25.8 ps at SS and 15.8 ps at FF, 57,456 cells. The marker is an M2 short at
(52.44, 65.38) um between the new hold buffer ``hold7908``'s output net and ``net5036``, a kept net of 16 loads
beside it, and the flop whose scan enable lost its access point stands 1.4 um above the same buffer. So both stops
come from the neighbourhood of a change, which the router could not rearrange with its neighbours' wires held; the
pin is the same in all three ECO runs of this layout because the same area takes a hold buffer in each.

Commit 1e7e788 therefore routes again, with the changed nets, every signal net on a cell within 2 um of a new or
moved cell (clock nets and nets with a rule keep their wires), and retries a route that ends with markers with the
nets on and around them unrouted. From the same trimmed database and extraction (``10_eco.rpt``)::

    40 cells new, resized or moved; 4126 nets routed again, 0 of them for router markers, 4046 beside the changed cells, 0 clock nets
    setup WNS 13.0 ps, TNS 0.0 ps (slow)
    hold WNS 9.2 ps, TNS 0.0 ps (slow)
    hold WNS 2.9 ps, TNS 0.0 ps (fast)
    clk latency at slow: mean 402.4 ps, 387.6 to 417.1 ps, skew 29.6 ps over 8583 pins
    clk latency at fast: mean 233.9 ps, 228.0 to 244.0 ps, skew 16.0 ps over 8583 pins
    router markers 0
    ECO passed: no router marker, hold and setup met

The route went 3,769, 186, 85 and 0 markers in one attempt, with no pin left without access; the stage took
31 minutes with a peak of 23.6 GB on 8 threads. But the 4,046 nets routed again beside the changes shifted the
timing that the repair had seen: hold at FF ended at +2.9 ps, 1.1 ps under the repair's 4 ps aim and 0.1 ps under
the 3 ps that the block keeps, setup fell from +15.2 to +13.0 ps, and the latest register at SS moved from 412.5 to
417.1 ps (no clock net was routed again, so through the coupling of its neighbours), which took the skew at SS from
25.8 to 29.6 ps. Commit d2041b3 adds a second repair round on the first round's extraction whenever hold is under
3 ps at any corner or setup under the routed block's WNS.

Second round
------------

The second round was tried in a session of its own on the first round's routed database and extraction (the
release run does it in the same session as the first), with d2041b3's script::

    round 2: 9 cells new, resized or moved; 1060 nets routed again, 0 of them for router markers, 1042 beside the changed cells, 0 clock nets
    setup WNS 17.6 ps, TNS 0.0 ps (slow)
    hold WNS 9.2 ps, TNS 0.0 ps (slow)
    hold WNS 3.7 ps, TNS 0.0 ps (fast)
    clk latency at slow: mean 402.4 ps, 387.6 to 417.3 ps, skew 29.7 ps over 8583 pins
    clk latency at fast: mean 233.9 ps, 228.0 to 244.0 ps, skew 16.0 ps over 8583 pins
    router markers 0

Setup had fallen to +13.0 ps, 0.1 ps under the routed block's +13.1 ps, so the round repaired setup as well (to
+17.5 ps on its estimate, +17.6 ps extracted), and it put in 9 hold buffers for 9 endpoints. The route went 762, 21,
2 and 0 markers; the round took 29 minutes with a peak of 23.9 GB.

Summary
-------

======================= ============= =============== ================ ================ ================
Figure                  Routed        Subtree strings Flavour, 80 nets Flavour, round 1 Flavour, round 2
                        (e717de5)     (a993f10)       (0a82c79)        (1e7e788)        (d2041b3)
======================= ============= =============== ================ ================ ================
trim                    none          40 strings      46 cells         46 cells         46 cells
hold buffers added      none          91              40               40               40 + 9
nets routed again       none          253             80               4,126            + 1,060
router markers          0             45              1                0                0
setup WNS at SS         +13.1 ps      +10.1 ps (a)    +15.0 ps         +13.0 ps         +17.6 ps
hold WNS at FF          -2.5 ps       +2.3 ps         +3.9 ps          +2.9 ps          +3.7 ps
clk skew at SS, FF      43.2, 23.9 ps 24.4, 18.6 ps   25.8, 15.8 ps    29.6, 16.0 ps    29.7, 16.0 ps
stage time, peak memory n/a           53 min, 24.0 GB 51 min, 23.7 GB  31 min, 23.6 GB  29 min, 23.9 GB
======================= ============= =============== ================ ================ ================

(a) with the constraints read afresh, as sign-off reads them; the ECO session itself reported +5.0 ps with the
budgets it read before the trim.

Not checked
-----------

- Whether the first and second rounds in one session give the same result as the two sessions above; the release
  candidate did them in one (runs/release_1_1_candidate.rst).
- The ratio of the flavours' delays for cells other than ``BUFx2``: the trim times the block again after each round,
  so an error there shows as a residual, not as a wrong figure.
- The stock DRC of the flavour-swapped cells: sign-off's drc runs on the release layout.

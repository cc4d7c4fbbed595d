Clock trim by flavour
=====================

The development layout of runs/clock_trim_and_hold.rst (the scripts of e717de5 from release 1.0's placed database,
routed with no marker) has a routed clock skew of 43.2 ps at SS and 23.9 ps at FF, and hold at FF of -2.5 ps on its
own extraction. The leaf-by-leaf trim of that record took 333 leaves there, and its ECO route stopped twice on a pin
without access point. This record covers the two ECO forms that followed, both run on that routed database and its
extraction on 8 threads, and the release candidate run that their scripts started. Because every stage from the tree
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

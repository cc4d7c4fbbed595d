Clock trim and hold on extraction
=================================

Release 1.0 (commit 0982578) left 2,628 hold buffers, a routed clock skew of 42.7 ps at SS against the tree stage's
23.8 ps, 1,303 balance buffers and a clock tree stage that did not repeat. We read its layout for the causes
(``make clock-drift``, commit 90bc821), changed the clock tree and ECO stages (commit e717de5), judged the changes at
the clock tree and global route stages from release 1.0's placed database, and tried the new ECO stage on release
1.0's routed database and on a layout of the new scripts. That ECO did not finish, no layout of these scripts was
signed off, and main went back to release 1.0's flow scripts (commit 593a82f). Timing at SS is setup, hold is at FF
unless named, and every path through a fakeram is an estimate.

Routed skew
-----------

``make clock-drift`` (scripts/clock_arrivals.tcl and scripts/clock_drift.py) times every clock tree pin of the tree
stage's database with its placement estimate and of the final layout with its SPEF. On release 1.0::

    clk: 8583 registers
      slow estimate  mean  412.9  min  397.0  max  420.7  skew  23.8 ps
      slow extracted mean  397.1  min  370.6  max  413.3  skew  42.7 ps
      slow drift     mean  -15.8  sd  6.2  min  -30.1  max   -2.8 ps
      fast drift     mean   -8.5  sd  4.2  min  -19.2  max    1.8 ps

    drift added per hop at SS, by driver-to-pin distance
       0 -10 um  10547 hops  mean  0.08  sd 0.43 ps
      40 -50 um     69 hops  mean -1.22  sd 1.98 ps
      50   + um      9 hops  mean -2.59  sd 1.34 ps

The drift builds up in the long hops of the upper tree. Every register behind ``clkbuf_1_1_0_clk`` has lost 12 ps
there, and branches such as ``u_fusion.u_sum_gate`` (151 registers), lane 0's divider stage 3 and ``g_tag[13]`` come
out 25 ps early, those behind ``clkbuf_1_0_0_clk`` 6 to 9 ps. The long clock wires take no detour (1.00 to 1.05 times
their pins' box) but differ from the estimate's M5 wire (0.172 fF/um, 19.3 ohm/um) and from each other:

======================================================= ========= ================= ======== ======== ==========
Net                                                     Length    Layers            fF/um    Coupling ohm/um
======================================================= ========= ================= ======== ======== ==========
``clknet_0_clk``                                        69.5 um   M6 53.0, M4 16.3  0.115    27%      16.5
``clknet_1_1_0_clk``                                    32.7 um   M5 26.6, M4 5.5   0.100    4%       25.4
``clknet_split_14``                                     49.3 um   M6 38.5, M3 7.4   0.132    21%      24.2
``clknet_split_9``                                      60.9 um   M5 24.0, M6 18.4  0.142    61%      25.1
======================================================= ========= ================= ======== ======== ==========

The tree's double spacing leaves them 20 to 40% less capacitance than the estimate, by an amount that depends on
their neighbours, and the router puts some on M6. A better single estimate cannot follow that: timing the final
database with thirteen uniform clock wire models (11.9 to 25 ohm/um, 0.105 to 0.172 fF/um) left a drift of 5.1 to
6.9 ps (sd) and a range of 22.8 to 27.9 ps at SS, and the global route estimate left 4.7 ps and 18.5 ps. The skew
is therefore trimmed where the wires are known, on the extraction of the routed block.

Hold margin
-----------

On release 1.0, for the 6,372 endpoints within 20 ps of their hold limit at global route, the hold slack at FF moved
to extraction by a median of -0.6 ps, and by -2.8 ps or less for 95% of them (1%: -4.7 ps). The pre-route margin
becomes the 3 ps that the block keeps at FF plus those 2.8 ps, 6 ps in place of 12. ``make hold-classes`` on release
1.0 counts the links whose slack before repair was under each margin: 2,156 of its 2,461 buffered links under 12 ps,
772 under 6 ps.

Changes
-------

- The clock tree stage no longer runs ``optimize_mirroring`` (release 1.0's record shows it flipping cells from run
  to run).
- Hold repair before routing keeps 6 ps. The ECO stage repairs hold on its own extraction to 4 ps whenever hold is
  under 3 ps at any corner.
- The leaf balance leaves every leaf within 12 ps at SS and 8 ps at FF of the latest alone and takes the others to
  the middle of that window.
- The ECO stage trims each leaf whose registers' mean arrival lies more than 24 ps at SS or 16 ps at FF below the
  latest leaf, with the fewest balance cells (one to three) that land it inside that window at both corners.
- Before the trim and the repair, the ECO estimates every net from placement and reads the extraction over it, so
  that the nets it changes are estimated again while the others keep their extracted parasitics.
- The ECO keeps the wires of every net with a rule that it does not route again (a copy goes back after the route),
  and the nets it routes again keep their rule.

Clock tree and global route trials
----------------------------------

Both trials ran the stages on 8 threads from release 1.0's placed database (``6_place.odb``, byte for byte the same
in both releases). Trial 2 has the 6 ps margin alone, trial 3 also the leaf window (the scripts of e717de5). Skew is
that of ``clk`` with each stage's own estimate.

=============================== ================== ================== ==================
Figure                          Release 1.0        Trial 2            Trial 3
=============================== ================== ================== ==================
leaf balance buffers            856                856                239
cells after the tree stage      59,340             57,818             57,217
setup WNS after the tree stage  -0.5 ps            0.0 ps             0.0 ps
skew SS, FF after the tree      23.8, 14.4 ps      23.4, 13.9 ps      33.3, 17.0 ps
mean insertion delay SS         412.9 ps           413.8 ps           403.6 ps
cells after global route        59,552             57,994             57,416
setup WNS after global route    +1.9 ps            +8.1 ps            +8.8 ps
hold WNS after global route     +10.9 ps           +6.0 ps            +2.0 ps
skew SS, FF after global route  31.0, 17.4 ps      30.9, 15.8 ps      37.9, 17.5 ps
overflow                        0                  0                  0
=============================== ================== ================== ==================

Trial 3 keeps 578 fewer cells and 10 ps less insertion delay than trial 2 at a wider pre-route skew, which the trim
takes out after routing. Its global route repair ended 4 ps under its 6 ps margin (``legalize_around_tree`` and the
incremental route after it), which the ECO's repair then has to cover.

ECO trial on release 1.0
------------------------

The ECO stage ran on release 1.0's routed database and extraction on 8 threads with the default allocator, as the
Makefile runs it. This first version trimmed to the middle of the window only and did not estimate the changed nets
again::

    clk: 916 leaves, latest 412.0 ps at SS and 245.9 ps at FF
    clock trim: 35 leaves, 35 buffers
    37 cells new, resized or moved; 65 nets routed again, 0 of them for router markers, 61 clock nets
    ECO passed: no router marker, hold and setup met

=============================== ================== ==================
Figure                          Routed, extracted  After the ECO
=============================== ================== ==================
setup WNS at SS                 +12.6 ps           +12.6 ps
hold WNS at SS, FF              +9.1, +3.0 ps      +3.6, +1.2 ps
clk skew at SS, FF              42.7, 26.5 ps      31.3, 23.0 ps
earliest register at SS         370.6 ps           382.0 ps
router markers                  0                  0
stage time, peak memory         n/a                29:42, 23.7 GB
=============================== ================== ==================

The detailed route took 20 minutes (150 markers after its first iteration, none after the fifth). Of the 654 nets
with a rule, 643 came out with the same wire, rule tags included, as in the routed database (``make db-digest`` on
both), and the other 11 were routed again because the trim changed them. 2,831 of the 2,859 clock nets are the same.

Two faults showed. Hold fell to +1.2 ps, since the repair had timed the trimmed leaves with the stale extraction of
their changed nets and found only two paths to mend; and the leaves at 382.0 ps, early at SS but not at FF, took no
string, since the middle of the window could not be reached at both corners. Hence the string choice and the
estimate under the extraction above. Timed the new way, the same 35 trims predicted the extracted arrival of every
register after that ECO to within 0.55 ps at SS and 0.35 ps at FF (sd; worst -5.8 and -3.5 ps), and showed hold at
0.3 ps before repair where the first version had seen 3.0 ps. With the new string choice the same routed database
takes 186 trims and an estimated skew of 25.7 ps at SS and 19.2 ps at FF.

Development run
---------------

We ran the route stage from trial 3's global route database on 8 threads. It took 76 minutes with a peak of
22.8 GB and ended with no marker (14,182, 1,706, 1,050, 14 and 0 after its five iterations). A clean checkout of
commit 90bc821 beside the lock then started ``make signoff`` as the release candidate of release 1.1 (the candidate
run below), and next to its first stages the routed layout of trial 3 took the committed ECO on 8 threads. The
extraction gave::

    setup WNS 13.1 ps, TNS 0.0 ps (slow)
    hold WNS 2.2 ps, TNS 0.0 ps (slow)
    hold WNS -2.5 ps, TNS -2.5 ps (fast)
    clk latency at slow: mean 387.3 ps, 366.5 to 409.6 ps, skew 43.2 ps over 8583 pins
    clk latency at fast: mean 228.2 ps, 218.7 to 242.6 ps, skew 23.9 ps over 8583 pins

The mean insertion delay at SS is 10 ps below release 1.0's (397.1 ps). The trim then took 333 of the 916 leaves of
``clk`` (one cell each; their SS gaps spread from 21 to 40 ps), and the repair put in 108 hold buffers for 113
endpoints. The ECO's detailed route did not get through:

=========== ================================ ==============================================================
Attempt     Markers after each iteration     End
=========== ================================ ==============================================================
1           1,145, 319                       DRT-1231 in the third iteration, ``g_third[3].word[4]/SE``
2           1,473, 636                       DRT-1231 in the third iteration, two scan pins
3           n/a                              stopped in its pin access
=========== ================================ ==============================================================

Each iteration took 14 to 17 minutes with the candidate run beside it (1.4 to 1.8 CPU hours), against 20 minutes for
the whole route of the 35-leaf trial above, and the machine reached 44 of its 47 GB. We stopped the run in its last
attempt so that the candidate run could finish its route. An ECO of this size therefore costs about as much as the
route stage itself, and the pins without access point, which the router reports far from any change, stop it. Both
have to be solved before the trim can serve a release: fewer changed nets (a trim at the leaf buffer's output, which
changes a short leaf net and not the long trunk net above it, or a pre-route balance that leaves fewer leaves
outside the window) and a route that does not restart on DRT-1231.

Repeatability
-------------

The candidate run rebuilt synthesis and placement from its clean checkout, and its ``6_place.odb`` is byte for byte
release 1.0's, the database the trials started from. Without ``optimize_mirroring`` every later stage then repeated
on 8 threads:

=============== ====================================================== ================================
Stage           Runs                                                   Databases
=============== ====================================================== ================================
clock tree      trial 3, a repeat of it, the candidate run             byte for byte the same
global route    trial 3, a repeat of it, the candidate run             byte for byte the same
detailed route  trial 3, the candidate run (4,358 s)                   byte for byte the same
ECO extraction  the development run, the candidate run                 the same SPEF but its date line
=============== ====================================================== ================================

The digests of the clock tree databases (``make db-digest``: 60,743 instances, 57,706 nets) and of the global route
databases also match. The candidate run's ECO report matched the development run's line for line through the trim
list, and the stop that ended this work ended that run in its detailed route, so the ECO stage was not run twice to
its end.

Not checked
-----------

- No layout of these scripts was signed off. The flow on main went back to release 1.0's scripts (commit 593a82f).
- Hold buffers, clock power and placed cells of a finished layout: the figures above stop at the routed database.
- The trim's effect on setup, beyond the estimate on release 1.0's routed block (unchanged at +12.6 ps).
- Whether the ECO stage repeats to its end, since both of its runs were stopped.

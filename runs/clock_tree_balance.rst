Clock tree balance and hold buffers
===================================

The signed-off layout of commit d13cf97 left two own items open: four clock tree pins at 90.4 ps of slew at SS, and
60,224 placed cells against the plan's 50,000, about 4,000 of them hold buffers. We read the tree and the hold paths
of that layout, changed the clock tree stage at every cause we could name (commit 13e28aa), and judged each change
at the clock tree and global route stages before the whole run.

Clock slew
----------

The gate of ``g_chroma[13]`` drove a 37 um wire to its root buffer. Probes of the stage on the placed database of
d13cf97 showed why: the tree builder had put the root buffer at the middle of the gate's sinks, which lay on both
sides of a macro, and the gate on top of it. The stage then set the gate beside the root and legalized both at once,
and the legalizer moved the root 19.5 um one way and the gate 18.6 um the other::

    PROBE before CLOCK GATES BESIDE THEIR TREES 112903 53999 PLACED
    PROBE gclk load clkbuf_0_g_chroma\[13\].g_register.stage_clk BUFx12_ASAP7_75t_L A in=1 112903 53999
    PROBE before BRANCH BALANCE 111942 35370 PLACED

The stage now legalizes the roots first and holds them while each gate moves beside its root, and it stops if any
gate ends more than 5 um from its root (one gate width and a few sites). The worst distance on the trial was 2.2 um.
A gate whose root input still passes 40 ps at SS takes the next ICG size, up to ICGx4.

The two ``g_third[5]`` pins at 60.3 ps were the inputs of two of eight buffers that one root buffer fed over 65 um.
Every tree buffer whose own output passes 30 ps at SS with placement parasitics is now split, the copy beside it, so
that the depth does not change (143 splits on the trial). The long-wire repair now runs after the leaf buffers move
to the middle of their registers, since that move makes the wire into a leaf its branch's longest.

Hold buffers by class
---------------------

``make hold-classes`` (scripts/hold_classes.tcl) on the layout of d13cf97 deleted its 4,375 hold buffers in a scratch
session and timed every link they had served at FF with placement parasitics:

=================================== ======== ======= =========== ============= ============
Class                               Buffers  Links   Worst       After         After
                                                     before (ps) (placement)   (extracted)
=================================== ======== ======= =========== ============= ============
scan links between leaves           1,094    844     -34.3       11.8          7.4
scan links within a leaf            12       12      10.0        23.5          23.3
register links between branches     1,510    1,459   -20.3       11.5          9.1
register links within a branch      6        6       6.8         17.8          17.0
paths from input ports              250      127     -41.5       12.6          5.7
fakeram pins                        1,503    844     -49.5       16.8          10.0
total                               4,375    3,292
=================================== ======== ======= =========== ============= ============

Only 154 of the 1,459 register links between branches were negative before repair. A further 1,101 lay between 0 and
12 ps, so the repair margin alone buffered them, and the clock arrival gap of those links was small (median 1.5 ps at
FF, 90th percentile 9.7 ps). The fakeram inputs, with 50 ps of hold in the macro's Liberty, were the largest class
that a change of the tree could remove. The layout had 289 ps of setup slack into the macros and 123 ps of hold slack
out of them at SS.

Changes
-------

- The macros' leaf buffers hang two levels above the nearest ungated leaf and stay out of the balance, so the
  macros are clocked 85 to 140 ps before the registers at SS and 47 to 80 ps at FF.
- Branches and then leaves are balanced at SS and FF at once, from five buffers 2 to 3 ps apart (BUFx3 and BUFx2 in
  three flavours), in place of BUFx2 steps of 18 ps at SS only. A gate behind another gate, or a leaf behind a
  repeater of another leaf, counts to the outermost entry: without that the first trial chased the latest arrival
  from 404 to 641 ps in three passes. A register on a trunk net is balanced at its own clock pin.
- Each scan chain visits its leaves from the latest arrival at FF to the earliest, so that no link between leaves
  captures later than it launches.

Trials
------

The first three rows are the stage on the placed database of d13cf97, so that only the tree differs. The last two
are on the netlist of commit 924c3e9, whose dividers lost their constant registers. Skew is the spread of the
register clock arrivals with placement parasitics; hold is the worst after repair.

========================================= ========= ========= ======= ======== ========= ========
Clock tree stage                          Skew SS   Skew FF   Hold    Balance  Hold      Cells
                                          (ps)      (ps)      TNS FF  buffers  buffers
                                                              before
                                                              repair
========================================= ========= ========= ======= ======== ========= ========
d13cf97                                   33.7      26.4      -10,392 485      4,168     59,946
gates, splits, two-corner branch balance  33.9      23.2      -8,312  n/a      n/a       59,577
and leaf balance                          22.4      18.7      -7,227  1,413    3,763     60,578
924c3e9, leaf balance                     23.7      13.1      -7,470  1,344    3,772     60,700
and macros two levels up                  23.4      13.9      -1,371  1,303    2,453     59,340
========================================= ========= ========= ======= ======== ========= ========

At global route the last trial had setup +3.3 ps at SS (d13cf97: -13.6 ps), hold +21.0 and +11.1 ps at SS and FF, a
skew of 30.5 and 15.3 ps (40.9 and 28.6 ps) and 59,542 cells, with no overflow. The leaf balance costs some 800
buffers and did not lower the hold buffer count by itself; it halves the skew at FF, which the worst setup paths of
d13cf97 (capture 39 to 64 ps before launch at SS) need.

What stays
----------

The 1,700 buffers on short functional paths at register outputs, and most scan links, are there because of the 8 ps
hold uncertainty and the flow's 12 ps repair margin. The margin covers the drift from global route to extraction
(+10.8 to +3.4 ps at FF on d13cf97), and lowering it needs a hold repair on the extracted database, which the ECO
stage can do once its repair path has served a routed run.

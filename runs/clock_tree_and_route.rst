Clock tree and global route
===========================

The back-end stages of commit 8a9b71c were run on the placed database of commit 13e8cf1. The figures below come from
that run's stage reports (``7_cts.rpt``, ``8_grt.rpt``). Timing is at SS for setup and at SS and FF for hold, with the
fakerams through their typical-only view, so every path through a macro is an estimate.

Clock tree
----------

The tree builder puts SRAMs on a macro tree of their own unless told otherwise, so the stage disconnects the four
macro clock pins before the tree and hangs them on the register tree after it. The clock wires are estimated on M5.

======================== ====================== ======================
Figure                   Tree as built          After repair
======================== ====================== ======================
setup WNS at SS          -76.7 ps               -0.7 ps
setup TNS at SS          -5,126.8 ps            -0.7 ps
hold WNS at SS           -72.4 ps               +15.1 ps
hold WNS at FF           -47.7 ps               +7.7 ps
clk latency at SS        356 to 393 ps          356 to 391 ps
clk skew at SS / FF      36.3 / 34.5 ps         35.2 / 33.6 ps
pclk skew at SS          18.4 ps                18.4 ps
macro clock pins at SS   380 to 393 ps          379 to 392 ps
cells                    n/a                    61,250
======================== ====================== ======================

About 4,800 endpoints missed hold at FF before repair, and the repair inserted about 5,900 hold buffers. Most of the
endpoints are scan inputs (SI), whose chain neighbour drives them with no logic between, and the 30 input-stream
registers, whose ports have a minimum delay of 0::

    g_lane[1].u_lane.row_denominator[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  264.36  216.51  -47.85 (VIOLATED)
    beat_data[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  260.37  215.64  -44.72 (VIOLATED)

The placed cell count therefore rose from 53,741 to 61,250, against the plan's 50,000. The chains are stitched by
location after global placement, before the tree exists. Ordering each chain by clock leaf after the tree, so that
neighbours share a leaf buffer, should remove most of these buffers. It has not been tried.

Global route
------------

At a flat adjustment of 0.25 the block used 30% of M2, 22% of M3, 17% of M4 and under 13% above, so the stage gives
the crowded lower layers more room (M2 0.50, M3 0.35, M4 0.25, M5 to M7 0.15). Global routing ended with no overflow.

======================== ====================== ======================
Figure                   Before repair          After repair
======================== ====================== ======================
setup WNS at SS          -38.4 ps               -13.4 ps
setup TNS at SS          -6,381.8 ps            -164.7 ps
hold WNS at SS / FF      +6.4 / +2.5 ps         +18.0 / +6.9 ps
cells                    n/a                    61,529
utilization over the L   n/a                    56.29%
SLVT share               n/a                    10.0%
slice displacement       n/a                    0.000 um, 1,684 registers
======================== ====================== ======================

Detailed route
--------------

The first detailed route from this database started from 16,673 violations and was stopped. A second global route
gave a start of 13,765 violations, which the router was still reducing when this record was written. No routed
database, GDS or sign-off run exists yet.

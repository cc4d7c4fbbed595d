Closure sign-off run
====================

``make signoff`` ran from a clean checkout of commit a9a13d4, made where sign-off's lock check applies, with nothing
landing in it while it ran. It built every stage from synthesis on, on 8 threads: the RTL had changed at 924c3e9 and
the clock tree stage at 13e28aa. ``make handoff``, ``make handoff-check``, ``make path-report`` and
``make hold-classes`` ran in the same checkout afterwards. Timing at SS is setup, hold is at FF unless named, and every
path through a fakeram is an estimate.

Stages
------

============== ========= ==============================================================================
Stage          Time (s)  Line from the run
============== ========= ==============================================================================
synthesis      148       54,058 standard cells, 8,778 flops, 149 clock gates
global place   318
place          85        setup +1.1 ps with ideal clocks, utilization 52.96%
clock tree     520       ``149 gates beside their roots, worst 2.2 um``; skew 23.4 ps at SS, 13.9 ps at FF
global route   439       no overflow; setup +3.3 ps, hold +11.1 ps
detailed route 4,653     ``Number of violations = 0`` after 14,494 in the first iteration
ECO            89        ``nothing to repair: the routed database is written unchanged``
final, GDS     248
own checks     not timed all passed
sign-off       894       ``SIGNOFF PASS narooma_vnf: 28 passed``
============== ========= ==============================================================================

Results against d13cf97
-----------------------

=================================== ===================== =====================
Figure                              d13cf97               a9a13d4
=================================== ===================== =====================
sign-off                            PASS, lock N/A        PASS, lock applied
setup WNS at SS                     +16.6 ps              +11.1 ps
hold WNS at SS, TT, FF              +10.3, +10.2, +3.4 ps +9.6, +8.2, +3.5 ps
worst clock tree pin slew at SS     90.4 ps               48.4 ps
clock skew at SS, FF (routed)       43.4, 35.0 ps         41.8, 22.7 ps
placed cells                        60,224                59,542
hold buffers                        4,375                 2,619
clock tree cells                    1,747                 2,691
static IR drop                      1.61%                 1.62%
power (workload, TT)                55.3 mW               56.8 mW
clock power                         6.8 mW                8.3 mW
signal wire                         295 mm                312 mm
detailed route                      86 min                78 min
=================================== ===================== =====================

The hold buffers fell by 1,756, and the tree grew by 944 cells, most of them leaf balance buffers. The clock power
rose by 1.5 mW with them. The skew at FF fell by a third, but at SS the routed skew (41.8 ps) is close to the old one,
although the tree stage estimated 23.4 ps. The routed arrivals at SS run from 370.3 to 412.1 ps around a mean of
396.8 ps, so early sinks set the spread. They are whole branches: the stages of lane 0's divider, which lies on both
sides of G2 and DET, and ``g_tag[10]`` (250 of 8,583 registers arrive before 385 ps, the earliest at 370.3 ps). The
tree stage's estimate put them with the others, so extraction finds their long clock wires faster than the M5
estimate does. The setup margin fell from 16.6 to 11.1 ps.

The fakerams are clocked 86 to 133 ps before the registers' mean at SS (263.4 to 310.6 ps against 396.8 ps) and 47 to
77 ps at FF. Sign-off's hold and setup through them pass, with the typical-only Liberty.

Worst paths
-----------

``make path-report`` (scripts/path_report.tcl, one corner a session, mode func) gave these five worst paths, which
match sign-off's figures::

    #1 setup slack 11.1: g_lane[0].u_lane.difference_bank$_DFF_P_/QN -> g_lane[0].u_lane.weight[26]$_SDFF_PP0_/D
       clock clk -> clk, launch 431.1, capture 371.2, skew -60.0, library setup 29.2, uncertainty less crpr 4.2
       data arrival 1267.7, required 1278.7, 21 stages, largest 78.3 g_lane[0].u_lane.difference_bank$_DFF_P_,
       77.1 place3583 (BUFx2_ASAP7_75t_L), 56.1 place3273 (BUFx6f_ASAP7_75t_L)
    #2 setup slack 13.7: g_lane[0].u_lane.difference_bank$_DFF_P_/QN -> g_lane[0].u_lane.weight[27]$_SDFF_PP0_/D
    #3 setup slack 14.0: g_lane[1].u_lane.difference_bank$_DFF_P_/QN -> g_lane[1].u_lane.weight[68]$_SDFF_PP0_/D
       skew -61.3, 18 stages
    #4 setup slack 14.3: g_lane[1].u_lane.product[135]$_DFF_P_/QN -> g_lane[1].u_lane.row_sum[21]$_DFF_P_/D
       skew -62.8, 22 stages
    #5 setup slack 15.0: g_lane[0].u_lane.difference_bank$_DFF_P_/QN -> g_lane[0].u_lane.weight[30]$_SDFF_PP0_/D

    #1 hold slack 3.5: u_fusion.g_channel[1].column_detail[0][3]$_DFF_P_/QN
       -> g_lane[1].u_lane.u_divider.g_stage[3].tag_q[8]$_DFF_P_/SI
       clock clk -> clk, launch 208.7, capture 249.5, skew 40.8, library hold 2.5, 1 stages
    #2 hold slack 3.7: u_fusion.u_blend_divider.g_stage[0].tag_q[24]$_DFF_P_/QN -> u_det_stack.write_pending[0]$_SDFF_PP0_/SI
       skew 34.3
    #3 hold slack 5.3: u_fusion.g_channel[1].sum_square_split[26]$_DFF_P_/QN -> u_chroma_rescaler.fifo_count[5]$_SDFFE_PP0P_/SI
       skew 35.5
    #4 hold slack 6.1: u_fusion.square_side[19]$_DFF_P_/QN
       -> g_lane[0].u_lane.u_divider.g_stage[1].g_remainder.divisor_q[6]$_DFF_P_/SI, skew 35.9
    #5 hold slack 6.6: u_fusion.partial_tag[0]$_DFF_P_/QN -> g_lane[0].u_lane.u_divider.g_stage[4].bits_q[6]$_DFF_P_/SI
       skew 33.2

- Setup is limited by the lanes' weight and row-sum arithmetic (18 to 22 stages) with capture 60 to 66 ps before
  launch at SS. About 40 ps of that is the 5% derate on the two clock paths where they no longer share a buffer
  (launch late, capture early), since the branches part close to the root; the rest is the difference_bank
  register's late leaf.
- Hold is limited by single-stage scan links from fusion registers to lane and stack registers, with capture 33 to
  41 ps after launch at FF. The same derate gives about 20 ps of it. The chains visit leaves in the order of their
  arrival estimated at the tree stage, and after extraction these links capture later than they launch.

Hold buffers by class
---------------------

``make hold-classes`` (scripts/hold_classes.tcl) on the final layout, with the slack of each link before repair found
with the buffers deleted in a scratch session and placement parasitics:

=================================== ============== ======= =========== ============= ============
Class                               Buffers        Links   Worst       After         After
                                    (d13cf97)              before (ps) (placement)   (extracted)
=================================== ============== ======= =========== ============= ============
scan links between leaves           709 (1,094)    628     -10.2       11.6          8.3
scan links within a leaf            8 (12)         8       9.5         23.0          22.8
register links between branches     1,641 (1,510)  1,637   -3.6        11.8          10.0
paths from input ports              203 (250)      122     -32.6       11.2          8.1
fakeram pins                        58 (1,503)     58      18.4        27.7          28.2
total                               2,619 (4,375)  2,453
=================================== ============== ======= =========== ============= ============

The clock arrival gap of the register links between branches (capture minus launch, extracted) has a median of
0.5 ps at FF and a 90th percentile of 3.7 ps (d13cf97: 1.5 and 9.7 ps). The worst of those links before repair is
-3.6 ps, so nearly all of their 1,641 buffers are there for the 12 ps repair margin. The fakeram class fell from 1,503
to 58 with the macros clocked early, and the scan class by a third with the chains ordered by arrival.

Not checked
-----------

- Why the long clock wires of lane 0's divider come out faster after extraction than the M5 estimate.
- The ECO's repair path did not run here, since the routed database was clean.
- Sign-off's drc ran on 62 of the die's 308 windows, as its note says; the deck's stock markers (39,992 in 16 rules
  that stock blocks break too) were not judged.

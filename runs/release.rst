Release run
===========

The release commit is 0982578. We cloned it into a fresh checkout beside the locked limits, so that sign-off's lock
check applies, and ran ``make signoff`` there on 8 threads with nothing landing in the checkout while it ran. It built
every stage from synthesis on, ran the own checks and the whole sign-off with ``--record``. In the same checkout we
then ran ``signoff run signoff/narooma_vnf.toml --release``, ``make handoff``, ``make handoff-check``,
``make path-report`` and ``make hold-classes``. Timing at SS is setup, hold is at FF unless named, and every path
through a fakeram is an estimate.

Verdicts
--------

::

    SIGNOFF PASS narooma_vnf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narooma_vnf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first line is the recorded run of ``make signoff``, the second the release run, which also held every figure to
the recorded ``runs/signoff.csv`` (record, 20 of 20) and raised no bar beyond those of the recorded run. The goals
passed in both: 354.29 Mpixel/s, 85 cycles of latency beyond four stripe rows and a die area of 28,666 um2.
signoff/pending was empty.

Every own check of ``make signoff`` passed on the same layout: the floorplan and scan targets (utilization 52.93% at
the floorplan), the bit slices (1,684 registers, worst 0.000 um), the clock slew in both modes at every corner (worst
48.4 ps at SS at ``clkbuf_macro_2/Y``, 0 of 14,496 tree pins over 60 ps), the scan shift simulation of the routed
netlist (``SCAN SIM PASS: 16 chains, 693 clock cycles``) and the four-state simulation
(``XSIM PASS: no control output unknown after reset``).

Stages
------

============== ========= ==============================================================================
Stage          Time (s)  Line from the run
============== ========= ==============================================================================
synthesis      150       54,058 standard cells, 8,778 flops, 149 clock gates
global place   371
place          102       setup +1.1 ps with ideal clocks, utilization 52.96%
clock tree     583       skew 23.4 ps at SS, 13.9 ps at FF as built; after repair setup -0.5 ps, hold +9.7 ps
global route   517       no overflow; setup +1.9 ps, hold +10.9 ps
detailed route 5,089     ``Number of violations = 0`` after 14,697 in the first iteration
ECO            79        ``nothing to repair: the routed database is written unchanged``
final, GDS     267
sign-off       867       ``SIGNOFF PASS narooma_vnf: 28 passed``
============== ========= ==============================================================================

Results against a9a13d4
-----------------------

The scripts that changed between the two commits are the ECO stage and the fill list, which moved into
``platform.tcl``. The reports of synthesis, placement and the clock tree stage are byte for byte those of a9a13d4,
and so is the placed database. The clock tree stage's database is not: a dump of every instance and net of both shows
two cells mirrored the other way (``_80323_``, ``OAI22x1_ASAP7_75t_R``, MY in place of R0, and
``clkbuf_balance_1626220`` the reverse), with the same cells, sites and connections. Global route from there came out
slightly different (setup +1.9 ps in place of +3.3 ps after its repair), and the layout differs from there on. To find
the step, we ran the clock tree stage twice more from the release run's placed database, side by side on 8 threads
each, with a checksum of every instance's orientation and location after each ``detailed_placement``, the legalization
and ``optimize_mirroring`` (in a scratch copy of ``cts.tcl``, not kept). Both runs matched at every point up to the
last. After ``optimize_mirroring`` one of them equalled the release run's database, and the other differed from it
only in ``_80323_`` and from a9a13d4's only in the buffer, so each of the two cells flips from run to run. The
installed ``optimize_mirroring`` is therefore not deterministic, and OpenROAD's pull request "dpl: make
optimize_mirroring deterministic" names the same fault.

=================================== ===================== =====================
Figure                              a9a13d4               0982578 (release)
=================================== ===================== =====================
sign-off                            PASS, 28 checks       PASS, 28 checks; release PASS, 29
setup WNS at SS                     +11.1 ps              +12.6 ps
hold WNS at SS, TT, FF              +9.6, +8.2, +3.5 ps   +9.1, +7.6, +3.0 ps
setup WNS in shift at SS            +358.9 ps             +356.9 ps
worst clock tree pin slew at SS     48.4 ps               48.4 ps
clock skew of ``clk`` at SS, FF     41.8, 22.7 ps         42.7, 26.5 ps
port register skew at SS            22.1 ps               21.7 ps (limit 47.1 ps)
placed cells                        59,542                59,552
hold buffers                        2,619                 2,628
static IR drop                      1.62%                 1.61% (11.3 mV)
power (workload, TT)                56.8 mW               56.8 mW (fakerams 28.0, clock 8.3)
signal wire                         312 mm                312 mm
DRC markers in stock rules          39,992 in 16 rules    40,031 in 17 rules
detailed route                      78 min                85 min
=================================== ===================== =====================

The one new rule among the stock markers is ``M1.S.4-5``, with a single marker inside ``_67907_``
(``AO31x2_ASAP7_75t_R``, mirrored) at (46.93, 92.73) um. Sign-off counts the rule among those that stock blocks
break and does not judge it. We did not look into the cell's own M1 at that point.

Worst paths
-----------

``make path-report`` gave these, which match sign-off's figures::

    #1 setup slack 12.6: g_lane[1].u_lane.product[135]$_DFF_P_/QN -> g_lane[1].u_lane.row_sum[21]$_DFF_P_/D
       clock clk -> clk, launch 434.4, capture 370.6, skew -63.7, library setup 34.4, uncertainty less crpr 6.1
       data arrival 1258.6, required 1271.2, 22 stages
    #2 setup slack 16.2: g_lane[0].u_lane.difference_bank$_DFF_P_/QN -> g_lane[0].u_lane.weight[26]$_SDFF_PP0_/D
       skew -59.7, 21 stages

    #1 hold slack 3.0: u_fusion.g_channel[1].column_detail[0][3]$_DFF_P_/QN
       -> g_lane[1].u_lane.u_divider.g_stage[3].tag_q[8]$_DFF_P_/SI
       clock clk -> clk, launch 208.8, capture 249.9, skew 41.1, library hold 2.6, 1 stages
    #2 hold slack 3.4: u_fusion.u_blend_divider.g_stage[0].tag_q[24]$_DFF_P_/QN -> u_det_stack.write_pending[0]$_SDFF_PP0_/SI
       skew 34.8

The limits are those of a9a13d4 (runs/closure_signoff.rst): the lanes' arithmetic with capture about 60 ps before
launch at SS, and single-stage scan links from the fusion unit whose capture is 35 to 41 ps after launch at FF.

Hold buffers by class
---------------------

=================================== ========= ======= =========== ============= ============
Class                               Buffers   Links   Worst       After         After
                                                      before (ps) (placement)   (extracted)
=================================== ========= ======= =========== ============= ============
scan links between leaves           713       632     -10.2       11.6          8.2
scan links within a leaf            8         8       9.5         23.0          22.9
register links between branches     1,645     1,641   -3.6        11.8          10.0
paths from input ports              204       122     -30.5       13.3          9.1
fakeram pins                        58        58      18.4        27.7          28.0
total                               2,628     2,461
=================================== ========= ======= =========== ============= ============

Hand-off views
--------------

``make handoff`` wrote every view of doc/integration.rst, and ``make handoff-check`` read them without a failure:

- abstract: 214.056 x 133.920 um, class ``BLOCK``, 15 obstruction layers each exactly the L (24,153.5 um2) with the
  notch free, 177 signal pins (34 west and 24 east on M4, 119 south on M5), supply straps on M8 and M9;
- ``narooma_vnf.v``: 59,556 instances of 155 cells, all with LEF and Liberty; ``narooma_vnf_lvs.v``: 135,223 instances
  as in the final DEF;
- ``narooma_vnf_func.sdc`` on that netlist and the SPEF at SS: setup +12.6 ps, hold +9.1 ps, as sign-off reported;
- the models at SS and FF: every arc within 0.3 ps of the layout without derates; with the derates the layout is up
  to 38.6 ps worse at SS and 22.7 ps at FF.

The pin table that ``scripts/pin_table.tcl`` wrote from the new abstract is identical to the committed one.

Not checked
-----------

- The ECO's repair path did not run, since the routed database was clean (runs/eco_repair.rst has its test).
- Sign-off's drc ran on 62 of the die's 308 windows, as its note says, and the stock markers were not judged.
- The GDS view was not read by the hand-off check.

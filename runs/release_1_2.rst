Release 1.2
===========

The release commit of release 1.2 is 5bc347e: release 1.1's RTL, bench, flow and layout, with day mode and the new
``ID`` (0x564E4602) as a functional ECO on release 1.1's final layout (doc/physical.rst, Functional ECO of release
1.2). We cloned it into a fresh checkout beside the lock (the limits) and ran ``make signoff`` there on 8 threads
with nothing landing in the checkout while it ran (13:22 to 15:53 UTC). It built release 1.1's layout from
synthesis on, the ECO's stages on it, ran the own checks on the ECO's layout and the whole sign-off with
``signoff/narooma_vnf_eco.toml`` and ``--record``. In the same checkout we then ran ``signoff run
signoff/narooma_vnf_eco.toml --release``, ``make handoff``, ``make handoff-check``, ``make path-report``, ``make
hold-classes`` and ``make cell-classes``. Timing at SS is setup, hold is at FF unless named, and every path through a
fakeram is an estimate. The development runs behind the release are in runs/eco_1_2.rst.

Verdicts
--------

::

    SIGNOFF PASS narooma_vnf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narooma_vnf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first line is the recorded run of ``make signoff``, the second the release run, which also held every figure to
the recorded ``runs/signoff.csv`` (record, 20 of 20) and raised no bar beyond those of the recorded run. The goals
passed in both: 354.29 Mpixel/s by the bench of that commit (354.23 Mpixel/s by the corrected measure,
runs/release_1_2_again.rst), 85 cycles of latency beyond four stripe rows and a die area of 28,666 um2.
signoff/pending was empty, and the lock check passed (the limits).

Every own check of ``make signoff`` passed on the ECO's layout: the floorplan and scan targets, the bit slices (1,684
registers, worst 0.000 um), the clock slew in both modes at every corner (worst 48.6 ps at SS at
``clkbuf_split_12/A``, 0 of 13,270 tree pins over 60 ps), the cell figures (utilization 55.11%, SLVT share 12.0%),
the scan shift simulation of the ECO's netlist (``SCAN SIM PASS: 16 chains, 695 clock cycles``) and the four-state
simulation with the patched bench (``XSIM PASS: no control output unknown after reset``). Sign-off's ``frozen``,
``equiv`` (8,786 registers against the resynthesized 1.2 netlist), ``rtl`` (8,870 against the 1.2 RTL), ``gatesim``
(24 of 24: the 12 runs on the synthesized and the ECO's netlists from four starts each), coverage (100% of lines,
98.8% of branches) and mutants (30 of 30, 20 of 20) all passed.

The start and the repeat
------------------------

The release checkout rebuilt release 1.1's layout first. Its ``7_cts``, ``8_grt``, ``9_route``, ``10_eco`` and
``6_final`` databases are byte for byte those of release 1.1's release run, and the patch stage's own check held the
rebuilt ``6_final.odb`` to ``eco/start.digest`` (``make db-digest``: instances ``40f23e30...``, nets ``229b6306...``,
57,799 wired nets) before it changed anything. The ECO's ``11_patch.odb``, ``12_route.odb`` and ``13_eco.odb``
are byte for byte those of the two development runs (runs/eco_1_2.rst), as are its final database, DEF and
netlist: three runs of the ECO from the same start at 8 threads gave the same layout.

ECO
---

``frozen`` held the ECO's layout to release 1.1's final layout: ports, pins, pin order, outline, placement and clock
tree kept, except the 8 added registers in the clock tree and the 80 removed gates, which ``[frozen] except`` names.

======================== =====
``frozen`` figure        Value
======================== =====
``cells_added``          163
``cells_removed``        80
``cells_resized``        3
``cells_moved``          0
``nets_rerouted``        698
======================== =====

The 3 resized cells are the flavour swaps of start cells in the ECO's repair: the scan-enable buffers ``place5479``
and ``place5268`` one flavour faster for setup at ICG ``SE`` pins, and ``_72794_`` one slower for hold. The ECO's
cells by unit:

============================ ========= =========== ======================================================
Unit                         Registers Cone cells  What
============================ ========= =========== ======================================================
``u_fusion``                 1         73          ``column_nir_off``, the Dn - Dv subtractor and its clear
``u_apb_regs``               3         78          shadow and bank ``nir_off``, read mux of ``prdata[0]``,
                                                   ``[1]`` and ``[4]``, the shadow's write enable
event tags                   4         4           bank tags of tag stages 11 to 14
============================ ========= =========== ======================================================

The stages of the release run, with the time and the largest resident set of each (``stage_times.txt``):

============== ========= ========= ==========================================================================
Stage          Time (s)  Peak      Line from the run
============== ========= ========= ==========================================================================
1.2 synthesis  175       0.6 GiB   53,895 standard cells, 8,786 flops
1.1 layout     6,479     20.7 GiB  release 1.1's stages from synthesis to ``6_final``, the route 4,213 s
cones          4         0.2 GiB   ``eco_cones: 8 new registers, 17 changed, 155 cone cells, 81 boundary nets``
patch          18        0.9 GiB   ``eco_patch: 8 registers and 155 cone cells added, 80 cells removed, 281
                                   nets touched``
route          873       19.9 GiB  ``Number of violations = 0`` after 605, 46 and 41
repair         148       2.3 GiB   10 setup swaps, 1 hold swap, ``ECO passed``
final, GDS     195       1.2 GiB
============== ========= ========= ==========================================================================

Against release 1.1
-------------------

Both on their final layouts, from their release runs (release 1.1: runs/release_1_1.rst):

======================================================== ====================== ======================================
Figure (the release's target)                            Release 1.1            Release 1.2
======================================================== ====================== ======================================
sign-off (PASS, lock applied, own checks, pending empty) PASS, 28; release 29   PASS, 29; release 30
function (every case bit-exact on RTL and ECO netlist)   11 runs, gatesim 22    12 runs, gatesim 24 of 24
cells moved from release 1.1 (0)                         n/a                    0
setup WNS at SS, func (not below +12.6 ps)               +16.6 ps               +16.6 ps
hold WNS at FF (not below +3.0 ps)                       +3.5 ps                +3.5 ps
hold WNS at SS, TT                                       +7.8, +6.5 ps          +7.8, +6.5 ps
clk skew, registers, ``clock_latency.tcl`` (30 / 20 ps)  25.8 ps SS, 15.9 ps FF 27.3 ps SS, 15.9 ps FF
hold buffers, ``make hold-classes`` (at most 1,300)      1,119                  1,119
power, workload at TT (not above 56.8 mW)                56.07 mW, clock 7.80   56.09 mW, clock 7.80
throughput (corrected measure), latency (unchanged)      354.23 Mpixel/s, 85    354.23 Mpixel/s, 85
bit slices (unchanged)                                   1,684, 0.000 um        1,684, 0.000 um
placed cells                                             57,416                 57,499
synthesized cells                                        54,058                 53,895
setup WNS in shift at SS                                 +396.3 ps              +334.8 ps
static IR drop                                           1.62% (11.4 mV)        1.62% (11.4 mV)
signal wire                                              306 mm                 307 mm
worst signal slew at SS (limit 320 ps)                   298 ps                 298 ps
sign-off's clock slew at register pins, TT               22.0 ps                34.1 ps
======================================================== ====================== ======================================

Worst paths
-----------

``make path-report`` on the final layout (the five worst setup paths at SS and hold paths at FF, func mode)::

    6_final.odb, func mode, slow corner (6_final.spef), 5 worst setup paths, times in ps
    #1 setup slack 16.6: g_lane[0].u_lane.weight[61]$_SDFF_PP0_/QN -> g_lane[0].u_lane.product[167]$_DFF_P_/D
       clock clk -> clk, launch 423.3, capture 367.3, skew -56.1, library setup 19.9, uncertainty less crpr 4.1
       data arrival 1267.6, required 1284.2, 20 stages, largest 107.5 g_lane[0].u_lane.weight[61]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_SL), 67.4 _54581_ (NOR2x1_ASAP7_75t_R), 63.6 _54795_ (XNOR2x2_ASAP7_75t_R)
    #2 setup slack 17.6: g_lane[0].u_lane.g_row[2].middle[10]$_DFF_P_/QN -> g_lane[0].u_lane.row_sum[67]$_DFF_P_/D
       clock clk -> clk, launch 418.6, capture 370.1, skew -48.5, library setup 24.6, uncertainty less crpr 6.9
       data arrival 1261.9, required 1279.5, 19 stages, largest 129.4 g_lane[0].u_lane.g_row[2].middle[10]$_DFF_P_ (SDFHx1_ASAP7_75t_SL), 97.2 _66643_ (XNOR2x2_ASAP7_75t_R), 59.3 _66741_ (OA211x2_ASAP7_75t_R)
    #3 setup slack 18.5: u_fusion.centre_visible[0]$_DFF_P_/QN -> u_fusion.partial_difference[12]$_DFF_P_/D
       clock clk -> clk, launch 432.9, capture 374.1, skew -58.8, library setup 18.5, uncertainty less crpr 5.0
       data arrival 1273.0, required 1291.5, 20 stages, largest 88.0 u_fusion.centre_visible[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 56.4 eco__90293_ (MAJx2_ASAP7_75t_R), 56.3 eco__90294_ (MAJx2_ASAP7_75t_R)
    #4 setup slack 19.3: g_lane[1].u_lane.product_center[0]$_DFF_P_/QN -> g_lane[1].u_lane.row_sum[43]$_DFF_P_/D
       clock clk -> clk, launch 432.9, capture 367.7, skew -65.1, library setup 19.5, uncertainty less crpr 6.1
       data arrival 1263.9, required 1283.2, 23 stages, largest 81.7 g_lane[1].u_lane.product_center[0]$_DFF_P_ (SDFHx1_ASAP7_75t_SL), 45.2 _48926_ (AO22x1_ASAP7_75t_R), 42.9 _48927_ (OR3x2_ASAP7_75t_SL)
    #5 setup slack 19.6: g_lane[0].u_lane.row_sum[53]$_DFF_P_/QN -> g_lane[0].u_lane.u_divider.numerator_extended[19]$_DFF_P_/D
       clock clk -> clk, launch 426.9, capture 364.1, skew -62.8, library setup 24.8, uncertainty less crpr 2.3
       data arrival 1258.5, required 1278.0, 22 stages, largest 79.8 g_lane[0].u_lane.row_sum[53]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 65.7 _70915_ (XNOR2x2_ASAP7_75t_R), 56.0 _90386_ (OR3x1_ASAP7_75t_R)

    6_final.odb, func mode, fast corner (6_final.spef), 5 worst hold paths, times in ps
    #1 hold slack 3.5: u_fusion.u_blend_divider.g_stage[0].tag_q[31]$_DFF_P_/QN -> u_fusion.u_blend_divider.g_stage[1].tag_q[31]$_DFF_P_/D
       clock clk -> clk, launch 214.1, capture 247.0, skew 32.9, library hold 5.2, uncertainty less crpr -5.2
       data arrival 250.6, required 247.1, 2 stages, largest 30.5 u_fusion.u_blend_divider.g_stage[0].tag_q[31]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 6.0 _92919_ (INVx1_ASAP7_75t_R)
    #2 hold slack 3.6: g_word[2].word[74]$_DFF_P_/QN -> g_word[3].word[74]$_DFF_P_/D
       clock clk -> clk, launch 215.9, capture 251.3, skew 35.4, library hold 4.6, uncertainty less crpr -5.7
       data arrival 253.9, required 250.3, 2 stages, largest 31.3 g_word[2].word[74]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 6.6 _84145_ (INVx1_ASAP7_75t_R)
    #3 hold slack 3.7: g_lane[0].u_lane.u_divider.g_stage[1].g_remainder.remainder_q[0]$_DFF_P_/QN -> g_lane[1].u_lane.magnitude[69]$_DFF_P_/SI
       clock clk -> clk, launch 214.5, capture 249.0, skew 34.5, library hold 4.9, uncertainty less crpr -1.9
       data arrival 255.7, required 252.0, 1 stages, largest 31.7 g_lane[0].u_lane.u_divider.g_stage[1].g_remainder.remainder_q[0]$_DFF_P_ (SDFHx4_ASAP7_75t_L)
    #4 hold slack 3.7: u_fusion.u_blend_divider.g_stage[0].tag_q[27]$_DFF_P_/QN -> u_fusion.u_blend_divider.g_stage[1].tag_q[27]$_DFF_P_/D
       clock clk -> clk, launch 213.7, capture 246.2, skew 32.5, library hold 5.1, uncertainty less crpr -5.2
       data arrival 249.8, required 246.1, 2 stages, largest 30.1 u_fusion.u_blend_divider.g_stage[0].tag_q[27]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 5.9 _73621_ (INVx1_ASAP7_75t_R)
    #5 hold slack 3.7: g_lane[0].u_lane.row_center[5]$_DFF_P_/QN -> g_lane[0].u_lane.u_divider.g_stage[4].g_remainder.remainder_q[1]$_DFF_P_/SI
       clock clk -> clk, launch 219.3, capture 250.7, skew 31.5, library hold 4.9, uncertainty less crpr 0.2
       data arrival 259.5, required 255.8, 1 stages, largest 38.3 g_lane[0].u_lane.row_center[5]$_DFF_P_ (SDFHx1_ASAP7_75t_L)

Through the ECO's cells and registers (``make path-report`` with ``THROUGH``, scripts/path_report.tcl of commit
2cfebd1, run on the release layout after the release steps)::

    6_final.odb, func mode, slow corner (6_final.spef), 5 worst setup paths through the cells of eco_footprint.txt, times in ps
    #1 setup slack 18.5: u_fusion.centre_visible[0]$_DFF_P_/QN -> u_fusion.partial_difference[12]$_DFF_P_/D
       clock clk -> clk, launch 432.9, capture 374.1, skew -58.8, library setup 18.5, uncertainty less crpr 5.0
       data arrival 1273.0, required 1291.5, 20 stages, largest 88.0 u_fusion.centre_visible[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 56.4 eco__90293_ (MAJx2_ASAP7_75t_R), 56.3 eco__90294_ (MAJx2_ASAP7_75t_R)
    #2 setup slack 23.6: u_fusion.centre_visible[0]$_DFF_P_/QN -> u_fusion.partial_difference[13]$_DFF_P_/D
       clock clk -> clk, launch 432.9, capture 374.1, skew -58.8, library setup 24.3, uncertainty less crpr 5.0
       data arrival 1262.2, required 1285.8, 20 stages, largest 88.0 u_fusion.centre_visible[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 56.4 eco__90293_ (MAJx2_ASAP7_75t_R), 56.3 eco__90294_ (MAJx2_ASAP7_75t_R)
    #3 setup slack 35.2: u_fusion.centre_visible[0]$_DFF_P_/QN -> u_fusion.partial_difference[11]$_DFF_P_/D
       clock clk -> clk, launch 432.9, capture 374.0, skew -58.9, library setup 18.5, uncertainty less crpr 5.0
       data arrival 1256.4, required 1291.6, 19 stages, largest 88.0 u_fusion.centre_visible[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 57.0 eco__90303_ (XNOR2x2_ASAP7_75t_R), 56.4 eco__90293_ (MAJx2_ASAP7_75t_R)
    #4 setup slack 86.6: u_fusion.centre_visible[0]$_DFF_P_/QN -> u_fusion.partial_difference[10]$_DFF_P_/D
       clock clk -> clk, launch 432.9, capture 374.1, skew -58.9, library setup 24.0, uncertainty less crpr 5.0
       data arrival 1199.5, required 1286.1, 17 stages, largest 88.0 u_fusion.centre_visible[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 56.4 eco__90293_ (MAJx2_ASAP7_75t_R), 56.3 eco__90294_ (MAJx2_ASAP7_75t_R)
    #5 setup slack 125.0: u_fusion.centre_visible[0]$_DFF_P_/QN -> u_fusion.partial_difference[9]$_DFF_P_/D
       clock clk -> clk, launch 432.9, capture 374.0, skew -58.9, library setup 24.0, uncertainty less crpr 5.0
       data arrival 1161.0, required 1286.0, 16 stages, largest 88.0 u_fusion.centre_visible[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 56.4 eco__90293_ (MAJx2_ASAP7_75t_R), 56.3 eco__90294_ (MAJx2_ASAP7_75t_R)

    6_final.odb, func mode, fast corner (6_final.spef), 5 worst hold paths through the cells of eco_footprint.txt, times in ps
    #1 hold slack 19.4: g_tag[12].tag[0]$_DFF_P_/QN -> g_tag[13].tag[0]$_DFF_P_/D
       clock clk -> clk, launch 211.8, capture 243.7, skew 31.9, library hold 3.7, uncertainty less crpr -12.7
       data arrival 254.1, required 234.7, 2 stages, largest 32.2 g_tag[12].tag[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L), 9.8 eco__91871_ (INVx1_ASAP7_75t_R)
    #2 hold slack 20.7: u_fusion.column_nir_off$_DFF_P_/QN -> u_fusion.partial_difference[13]$_DFF_P_/D
       clock clk -> clk, launch 214.2, capture 246.0, skew 31.8, library hold 4.7, uncertainty less crpr -5.2
       data arrival 266.3, required 245.6, 2 stages, largest 35.0 u_fusion.column_nir_off$_DFF_P_ (SDFHx1_ASAP7_75t_L), 16.8 eco__91673_ (AND2x2_ASAP7_75t_L)
    #3 hold slack 22.6: u_fusion.column_nir_off$_DFF_P_/QN -> u_fusion.column_base[1]$_DFF_P_/SI
       clock clk -> clk, launch 214.2, capture 247.0, skew 32.8, library hold 4.4, uncertainty less crpr -24.7
       data arrival 249.4, required 226.8, 1 stages, largest 35.0 u_fusion.column_nir_off$_DFF_P_ (SDFHx1_ASAP7_75t_L)
    #4 hold slack 23.1: u_fusion.centre_nir[10]$_DFF_P_/QN -> u_fusion.column_nir_off$_DFF_P_/SI
       clock clk -> clk, launch 214.2, capture 247.1, skew 32.9, library hold 4.4, uncertainty less crpr -24.7
       data arrival 249.9, required 226.8, 1 stages, largest 35.5 u_fusion.centre_nir[10]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
    #5 hold slack 25.2: u_fusion.column_nir_off$_DFF_P_/QN -> u_fusion.partial_difference[2]$_DFF_P_/D
       clock clk -> clk, launch 214.2, capture 244.7, skew 30.5, library hold 4.5, uncertainty less crpr -5.2
       data arrival 269.3, required 244.1, 2 stages, largest 35.0 u_fusion.column_nir_off$_DFF_P_ (SDFHx1_ASAP7_75t_L), 19.9 eco__90331_ (AND2x2_ASAP7_75t_R)

Bench changes
-------------

The bench of release 1.2 is ``tb/`` of release 1.1 with ``eco/tb.patch``; its changes, each with its reason, are
listed in runs/eco_1_2.rst (Bench changes). Every release 1.1 run is kept and passed on the RTL and in gatesim on
the synthesized and the ECO's netlists, with the ``day_mode`` run added.

Not checked
-----------

- Sign-off's drc reads 62 of the die's 308 windows. On the development layout, which equals this one, four more
  draws (``--seed`` 2 to 5) passed as well; which windows hold the ECO's cells was not worked out.
- Flat timing with the SoC. The block keeps 3.5 ps of hold at FF.
- Other thread counts than 8.
- The hand-off views were read by ``make handoff-check``; no SoC integration used them.

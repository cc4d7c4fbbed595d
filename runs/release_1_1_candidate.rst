Release 1.1 candidate
=====================

Commit d2041b3 was the release candidate of release 1.1, on the RTL, outline, floorplan, pins and limits of release
1.0 (commit 0982578). We cloned it into a fresh checkout beside the lock (the limits and the testbench) and ran
``make signoff`` there on 8 threads with nothing landing in the checkout while it ran (02:01 to 05:38 UTC). It built
every stage from synthesis on, ran the own checks and the whole sign-off with ``--record``. Sign-off failed, so there
is no release 1.1: ``--release``, ``make handoff`` and the rest of the release steps were not run, and main went back
to release 1.0's flow scripts. The development runs behind the candidate's changes are in
runs/clock_trim_and_hold.rst and runs/clock_trim_by_flavour.rst. Timing at SS is setup, hold is at FF unless named,
and every path through a fakeram is an estimate.

Verdict
-------

::

    SIGNOFF FAIL narooma_vnf (not signed off): 25 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 11 pins over; worst g_lane[0].u_lane.select_image[40]$_DFF_P_/SI 0.3403 ns (at most 0.32), _67093_/C 0.3344 ns (at most 0.32)
        fail slew/shift/SS: 11 pins over; (the same pins)
    FAIL  routing      5 of 10 items passed
        fail rules/Corner_Spacing/M2: 1 ...: _07340_ and clknet_0_g_tag[13].g_register.tag_clk at 135.927 74.151 um
        fail rules/Min_Area/M2: 598 ...: clk_regs at 91.557 76.725 um, clk_trunk6021 at 68.337 2.655 um, clknet_0_beat_clk at 10.989 114.057 um and 595 more
        fail rules/Min_Area/M3: 76, rules/Min_Area/M4: 127, rules/Min_Area/M5: 11 (clock nets)
    FAIL  drc          3 of 4 items passed
        fail rule/V1.M2.EN.2: 264 of 'enclosure of V1 by M2 on one side : 5nm' at (76.08, 80.23) ... and 261 more; stock blocks have none

Every own check passed: the clock slew in both modes at every corner (worst 48.7 ps at SS at ``clkbuf_split_12/A``, 0
of 13,262 tree pins over 60 ps), the floorplan and slice checks, ``SCAN SIM PASS: 16 chains, 693 clock cycles`` and
``XSIM PASS: no control output unknown after reset``.

Causes
------

- Slew: the 11 pins are the loads of one net, ``_04035_``, driven by the QN of ``g_lane[1].u_lane.product[142]``
  (10 loads, one of them a scan input). The routed database before the ECO already has them over the limit on its
  own extraction (335.0 ps at ``select_image[40]/SI``, 329.4 ps at the others), so the fault comes from the route
  stage of the new tree and margins, where repair ran on the global route's estimate; the ECO then made it 5 ps
  worse and checks no slew. Release 1.0's flow met the limit on its own layout.
- Min area and corner spacing: all 812 min-area markers are on clock nets that carry the tree's non-default rule,
  which the ECO took off for its route and put back with a copy of each net's wire (``odb::dbWire_create`` and
  ``append``). None of those nets was routed again (``0 clock nets`` in both rounds), yet ``make db-digest`` on the
  routed and the final database gives a different wire for every one of the 396 nets with a rule, against 3,324 of
  the 57,403 other wired nets (those the rounds routed again). So the copies do not give back the wires the router
  wrote, which would explain the missing min-area shapes; the shapes themselves were not compared. The ECO's own
  check (the router's count, 0) ran before the copies went back, so it could not see them. The development trials compared the restored
  nets' wiring (643 of 654 identical by ``make db-digest``) but never ran sign-off on an ECO-routed layout.
- V1.M2.EN.2: 264 markers in a rule where stock blocks have none. They were not placed against the changed nets or
  the restored wires in this session; the restored copies are the likely cause, not a checked one.

Figures of the candidate
------------------------

Measured on its final layout, against release 1.0 (runs/release.rst):

=================================== ====================== =========================================
Figure                              Release 1.0            Candidate d2041b3
=================================== ====================== =========================================
sign-off                            PASS, 28 checks        FAIL: routing, drc, electrical
hold buffers                        2,628                  1,168 (1,119 before routing, 49 in the ECO)
clk skew at SS, FF (ECO report)     42.7, 26.5 ps          30.0 (30.01), 16.0 ps
setup WNS at SS, func               +12.6 ps               +18.0 ps
hold WNS at SS, TT, FF              +9.1, +7.6, +3.0 ps    +9.2, +7.7, +3.9 ps
power, workload at TT               56.8 mW, clock 8.3 mW  56.1 mW, clock 7.8 mW
placed cells                        59,552                 57,465
clock tree cells                    2,689                  2,072
mean clk insertion delay at SS      397.1 ps               402.5 ps
static IR drop                      1.61%                  1.63% (11.4 mV)
signal wire                         312 mm                 306 mm
=================================== ====================== =========================================

``make cell-classes`` on the candidate: 51,066 synthesized, 2,893 timing and design repair buffers, 2,072 clock tree
cells, 1,168 hold buffers, 266 port buffers and tie cells (57,465). The ECO's report::

    clk routed: 8583 registers, 366.5 to 409.6 ps at SS (skew 43.2), 218.7 to 242.6 ps at FF (skew 23.9)
    clock trim: 46 tree cells moved to a slower flavour
    round 1: 40 cells new, resized or moved; 4126 nets routed again, 0 of them for router markers, 4046 beside the changed cells, 0 clock nets
    round 2: 9 cells new, resized or moved; 1060 nets routed again, 0 of them for router markers, 1042 beside the changed cells, 0 clock nets
    after round 2: setup WNS 17.6 ps, hold WNS 9.2 ps (slow), 3.9 ps (fast), clk skew 30.0 ps at SS, 16.0 ps at FF
    ECO passed: no router marker, hold and setup met

Repeatability
-------------

Without ``optimize_mirroring`` every stage compared repeated at 8 threads:

============== ======================================================= ===============================================================
Stage          Runs compared                                           Result
============== ======================================================= ===============================================================
placement      release 1.0, the candidate of 90bc821, this run         6_place.odb byte for byte
clock tree     trial 3, its repeat, the candidate of 90bc821, this run byte for byte the same
global route   the same four                                           byte for byte the same
detailed route trial 3, the candidate of 90bc821, this run             byte for byte the same
ECO trim       the development run of 0a82c79, this run                10_trim.odb byte for byte
ECO round 1    the development run of 1e7e788, this run                same db-digest; SPEF same but its date line
ECO round 2    a session of its own on round 1's database, this run    different routes (755, 18, 14, 0 markers against 762, 21, 2, 0)
============== ======================================================= ===============================================================

The two round-1 databases differ in bytes but not in any instance's placement or any net's wiring. Round 2 was not
run twice in one session, and the final stage was run once.

What a next candidate needs
---------------------------

- In the ECO, keep the rule nets' wires without copying them (leave their rule on and their wires in place, or
  write and read the database around the route), and count sign-off's routing rules on the ECO's result before it
  passes.
- Repair slew on the extraction in the ECO (``repair_design``) and check max slew in its verdict.
- The skew at SS ended at 30.01 ps: the flavour trim left 25.8 ps, and the 5,000 neighbour nets that the two rounds
  routed again moved the latest register by 5 ps through coupling.

Not checked
-----------

- ``signoff run --release``, ``make handoff``, ``make handoff-check``, ``make path-report`` and ``make hold-classes``
  were not run on the candidate, since sign-off failed.
- Sign-off's drc ran on 62 of the die's 308 windows, as its note says; the 39,852 stock markers were not judged.

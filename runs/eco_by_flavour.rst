ECO by threshold flavour
========================

The release 1.1 candidate (commit d2041b3, runs/release_1_1_candidate.rst) failed sign-off on three counts, and two of
them came from its ECO's route. This record holds the development runs of the ECO that replaced it (commit
928a8b4): the same flow up to the routed block, then clock trim, slew repair and hold repair all by threshold flavour,
with no cell added, moved or removed and no wire changed. Timing is setup at SS and hold at FF unless named, on the
routed block's own extraction; every path through a fakeram is an estimate.

Causes in the candidate
-----------------------

- V1.M2.EN.2 and min area. We wrote the DEF of the candidate's routed block (``9_route.odb``, before the ECO) and of
  its ECO result, and matched the centres of sign-off's 264 V1.M2.EN.2 markers (324 with the overlaps of its drc
  windows) against the ``VIA12`` placements of the routed block: every one sits on a ``VIA12``, 298 of them on a
  clock net with the tree's non-default rule (a ``TAPER`` path), where the routed block's wire carries the router's
  patch, for example on ``clknet_balance_6716711``::

      NEW M1 TAPER ( 76797 60165 ) VIA12
      NEW M2 TAPER ( 76797 60165 ) VIA23
      NEW M2 TAPER ( 76797 60165 ) RECT ( -23 -9 0 9 )  ;

  In the ECO result the same net is written as ``+ ROUTED M1 TAPER ( 76797 60165 ) VIA12 VIA23`` and two more paths,
  with no ``RECT``: the copy that the ECO took of each rule net's wire (``odb::dbWire_create`` and ``append``) and
  put back after its route lost the patches, which extend the M2 pad around the via. Without them the via's M2
  enclosure is 5 nm short on one side (V1.M2.EN.2) and the pad is likely under the minimum area, which would also
  explain the 812 min-area markers on the same nets. Over the whole block, 280 of the 396 rule nets carry 997 patch
  shapes in the routed block's DEF, and the same nets carry 5 in the ECO result's. The other 26 marker points sit on
  vias of nets without a rule, signal and leaf clock nets (``_24484_`` among them, whose patch is still in the ECO result's DEF); we did not
  find their cause. Sign-off's drc samples 62 of 308 windows, so only the markers in those windows were matched.
- Slew. The routed block already had ``_04035_`` (driven by the QN of ``g_lane[1].u_lane.product[142]``) at 335.0 ps
  at SS against the kit's 320 ps, and ``product[181]``'s net at 313.0 ps; the route stage repairs on the global
  route's estimate. The candidate's ECO had no slew repair.

The new ECO
-----------

``flow/scripts/eco.tcl`` and ``flow/scripts/vt_swap.tcl`` (doc/physical.rst, ECO): drivers whose pins see more than
300 ps at SS go one flavour faster; endpoints under 3.5 ps of hold at either corner get the cells of their worst
path one flavour slower, the path's own cells first, then the launching register, then the capturing register, each
swap kept only if the endpoint gains, setup at SS stays at the routed block's WNS (13.1 ps) or above, the cell's
pins stay under 300 ps and no capacitance limit breaks. ``flow/scripts/eco_check.tcl`` times the result in a session
of its own and fails the stage on any miss.

Development runs, each from the candidate's trimmed routed block (``10_trim.odb``, byte for byte the candidate's)
and its extraction, at 8 threads:

=== ======================================================= ===============================================================
Run What changed                                            Result
=== ======================================================= ===============================================================
1   first form                                              crashed (signal 11) in the hold repair: a path search frees the
                                                            path ends of the one before it, and the script read the first
                                                            scene's path after searching the second
2   each path read before the next search                   2 slew swaps, 24 hold swaps; the stage's check failed:
                                                            ``ECO FAILED: hold WNS 0.34 ps, under 3.0 ps`` at
                                                            ``g_lane[0].u_lane.weight_image[3]$_DFF_P_/SI``, whose only
                                                            candidate, the launching ``g_lane[1].u_lane.product[0]``, was
                                                            refused on setup
3   the capturing register as the last candidate            passed: 2 slew swaps, 26 hold swaps
=== ======================================================= ===============================================================

The report of run 3 (``10_eco.rpt``), in part::

    setup WNS 15.2 ps, TNS 0.0 ps (slow)          <- trimmed routed block, constraints read afresh
    hold WNS -0.1 ps, TNS -0.1 ps (slow)
    hold WNS -0.2 ps, TNS -0.2 ps (fast)
    slew  g_lane\[1\].u_lane.product\[142\]$_DFF_P_  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL  335.0 -> 290.6 ps
    slew  g_lane\[1\].u_lane.product\[181\]$_DFF_P_  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL  313.0 -> 271.7 ps
    hold pass 1: 27 endpoints under 3.5 ps
    hold  g_lane\[1\].u_lane.product\[0\]$_DFF_P_    SDFHx4_ASAP7_75t_L refused (setup) at g_lane[0].u_lane.weight_image[3]$_DFF_P_/SI
    hold  g_lane\[0\].u_lane.weight_image\[3\]$_DFF_P_  SDFHx1_ASAP7_75t_SL -> SDFHx1_ASAP7_75t_L  0.34 -> 2.86 ps at ...weight_image[3]$_DFF_P_/SI
    hold  g_lane\[0\].u_lane.weight_image\[3\]$_DFF_P_  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R  2.86 -> 5.73 ps at ...weight_image[3]$_DFF_P_/SI
    hold pass 2: 1 endpoints under 3.5 ps
    hold pass 3: 0 endpoints under 3.5 ps
    flavour ECO: 2 cells to a faster flavour for slew, 26 to a slower one for hold; no cell or wire added, moved or removed

    ECO result, timed in a session of its own (extracted parasitics)
    setup WNS 15.2 ps, TNS 0.0 ps (slow)
    hold WNS 7.8 ps, TNS 0.0 ps (slow)
    hold WNS 3.5 ps, TNS 0.0 ps (fast)
    clk latency at slow: mean 399.0 ps, 386.7 to 412.5 ps, skew 25.8 ps over 8583 pins
    clk latency at fast: mean 232.1 ps, 226.7 to 242.5 ps, skew 15.9 ps over 8583 pins
    max slew violations 0, max capacitance violations 0
    ECO passed: hold, setup, slew and capacitance met, no wire changed

Of the 26 hold swaps, 20 slowed the launching register (mostly pipeline and scan-chain neighbours whose path is the
register alone or one inverter already at RVT), 4 a gate of the path, and 2 the capturing register. The timing of the
swaps in the session (incremental) and in the check's own session agree to the reported 0.1 ps.

The stage's two checks were each seen to fail: the verdict of ``eco_check.tcl`` in run 2 above, and the footprint
check (``vt_changed_footprints``), which a scratch script ran on the trimmed routed block after bad edits (the script
was not kept)::

    unchanged: 0 cells changed
    after a flavour swap of hold7903 to BUFx2_ASAP7_75t_SL:
    after hold7903 to BUFx3_ASAP7_75t_R: hold7903
    after moving hold7903 by one site: hold7903
    after removing hold7904: hold7904

Wires and repeatability
-----------------------

``make db-digest`` on the routed block and on the ECO's result: the nets' digest is the same
(``229b6306...``, 57,799 wired nets, 1,088,399 wire shapes in both), so every net's wiring, the clock nets' with
their rule and patches included, leaves the ECO as the route stage made it; the instances' digest differs in 73
cells, the 46 of the clock trim and 27 of the ECO (the capturing register above was swapped twice). The stage ran
twice from the same routed block at 8 threads, once from its scripts by hand and once through ``make signoff`` in a
checkout of 928a8b4: ``10_eco.odb`` was byte for byte the same, and so was the report after its first line. The whole
ECO stage (extraction, trim, ECO, check) took 380 s in ``make``, against 3,672 s for the candidate's; in run 3 the
ECO's session peaked at 2.4 GB and the check's at 2.0 GB (``/usr/bin/time -v``).

Sign-off of the development layout
----------------------------------

``make signoff`` in that checkout of 928a8b4 kept every stage through the route from the candidate's build (their
inputs unchanged), ran the ECO, the final stage, the own checks and the whole sign-off with ``--record`` (in the
scratch checkout, not landed)::

    SIGNOFF PASS narooma_vnf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed
        pass slew/func/SS : 0 pins over; worst g_third[2].word[44]$_DFF_P_/SI 0.298 ns (at most 0.32)
    PASS  routing      6 of 6 items passed
        pass rules : 0 violations
    PASS  drc          3 of 3 items passed
        figures {'drc_violations': 0, 'drc_stock_markers': 39884}

The three faults of the candidate are gone. Its other figures: setup +16.6 ps at SS (func), hold +7.8, +6.5 and
+3.5 ps at SS, TT and FF, 56.07 mW with 7.80 mW of clock, IR drop 1.62%, 57,416 placed cells, 306 mm of signal wire,
and every own check passed (floorplan, slices, clock slew, utilization, ``SCAN SIM PASS: 16 chains, 693 clock
cycles``, ``XSIM PASS``). The release run repeats this from a clean checkout (runs/release_1_1.rst).

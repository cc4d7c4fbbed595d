Functional ECO of release 1.2, development runs
===============================================

Release 1.2 adds day mode and the new ``ID`` as an ECO on release 1.1's final layout (doc/physical.rst, Functional
ECO of release 1.2). This record holds the development runs of the ECO's stages, all in a checkout whose build held
release 1.1's layout from its release run (commit 928a8b4), on 8 threads. Timing is setup at SS and hold at FF unless
named, on the ECO's own extraction; every path through a fakeram is an estimate. The clean-checkout release run of
release 1.2 has not been made.

Bench changes
-------------

The model takes ``nir_off`` from a stripe's ``CONTROL`` word and applies f = 0 (``make model-test``: 63 passed).
``tests/cases/day_mode``, which ``model/make_vectors.py`` writes, holds 12 stripes (11,336 input beats, 3,896 output
beats, 6 configurations): pairs of the same input in day and night mode, black visible pixels, saturating values,
NIR edges over flat visible luma, and a flat range table with windows where both variances are 0. The generator
refuses to write it unless every day-mode stripe emits exactly its visible input. The other cases regenerate
unchanged.

``eco/tb.patch`` is the whole change to ``tb/`` against release 1.1 (commit 928a8b4). It changes four lines and
adds the rest; no check is removed or weakened, and every release 1.1 run is kept.

======================================================== =============================================================
Line of release 1.1                                      Change and reason
======================================================== =============================================================
``narooma_vnf_tb.sv``: ``ID_VALUE = 32'h564E4601``       0x564E4602, the new ``ID``
``narooma_vnf_tb.sv``: ``check_shadow`` mask ``32'hF``   ``32'h1F``, since ``CONTROL`` has bit 4
``narooma_vnf_tb.sv``: read-back ``32'h7`` after a       ``32'h17``: bit 4 is now a field
write of 0xFFFFFFF7
``xsim_tb.sv``: ``ID_VALUE = 32'h564E4601``              0x564E4602, the new ``ID`` (the four-state simulation)
======================================================== =============================================================

Added to ``narooma_vnf_tb.sv``: the ``nir_off`` constant and a day-mode test of a configuration; a scoreboard check,
in every run, that each beat of a day-mode stripe equals the visible input beat four rows below and four columns to
its right; the cycle of each stripe's last output; and the ``day_mode`` run (``+test=day_mode``, on
``tests/cases/day_mode``). That run reads ``nir_off`` back, refuses ``CONTROL`` writes that flip it while a commit is
pending (``apb_pslverr``, shadow and next stripe unchanged), streams all 12 stripes with a commit after each swap,
commits half way through a stripe in both directions with the next stripe back to back (the previous stripe's last
output left 70 cycles after the swap, on its own bank), resets ``rst_n`` alone for 48 ``clk`` and 4 ``pclk`` cycles
in mid-stripe with day mode in both banks (``config_lost`` set, the next stripe night mode with the defaults, day mode
again after a recommit), and resets ``presetn`` alone (the shadow back to night mode, the active bank still in day
mode). Each new check was seen to fail once on a bad input: a day-mode beat compared with the next column, a wrong
expected beat, the previous stripe's tail expected on the new bank, a stripe expected one slot later, the refused
write expected to pass, and day mode expected to survive the ``rst_n`` reset. The ``day_mode`` run takes 0.8 s; the
twelve runs take 5.3 s together.

Cones and patch
---------------

The resynthesized 1.2 netlist has 53,895 cells and 8,786 flops, 8 more than release 1.1's: the bank tags of tag
stages 11 to 14, the two banks' ``bank_nir_off``, ``shadow_nir_off`` and ``u_fusion.column_nir_off``. The cone stage
found those 8 and the 17 changed registers of ``eco/registers.txt``, with 155 cone cells and 81 boundary nets::

    eco_cones: 8 new registers, 17 changed, 155 cone cells, 81 boundary nets
    eco_patch: 8 registers and 155 cone cells added, 80 cells removed, 281 nets touched

============================ ========= =============== ===================================================
Unit                         Registers Cone cells      What
============================ ========= =============== ===================================================
``u_fusion``                 1         73              ``column_nir_off``, the Dn - Dv subtractor and clear
``u_apb_regs``               3         78              shadow and bank ``nir_off``, read mux of ``prdata[0]``,
                                                       ``[1]`` and ``[4]``, the shadow's write enable
event tags                   4         4               bank tags of stages 11 to 14
============================ ========= =============== ===================================================

The 80 removed cells are all synthesized gates of the old subtractor and read mux; no repair, hold or clock cell
went. The legalizer placed all 163 new cells (at most 20.5 um from their start places) with every start cell locked.
The layout picture ``doc/layout_eco.png`` marks them.

Route
-----

The first route kept the clock nets' rules and ran a full global route before the detailed route. Its first
iteration had reached 1,422 markers at 80% after 18 minutes, against 621 at 30% and with memory at 20 GiB, much as
the earlier ECO of runs/eco_repair.rst had seen, and we stopped it. The route stage then took the rules off for the
detailed route, and the patch stage gave the touched nets guides by an incremental global route (281 nets, no
overflow). The router's iterations left 605, 46, 41 and then 0 markers, in 20.6 minutes with a peak of 20.5 GiB
(the router's own figure). A pin without access point did not occur.

We compared the final DEF with release 1.1's. Every one of the 396 nets with the tree's rule has the same shapes,
and all 997 patch shapes that the router had left on 280 of them are there; 313 of them are now written with
``TAPER`` on their paths, which is how the router writes a path routed without the rule. Sign-off's routing and drc
checks ran on this layout (below).

Repair
------

The extraction of the routed block read setup at SS -47.7 ps::

    Startpoint: u_fusion.centre_visible[0]$_DFF_P_
    Endpoint: u_fusion.partial_difference[12]$_DFF_P_
         2    1.8   23.4   46.0  667.4 ^ eco__90284_/Y (MAJx2_ASAP7_75t_R)
         ...                                 (13 more MAJx2 stages)
                                     -47.7   slack (VIOLATED)

The subtractor's cone came from synthesis as a ripple of RVT MAJ cells, without the repair that placement gave release
1.1's copy of it, and its capture clock arrives 58.8 ps before the launch. The first repair run swapped nothing: its
hold guard refused every swap because the worst hold was already 3.49 ps, under the guard's 3.5 ps. The guard now
keeps the worst hold where it started when that is under the aim. The second run moved 8 ECO cells and 2 scan-enable
buffers (``place5479``, ``place5268``, whose ICG ``SE`` pins the rerouted ``SE`` nets had taken to 11.2 and 14.9 ps)
one flavour faster, and one hold cell (``_72794_``) one slower::

    setup pass 1: 7 endpoints under 16.0 ps at SS
    setup pass 2: 0 endpoints under 16.0 ps at SS
    flavour repair: 10 cells to a faster flavour for setup, 0 for slew, 1 to a slower one for hold
    ECO passed: hold, setup, slew, capacitance and routing met

Figures
-------

=================================== =================== ========================== ===============================
Figure                              Release 1.1         ECO, development run       Target of release 1.2
=================================== =================== ========================== ===============================
setup WNS at SS, func               +16.6 ps            +16.6 ps                   not below +12.6 ps
hold WNS at SS, FF                  +7.8, +3.5 ps       +7.8, +3.5 ps              FF not below +3.0 ps
clk skew, registers, SS / FF        25.8 / 15.9 ps      27.3 / 15.9 ps             at most 30 / 20 ps
placed cells                        57,416              57,499                     n/a
cells added, removed, resized       n/a                 163, 80, 3                 n/a
cells moved                         n/a                 0                          0
nets rerouted (sign-off)            n/a                 698                        n/a
router markers                      0                   0                          0
bit slices                          1,684, 0.000 um     1,684, 0.000 um            unchanged
ECO stages (8 threads)              n/a                 cones 4 s, patch 23 s,     n/a
                                                        route 1,235 s, repair 202
                                                        s, final 271 s
=================================== =================== ========================== ===============================

The skew figures here are the stage report's over every ``clk`` register; ``scripts/clock_latency.tcl`` (``make
handoff-check``) was not run on this layout.

Repeatability
-------------

The ECO's stages ran twice from the same start, once by hand and once through ``make``, both at 8 threads:
``11_patch.odb``, ``12_route.odb`` and ``13_eco.odb`` are byte for byte the same. On the way, ``make`` reran release
1.1's ``10_eco`` stage (its script's header comment had changed) and got release 1.1's ``10_eco.odb`` byte for byte,
and the patch stage's digest check of the rebuilt ``6_final.odb`` against ``eco/start.digest`` passed.

Own checks and sign-off
-----------------------

The own checks ran on the ECO's layout: the floorplan and slice checks and the clock slew (48.6 ps worst at SS, 0 of
13,270 tree pins over 60 ps) passed, and ``SCAN SIM PASS: 16 chains, 695 clock cycles``. The four-state simulation
failed at first::

    ERROR ID read 564e4602, expected 564e4601
    XSIM FAIL: 1 errors

since ``tb/xsim_tb.sv`` is release 1.1's and checks the old ``ID``. ``eco/tb.patch`` now changes its ``ID`` too, and
``make xsim`` takes the patched copy for the ECO's layout; run so on the same netlist it gave ``XSIM PASS: no control
output unknown after reset``.

Sign-off of the ECO's layout ran with ``signoff/narooma_vnf_eco.toml`` (``--record``, into that checkout's
``runs/signoff.csv``, which is not committed) and passed::

    PASS  frozen       7 of 7 items passed, 203 s
            note: placement: frozen.except allows 80 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  gatesim      24 of 24 items passed, 964 s
    PASS  rtl          6 of 6 items passed, 990 s
    PASS  drc          3 of 3 items passed, 1028 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 39896 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS narooma_vnf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup slack 16.6 ps and hold slack 3.5 ps, power 56.085 mW on the workload at TT, 306,160 um of signal
wire, 8,280.1 um2 of cells, 53,895 synthesized cells, 354.29 Mpixel/s (354.23 by the corrected measure of
runs/release_1_2_again.rst) and 85 cycles of latency. The ``frozen`` figures are ``cells_added`` 163,
``cells_removed`` 80, ``cells_resized`` 3 (the three flavour swaps of start cells), ``cells_moved`` 0 and
``nets_rerouted`` 698. ``make`` exited 2 on the four-state simulation above.

Reports and hand-off
--------------------

With the commit that made ``make signoff`` the ECO's (5bc347e), ``make xsim hold-classes cell-classes path-report
handoff handoff-check`` ran in the same checkout on the ECO's layout and all passed (exit 0): ``XSIM PASS``, the
hand-off views written and read, ``GDS CHECK PASS``. From their reports:

- Hold buffers: 1,119, the same as release 1.1's (370 on scan links between leaves, 509 on register links between
  branches, 181 behind input ports, 59 at fakeram pins).
- Placed cells: 57,499 (50,994 synthesized, the 8 new registers among them, 2,893 repair buffers, 2,072 clock tree
  cells, 1,119 hold buffers, 266 port buffers and tie cells, 155 in the ECO's cones).
- Skew by ``scripts/clock_latency.tcl``: ``clk`` 27.3 ps at SS (386.9 to 414.1 ps) and 15.9 ps at FF over 8,590
  registers, ``pclk`` 6.6 and 6.0 ps over 196.
- The five worst setup paths at SS are at 16.6, 17.6, 18.5, 19.3 and 19.6 ps; the third is the ECO's subtractor,
  ``u_fusion.centre_visible[0]`` to ``u_fusion.partial_difference[12]``.

Not checked
-----------

- The clean-checkout release run: every figure here comes from the development checkout.
- The sign-off drc's other 246 windows, and the markers in rules that stock blocks break.
- Other thread counts than 8.

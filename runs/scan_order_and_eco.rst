Scan order and ECO
==================

Commit a014574 added the scan order by clock leaf to the clock tree stage and was run from the placed database of the
first whole sign-off run (the placement is unchanged). Figures come from the stage reports in
``build/narooma_vnf/`` (``7_cts.rpt``, ``8_grt.rpt``, ``9_route.rpt``, ``10_eco.rpt``). Timing at SS is setup, hold is
at FF, and every path through a fakeram is an estimate.

Scan order
----------

The stage printed::

    scan order: links between leaves 5794 before, 1451 after

========================== ======================== ========================
Figure                     First whole run          Scan order (a014574)
========================== ======================== ========================
cells after the tree       62,829                   59,715
hold buffers after route   6,529                    3,975 after the tree
hold buffers ending on SI  3,086                    768
utilization after tree     56.70%                   55.70%
setup WNS after tree       n/a                      -0.5 ps
hold WNS at FF after tree  n/a                      +8.6 ps
========================== ======================== ========================

The first column's tree count comes from the run of commit e750e57, whose clock tree stage stopped on a script that
was edited while it ran; its tree and repair had finished. Of the hold buffers left, 1,823 end on an ``INVx1`` in
front of a register input: they serve register-to-register paths with no logic, such as the delay lines that carry
Y and NIR from IN to passes 2 and 3, whose two registers sit behind different clock gates. The registers' clock
arrivals spread over 50 ps at SS and 34 ps at FF, and most of that spread lies inside the branches.

Route
-----

Global routing ended with no overflow and -5.2 ps of setup at SS after repair. Detailed routing started from 8,621
violations, was down to one after four iterations, and then spent about 40 minutes of iterations on it before the
router's 64th. The marker is the one of the first run::

    violation type: Metal Spacing
        srcs: inst:u_g2_stack.g_narrow.u_sram.u_macro net:u_g1_stack.g_narrow.u_sram.read_data\[0\]
        bbox = (95.4720, 78.8160) - (95.4960, 78.8640) on Layer M4

G1 stood on G2, and G1's ``rd_out[0]`` pin lies 48 nm above G1's lower edge (78.864 um against G2's top at
78.816 um), so the router's access to it cannot keep the M4 spacing to G2's obstruction. Rerouting the net cannot
mend that. Commit 80f031d therefore stands G1 0.48 um above G2 and stops the router at its 20th iteration.

Extracted in the ECO stage, the routed block had +12.6 ps of setup at SS and +1.7 ps of hold at FF.

ECO
---

The ECO stage inserted one hold buffer (the one endpoint under its 3 ps margin) and routed again the five nets on it
and the marker's net. The incremental detailed route then started with a whole-block pass: 865 violations after its
first iteration, 15 minutes, and 20 more for the second, as long as the router's own first iterations. Commits
2abad98 and f6b6442 therefore let the stage pass the routed database on unchanged when hold and setup are met and
the router left no marker, and stop its route at the 20th iteration too.

The ECO run was stopped there, since its route did not converge and the routed block already met hold without the
buffer. The cause of the 865 violations has not been found. The flow of commit a014574, which has no ECO stage,
then took the routed database through the final views, the GDS, the own checks and the whole sign-off run.

Sign-off
--------

``signoff run signoff/narooma_vnf.toml --record`` ended::

    SIGNOFF FAIL narooma_vnf (not signed off): 26 passed; failed: routing; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

The lock check is not applicable only because the run was made from a copy of the checkout outside the project's
folder. The one failure is the marker above. The figures were written to ``runs/signoff.csv``.

=============================== ================ ==================
Figure                          First whole run  Run of a014574
=============================== ================ ==================
checks failed                   12               1 (routing)
setup at SS                     +15.3 ps         +12.6 ps
hold at FF                      -2.3 ps          +2.7 ps
hold at SS / TT                 n/a              +20.0 / +12.3 ps
placed cells                    61,597           59,987
cell area                       8,557.2 um2      8,442.2 um2
signal wire                     280 mm           294 mm
static IR drop                  1.60% (preview)  1.61%
power                           55.2 mW          55.2 mW
router markers                  1                1
=============================== ================ ==================

The own checks on the final layout passed: floorplan and scan targets (after the fixes in ``runs/own_checks.rst``),
slices at 0.000 um for 1,684 registers, clock slew at most 51.3 ps at SS in both modes, utilization 55.83%, SLVT
10.8%, the shift simulation through all 16 chains (694 cycles) and the four-state simulation.

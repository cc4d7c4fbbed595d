G1 above G2: the signed-off run
===============================

Commit 80f031d stands G1 0.48 um above G2 and stops the router at its 20th iteration. ``make signoff`` ran from a
fresh clone into an empty build folder. The clone was brought forward to d13cf97 while the run went on (the ECO
stage's skip, the own checks), and no input of a stage changed after that stage had run, so the layout is the one
that d13cf97 builds. The own checks were run again on it with the floorplan check of ae24276 (below). Figures come
from the stage reports and from sign-off's ``report.json``. Every figure through a fakeram is an estimate.

Stages
------

=================== =========== ============== ============= ============ ==========================================
Stage               Cells       Setup at SS    Hold at FF    Utilization  Note
=================== =========== ============== ============= ============ ==========================================
placed              53,742      -4.0 ps        n/a           52.94%       ideal clocks, placement parasitics
clock tree          59,946      -2.9 ps        +9.1 ps       55.76%       scan order: 5,830 to 1,450 links
                                                                          between leaves; 485 balance buffers
global route        60,224      -13.6 ps       +10.8 ps      55.90%       no overflow
routed, extracted   60,224      +16.6 ps       +3.4 ps       55.90%       0 markers
=================== =========== ============== ============= ============ ==========================================

The detailed router went from 9,067 violations after its first iteration to 1,500, 944, 26, 8, 5, 5 and none after
the eighth, in 86 minutes on 8 threads (peak 22.6 GB). The marker between G1 and G2 of the earlier runs did not
appear. With hold, setup and routing clean, the ECO stage printed ``nothing to repair: the routed database is written
unchanged``.

Sign-off
--------

::

    SIGNOFF PASS narooma_vnf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had no locked folder beside the clone; from the project ``signoff run --only lock`` passes. record
wrote the run's figures to ``runs/signoff.csv``.

=============================== ======================= =======================
Figure                          Run of a014574          Run of d13cf97
=============================== ======================= =======================
checks failed                   1 (routing)             none
router markers                  1                       0
setup at SS, func / shift       +12.6 / +429.7 ps       +16.6 / +366.9 ps
hold at SS / TT / FF            +20.0 / +12.3 / +2.7 ps +10.3 / +10.2 / +3.4 ps
clk skew at SS                  46 ps                   43 ps
placed cells                    59,987                  60,224
signal wire                     294 mm                  295 mm
static IR drop                  1.61%                   1.61% (11.3 mV)
power                           55.2 mW                 55.3 mW
DRC markers not judged          39,783                  40,397
=============================== ======================= =======================

Own checks
----------

``make signoff`` ran the own checks of the Makefile of 80f031d, whose floorplan check failed on a wire of ``net5447``
in the notch, which the DEF does not have (``runs/own_checks.rst`` gives the decoder fault and its fix), and stopped
the remaining own checks. With the fix of ae24276, ``make -k final-checks scan-sim xsim`` on the same layout gave:

======================== ==========================================================================
Check                    Result
======================== ==========================================================================
floorplan and scan       all passed: 52.76% at the floorplan, notch empty, pin sides, macro
                         orientations, DET 8.046 um from the notch line, 16 chains holding all
                         8,781 flops with chain 15 alone on pclk, signals up to M7
bit slices               1,684 registers, worst 0.000 um
clock slew               **fails at SS**: 90.4 ps at ``clkbuf_0_g_chroma[13]...stage_clk/A``, 4 of
                         12,603 pins over 60 ps in both modes; 57.8 ps at TT, 52.4 ps at FF
utilization, SLVT        55.90% (56.35% with taps), SLVT 10.7%
scan shift simulation    ``SCAN SIM PASS: 16 chains, 694 clock cycles``
four-state simulation    ``XSIM PASS: no control output unknown after reset``
======================== ==========================================================================

The four pins over the limit are the output of the clock gate of ``g_chroma[13]`` and the input of the root buffer
of its tree (90.1 and 90.4 ps), and the inputs of two leaf buffers of ``g_third[5]`` (60.3 and 60.1 ps). The stage
moves each gate beside the buffer that roots its tree, but legalization left this one at (111.9, 35.4) um, under G2,
37 um from its buffer at (93.4, 54.0) um beside G2's west edge. Sign-off's own clock slew limit (60 ps at the
registers' clock pins at TT) passes at 25.5 ps. The miss stands in signoff/pending. A fix needs the clock tree stage
to check where legalization leaves each gate, and so a new run from the tree on; it was not made.

A change that keeps every footprint, and so every wire, was tried on a copy of the database with its SPEF: the gate
swapped to ``ICGx1_ASAP7_75t_SL`` and the ``g_third[5]`` root buffer to ``BUFx12_ASAP7_75t_SL``. The ``g_third[5]``
pins then came under 60 ps, but the gate's wire still reached 63.9 ps at SS, so the swap was not made in the flow.

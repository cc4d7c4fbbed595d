Release 1.2 through sign-off again
==================================

Three figures of the requirements were held too weakly after release 1.2. The SLVT share was printed by ``make
final-utilization`` but nothing failed on it, the workload run's throughput read high, and the planned size had been
restated at about 60,000 placed cells in place of the requirements' 50,000. None of the fixes touches the RTL, the
constraints, the flow or a layout stage's inputs:

- ``make final-vt-mix`` (``scripts/check_vt_mix.tcl``, part of ``make final-checks``) fails when SLVT cells are over
  35% of the cells. The bound sits in that script alone. It failed on a bad copy (runs/own_checks.rst).
- The workload run divided its N accepted beats by the N - 1 slot intervals they span, which reads high by N/(N - 1).
  It now divides the N - 1 beats after the first. The change is in ``eco/tb.patch``, since ``tb/`` stays as released,
  and a run that measures fewer than two beats fails (seen on a copy with the measurement off: ``BENCH FAIL ... 0
  input beats measured at full rate, the rate needs two``).
- The specification's Size section and the README give about 50,000 placed cells, and signoff/pending lists the miss
  as ``placed_cells``, a key of the project's own. Sign-off's lock check passes with the row.

The run
-------

We cloned commit 2f034a3 into a fresh checkout beside the lock (the limits), linked its ``build/`` to an empty folder
and ran ``make eco-gds`` on 8 threads (22:44 to 01:10 UTC). It built release 1.1's layout from synthesis, and the ECO
of release 1.2 on it. The machine held no earlier build. We then fast-forwarded the checkout to a426319, whose layout
inputs equal 2f034a3's and 5bc347e's, and ran ``make signoff`` (01:12 to 01:38 UTC). Every stage found its inputs
unchanged and kept its output, so the own checks and sign-off read the layout built above. ``signoff run
signoff/narooma_vnf_eco.toml --release``, ``make cell-classes``, ``make db-digest`` of the ECO's final database,
``make handoff`` and ``make handoff-check`` followed in the same checkout::

    VT MIX PASS: SLVT share 12.02 % (at most 35 %)
    SIGNOFF PASS narooma_vnf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narooma_vnf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed: floorplan and scan targets, bit slices (1,684 at 0.000 um), clock slew (48.6 ps at SS),
utilization, the SLVT share (6,914 SLVT, 13,575 LVT and 37,010 RVT of 57,499 cells), ``SCAN SIM PASS: 16 chains,
695 clock cycles`` and ``XSIM PASS``. ``make handoff`` and ``make handoff-check`` built and read every hand-off view
of this layout (exit 0, ``GDS CHECK PASS``), with ``clk`` skew 27.3 ps at SS and 15.9 ps at FF over 8,590 registers,
as in the release run.

Against the release run
-----------------------

The patch stage's own check held the rebuilt release 1.1 ``6_final.odb`` to ``eco/start.digest`` before the ECO
changed anything. The earlier run's ECO databases are not on this machine, so they were not compared byte for byte.
Every figure that sign-off recorded equals the release run's except the throughput, and so do the stage reports and
``make cell-classes``:

======================================================== ======================== ========================
Figure                                                   Release run of 5bc347e   This run (a426319)
======================================================== ======================== ========================
sign-off, release run                                    PASS 29, 30              PASS 29, 30
``bench_mpixel_per_s``                                   354.292                  354.233
SLVT share                                               12.0%, not checked       12.02%, checked
signoff/pending                                          empty                    ``placed_cells``
setup WNS at SS, hold WNS at SS, TT, FF                  +16.6, +7.8, +6.5, +3.5  +16.6, +7.8, +6.5, +3.5
power, workload at TT                                    56.09 mW                 56.09 mW
``frozen``: added, removed, resized, moved, rerouted     163, 80, 3, 0, 698       163, 80, 3, 0, 698
placed cells, synthesized cells                          57,499, 53,895           57,499, 53,895
``bench_stream_start_ns``, ``bench_stream_end_ns``       394.338, 17335.2         394.338, 17335.2
======================================================== ======================== ========================

The stream times give 6,001 slots of 3 cycles at 0.941 ns between the first and the last of 6,002 beats, so
6,001 / 16,940.862 ns = 354.23 Mpixel/s, one beat every three cycles. The ECO's final database now has a digest for
later runs to compare against (``make db-digest``: instances ``01021be8...``, nets ``36bca3f7...``, 57,882 wired
nets).

The stages took longer on this machine than in the release run: the detailed route 5,006 s against 4,213 s and the
ECO's route 1,237 s against 873 s, with peaks of 22.1 and 20.7 GiB against 20.7 and 19.9 GiB.

Not run or left open
--------------------

- ``make path-report`` and ``make hold-classes`` were not run again.
- The size stays a miss: 57,499 placed cells, 15% above the planned 50,000, and 53,895 synthesized, 8% above.
- Release 1.1's configuration keeps its own bench, which still reports 354.29 Mpixel/s for release 1.1's RTL.

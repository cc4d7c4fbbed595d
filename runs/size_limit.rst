Size check at the planned 50,000 cells
======================================

Sign-off's ``size`` check holds the synthesized netlist to 1.5 times the planned size that the limits give as
``cells``. The locked limits had ``cells = 100000``, so the check passed up to 150,000 synthesized cells, three times
the requirements' estimate of about 50,000. The locked limits now set ``cells = 50000`` and nothing else changed.
Commit 8f0e9fc copies them into ``signoff/narooma_vnf.limits.toml``. With the old copy in place, sign-off's lock
check failed on the ECO's configuration::

    FAIL  lock         0 of 1 items passed, 0 s
            fail files: 1 of 1 locked files are missing or changed: signoff/narooma_vnf.limits.toml

At 8f0e9fc, in a checkout beside the lock, we synthesized both configurations again with ``make eco-synth`` and
``make synth`` (163 s each) and ran ``signoff run signoff/NAME.toml --only lock,size -v`` on each, with its own
``--out``. Release 1.2's netlist equals the one of runs/release_1_2_again.rst but for the source paths in its
attributes, and release 1.1's equals it byte for byte.

::

    signoff 1.6d: narooma_vnf_eco (block, asap7)
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 24 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 50908 cells (at most 75000), buffers and ties aside; 50000 planned
    figures: synth_cells=53895 logic_cells=50908 registers=8786

    signoff 1.6d: narooma_vnf (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 22 s
            pass cells: 51040 cells (at most 75000), buffers and ties aside; 50000 planned
    figures: synth_cells=54058 logic_cells=51040 registers=8778

============================ ================ ================ ============ ============
Configuration                Synthesized      Counted by size  Bar before   Bar now
============================ ================ ================ ============ ============
release 1.2 (ECO)            53,895           50,908           150,000      75,000
release 1.1                  54,058           51,040           150,000      75,000
============================ ================ ================ ============ ============

The check counts cells without buffers and tie cells, and both netlists pass with 32% margin. The ``LANES`` = 3
netlist of the trial synthesis (70,505 cells) would also be under the new bar. The size target itself, about 50,000
placed cells, is still missed (57,499 placed in release 1.2) and stays in signoff/pending as ``placed_cells``.

Nothing that the flow reads changed, so no layout was built again. The clone of runs/release_1_2_again.rst, with its
build folder, was made again at commit fa542f2, and ``make signoff`` kept every stage from synthesis to the ECO's GDS
(``inputs unchanged``). Its own checks and the whole sign-off run then passed under the new limits, and the release
run after it too::

    VT MIX PASS: SLVT share 12.02 % (at most 35 %)
    SCAN SIM PASS: 16 chains, 695 clock cycles
    XSIM PASS: no control output unknown after reset
    SIGNOFF PASS narooma_vnf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS narooma_vnf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``runs/signoff.csv`` came out unchanged, so every recorded figure equals that of runs/release_1_2_again.rst. The
release run's ``record`` held the 20 figures to it. The hand-off views were not built again.

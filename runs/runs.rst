Runs
====

One row per run that decided something. Timing is setup at SS (0.63 V, 100 C) with 5% derates and the specification's
uncertainty. Before the clock tree the clocks are ideal and the parasitics are estimated from placement. Area is the
standard-cell area without taps, macros and fill.

=== ============ ============ =================== ========== ============ ======= ========= ===== =========== ========================
Run Commit       Stage        Cells               WNS (ps)   TNS (ps)     Hold    Overflow  DRC   Area (um2)  Record
=== ============ ============ =================== ========== ============ ======= ========= ===== =========== ========================
1   16f1e3c      synthesis    53,926 (LANES = 2)  n/a        n/a          n/a     n/a       n/a   7,063.8     Trial synthesis
1   16f1e3c      synthesis    70,505 (LANES = 3)  n/a        n/a          n/a     n/a       n/a   9,213.1     Trial synthesis
2   16f1e3c      global place 53,926 synthesized  -1,189.9   -2,908,129   not run n/a       n/a   7,789.5     First placement
3   16f1e3c      detailed     53,786              -1.2       -1.6         not run n/a       n/a   7,791.0     First placement
    (+ fanout)   place
4   13e8cf1      detailed     53,741              -3.5       -20.2        not run n/a       n/a   7,787.6     First placement
                 place
=== ============ ============ =================== ========== ============ ======= ========= ===== =========== ========================

Trial synthesis
===============

The plan leaves ``LANES`` open between 2 and 3 and sets it to the value whose cell count after the first synthesis is
nearer 50,000. Both values were synthesized from the same RTL (commit 16f1e3c) with the flow's settings: ORFS
synthesis at the SS corner, LVT first with RVT and SLVT allowed, no adder map, and DFFHQx4 excluded so that every flop
has a scan twin.

======== ======== ============= ======= ============ ========== ===========
LANES    Cells    Area (um2)    Flops   Clock gates  SLVT share Synthesis
======== ======== ============= ======= ============ ========== ===========
2        53,926   7,063.8       8,781   149          13.6%      166 s
3        70,505   9,213.1       11,213  219          11.3%      242 s
======== ======== ============= ======= ============ ========== ===========

``LANES`` = 2 is 8% above the planned 50,000 cells and ``LANES`` = 3 is 41% above, so the design ships with two lanes.
The lanes dominate the size: one lane is about 14,400 cells (its divider alone 2,800), the fusion unit about 15,400
(the 39-bit blend divider carries its 32-bit divisor through eight stages) and the chroma rescaler with its FIFO about
5,200. The specification's estimate of 12,000 flops was high: the design has 8,781.

The later RTL of commit 40cc32d synthesizes to 53,518 cells and 7,021.7 um2. The outline was sized from the
scan-swapped netlist of that synthesis (7,789.5 um2 of cells and 4,213.4 um2 of macros at 53% over the L), which gives
214.056 x 133.920 um with the notch from (139.104, 73.710).

Not run: a three-lane placement. The three-lane design also needs a 64-entry output FIFO to keep full rate, because
its two-cycle slot holds about 43 beats in flight against 32 credits. The RTL sets the depth from ``LANES``.

Narooma-VNF specification
=========================

Narooma-VNF fuses the luma of a visible YCbCr stream with a co-sited near-infrared (NIR) stream in a 4K camera SoC.
Both luma channels are split into base and detail by a three-iteration rolling guidance filter. The two detail layers
are blended by their local variances, and the chroma is rescaled by the change in luma. The block is one flat ASAP7 hard
macro, ``narooma_vnf``, with about 50,000 placed cells and four SRAM macros, closed at 0.941 ns (1.0625 GHz).

The ports, registers and the outcome of every race at them are in the interface document (Narooma-VNF interface). The
NumPy model in ``model/`` follows this document bit for bit, and the RTL follows the model.

Function
--------

The engine works on one stripe at a time. A stripe has W columns (9 to 256) and H rows. Each input pixel carries a
10-bit visible luma Y, a 10-bit chroma sample C and a 10-bit NIR sample N. We write I for either luma channel.

Rolling guidance filter
~~~~~~~~~~~~~~~~~~~~~~~

Each channel runs three passes over a 3x3 window. All pass outputs are unsigned 10.2 fixed point (12 bits).

- Pass 1 is the 1-2-1 Gaussian with spatial weights 1 (corner), 2 (edge) and 4 (centre):
  G1(p) = floor((sum k(q) I(q) + 2) / 4).
- Pass 2 uses guide G1 and pass 3 uses guide G2. Both filter the original input I. Each tap q of the window around p
  has the weight w(q) = k(q) T[idx(q)], where T is the 16-entry, 8-bit range table and
  idx(q) = min(15, abs(G(q) - G(p)) >> range_shift).
- With S = sum w(q) I(q) and W = sum w(q), the pass output is round-half-up(4 S / W) = floor((8 S + W) / (2 W)).
  When W = 0 the output is 4 I(p).
- Pass 1 is the same formula with every range weight equal to 1 (W = 16), which the lanes use.
- The base is B = G3, the pass-3 output, and the detail is D = 4 I - B, a signed 13-bit value.

Fusion
~~~~~~

For each channel the fusion unit forms the 3x3 detail variance, scaled by 81 so that it stays an integer:
V = 9 sum d(q)^2 - (sum d(q))^2, 31 bits unsigned. With VY and VN for the visible and NIR details:

- the blend factor is f = floor(256 VN / (VY + VN)) in unsigned 1.8, and f = 128 when VY + VN = 0;
- the fused luma is Yf = sat10((256 (Bv + Dv) + f (Dn - Dv) + 512) >> 10), where >> is an arithmetic shift (floor)
  of a signed 23-bit sum and sat10 clips to 0 and 1023.

Note that Bv + Dv = 4 Yv, so the visible luma Yv is recovered exactly from the detail stack.

Day mode
~~~~~~~~

A stripe whose configuration bank has ``nir_off`` = 1 (``CONTROL[4]``) uses f = 0 for every pixel, in place of both
cases above. Its fused luma is then Yf = sat10((1024 Yv + 512) >> 10) = Yv, the chroma ratio below is q = 512, and
C' = C, so every emitted beat equals the visible input beat at its place. The NIR samples are still filtered, and the
variances and the divider run as in night mode.

The RTL applies f = 0 by clearing the difference Dn - Dv that f multiplies, in the fusion unit's first pipeline stage,
and leaves the blend divider and its last stage as they are. The fused sum is the same as with f = 0 for every input.

Chroma rescaler
~~~~~~~~~~~~~~~

- The ratio is q = min(2047, floor(512 Yf / Yv)) in unsigned 3.9.
- q = 2047 when Yv = 0 and Yf > 0, and q = 512 when both are 0, so black pixels keep their chroma.
- The rescaled chroma is C' = sat10(512 + rha((q (C - 512)) / 512)), where rha rounds half away from zero:
  rha(x / 512) = sign(x) floor((abs(x) + 256) / 512).

Stripes and borders
~~~~~~~~~~~~~~~~~~~

A pass-k output at (r, c) needs the input within k rows and columns, and the fusion needs the detail within one more.
Every output therefore needs the input within four rows and columns, which the stripe overlap and the frame padding
supply. The engine emits rows 4 to H-5 and columns 4 to W-5 of each stripe. Values nearer the border are computed from
whatever the stacks hold and are never emitted.

Sizes
~~~~~

=================== ============ ===================================================
Quantity            Bits         Range
=================== ============ ===================================================
I, C                10 unsigned  0 to 1023
G1, G2, B           12 unsigned  0 to 4092 (10.2)
weight w            10 unsigned  0 to 1020
S                   22 unsigned  at most 4080 x 1023
W                   12 unsigned  at most 4080
D                   13 signed    -4092 to 4092
V                   31 unsigned  at most 80 x 4092^2, below 2^31
f                   9 unsigned   0 to 256
fused sum           23 signed    before the shift
q                   11 unsigned  0 to 2047
=================== ============ ===================================================

Schedule
--------

``LANES`` (2 or 3) sets the slot, 6/``LANES`` cycles. One stripe column enters per slot, and each slot holds six filter
evaluations (three passes of two channels).

============ ======= ===================================================================
``LANES``    Slot    Evaluations by lane and slot phase
============ ======= ===================================================================
2            3       lane 0: Y pass 1, 2, 3 in phases 0, 1, 2; lane 1: the same for N
3            2       lane 0: Y pass 1, Y pass 2; lane 1: Y pass 3, N pass 1; lane 2: N pass 2, N pass 3
============ ======= ===================================================================

``LANES`` = 2 is the shipped value (the trial-synthesis record in ``runs/`` gives both cell counts). With a 3-cycle slot
the engine sustains 1062.5 / 3 = 354.17 Mpixel/s (354.23 Mpixel/s at the 0.941 ns period of the constraints) against
the 354 Mpixel/s that 3840x2160 at 30 fps needs with stripe overlap and blanking. The margin is 0.05%, so the
sequencer must accept a beat in every slot in which one is offered. The workload run measures the rate as the beats
after the first, divided by the time from the first accepted beat to the last.

Event pipeline
~~~~~~~~~~~~~~

Every accepted beat (r, c) is an event, and every unit processes each event at a fixed number of slots after it. For
event (r, c):

====================== ============================================================================================
Stage                  Work
====================== ============================================================================================
IN stack               reads column c (rows r-4 to r-1), writes rows r-3 to r
pass 1                 window of I, rows r-2 to r, columns c-2 to c; gives G1(r-1, c-1)
G1 stack               reads column c-1 (rows r-3, r-2), writes rows r-2, r-1
pass 2                 window of I and G1, rows r-3 to r-1, columns c-3 to c-1; gives G2(r-2, c-2)
G2 stack               reads column c-2 (rows r-4, r-3), writes rows r-3, r-2
pass 3                 window of I and G2, rows r-4 to r-2, columns c-4 to c-2; gives B(r-3, c-3) and D
DET stack              reads column c-3 (rows r-5, r-4), writes rows r-4, r-3
fusion                 window of Dv and Dn, rows r-5 to r-3, columns c-5 to c-3; gives Yf(r-4, c-4)
chroma rescaler        C(r-4, c-4) from the IN read of event (r, c-4) by the chroma delay line; emits output (r-8, c-8)
                       of the output image, that is input (r-4, c-4)
====================== ============================================================================================

A stack is written only for a real column: G1 needs c >= 1, G2 c >= 2 and DET c >= 3. Window registers shift on every
event, so border values enter the windows and leave them without being emitted. An event emits an output only when
r >= 8 and c >= 8. It carries ``m_axis_tuser`` when r = 8 and c = 8, and ``m_axis_tlast`` when r >= 8 and c = W-1.
Each event also carries the configuration bank that was active when its stripe started. The lanes read the bank's
range table and shift, and the fusion load reads its ``nir_off``.

Latency
~~~~~~~

Output (r-4, c-4) leaves four rows and four columns after its own input beat, plus the pipeline. The table gives the
schedule of one event with ``LANES`` = 2, in cycles after the beat is accepted. A lane takes 12 cycles from evaluation
to result and the fusion unit 17.

====================== ====================================
Stage                  Cycles after the accepted beat
====================== ====================================
IN stack               read 1, capture 2, write 3
pass 1                 load 3, evaluate 4, result 16
G1 stack               read 15, write 17
pass 2                 evaluate 18, result 30
G2 stack               read 29, write 31
pass 3                 evaluate 32, result 44
DET stack              read 43, write 45
fusion                 load 45, result 62
output beat            about 73
====================== ====================================

Each pass costs 14 cycles, the lane's 12 and the stack's read and place in the slot. With the four columns (12
cycles) the workload run measures 85 cycles beyond four stripe rows, against the specification's 120.

Memories
--------

All four memories are single-port ASAP7 fakeram macros behind ``vnf_sram_256x128`` and ``vnf_sram_256x64``, addressed
by stripe column.

======= ===================== ================================================ ==================
Stack   Macro                 Word (oldest row in the low bits)                 Bits used
======= ===================== ================================================ ==================
IN      ``fakeram_256x128``   four rows of {N, C, Y}, 30 bits a row            120 of 128
G1      ``fakeram_256x64``    two rows of {G1 of N, G1 of Y}, 24 bits a row    48 of 64
G2      ``fakeram_256x64``    two rows of {G2 of N, G2 of Y}, 24 bits a row    48 of 64
DET     ``fakeram_256x128``   two rows of {Bv, Dn, Dv}, 38 bits a row          76 of 128
======= ===================== ================================================ ==================

Each stack has one accessor, the stage that produces its newest row. With a 3-cycle slot it reads the column in
phase 0, captures the word in its read register in phase 1 and writes the rotated word (oldest row dropped, newest row
added) in phase 2. With a 2-cycle slot the write lands in phase 1 of the next slot, after that slot's read. The path from
the read register through the rotation mux to ``wd_in`` has one cycle, so the read register, the newest-row register
and the mux sit in bit slices beside the macro's pins, and the newest row is registered there one cycle early.

The stacks rely on three properties of the macro: a write replaces the whole word, a read of the address being written
returns the old word, and ``rd_out`` is unknown after a cycle with ``ce_in`` low. ``ce_in`` is high only for the two
accesses and is held low while ``scan_en`` is 1. The platform's Verilog model of the fakeram ORs a write into the
stored word, so ``sim/`` holds the project's own model with exactly the three properties. It is named as the macro's
model for sign-off and used in every simulation. The fakeram Liberty is typical-only, so every timing figure through a
macro is an estimate, and the constraints derate the macros by 10%.

Units
-----

============================ ========================== ====================================================
Unit                         Module                     Job
============================ ========================== ====================================================
input formatter, sequencer   ``vnf_input_sequencer``    handshake, slot phase, column and row counts, width,
                                                        framing errors, output credits, events
filter lanes                 ``vnf_filter_lane``        one evaluation a cycle: windows, range index,
                                                        weights, nine products, sums, divider
line stacks                  ``vnf_line_stack``         one stack: read, row rotation, write back (four
                                                        instances)
fusion unit                  ``vnf_fusion``             detail windows, variances, blend factor, fused luma
chroma rescaler              ``vnf_chroma_rescaler``    ratio divider, rescale, output FIFO and stream
APB register file            ``vnf_apb_regs``           registers, shadow, commit handshake, two banks, status
divider                      ``vnf_divider``            pipelined restoring divider, one result a cycle
wrappers                     ``vnf_sram_256x128``,      macros, ICGs and synchronizers
                             ``vnf_sram_256x64``,
                             ``vnf_clock_gate``,
                             ``vnf_sync``,
                             ``vnf_reset_sync``
============================ ========================== ====================================================

All units use synchronous resets on control state only (valid bits, counters, state, configuration). Data registers
have no reset. Register groups of 16 bits or more that share an enable are clocked through ``vnf_clock_gate``, whose
test enable is ``scan_en``.

Four dividers form the critical paths: one in each lane, one for the blend factor and one for the chroma ratio. They
are one module, ``vnf_divider``, with its widths and the quotient bits resolved per stage as parameters.

Clocks and resets
-----------------

- ``clk`` clocks about 12,000 flip-flops and the four macros, mostly through ICGs (``ICGx1_ASAP7_75t_R`` in
  ``vnf_clock_gate``) per pass window, stack register group and pipeline stage.
- ``pclk`` clocks only the APB register file and its half of the crossings.
- Each reset is synchronized in its own domain by ``vnf_reset_sync`` (two stages) and drives synchronous resets.
  ``test_mode`` selects the pin in place of the synchronizer.
- The shadow registers take a second reset, two ``pclk`` cycles behind the first, so that the commit request falls
  before the shadow changes.

Crossings
~~~~~~~~~

All crossings use ``vnf_sync`` (two flip-flops) on levels.

============================ ============== ========================================================================
Signal                       Direction      Scheme
============================ ============== ========================================================================
commit request               pclk to clk    four-phase request; the shadow it qualifies is frozen while it is high
commit acknowledge           clk to pclk    four-phase acknowledge
shadow (133 bits)            pclk to clk    qualified by the synchronized request, copied into the idle bank
status clear request         pclk to clk    four-phase request with a 3-bit mask held while it is high
status clear acknowledge     clk to pclk    four-phase acknowledge
error flags (3)              clk to pclk    sticky levels
busy                         clk to pclk    level
configured                   clk to pclk    level, falls on a clk reset; its falling edge sets ``config_lost``
============================ ============== ========================================================================

The pixel domain copies the shadow in the first cycle in which the synchronized request is high, no copy has been made
for it yet, and the idle bank serves no stripe tail. It then raises the acknowledge. It drops a waiting request when
the synchronized level falls. A bank serves a tail for 100 cycles after the swap that retired it, which exceeds the
longest path from an accepted beat to its last use of the bank, the fusion load at cycle 45 (47 with ``LANES`` = 3).

RTL freeze
----------

The RTL is frozen at commit 262d8a2, the last commit that changed ``rtl/`` or ``sim/``. Any later change to it needs a
reason from a report, a review or a failing test, and the commit names that reason. The outline in
``flow/outline.tcl`` is fixed from the same point and does not grow.

One change has followed. Sign-off's rtl check found three registers with a constant input, which it could prove only
by random cycles: bit 25 of the lane dividers' numerator, whose four 23-bit row sums stay below 2^25, and bit 9 of the
ratio divider's first remainder, which a 19-bit numerator never sets. Commit 924c3e9 narrows the lane numerator to 25
bits and registers only the remainder bits that the numerator can set. The function is unchanged.

Release 1.2 makes the one functional change after release 1.1: day mode (``CONTROL[4]``, ``nir_off``) and the ``ID``
value 0x564E4602. Day mode lets software pass the visible stream through unchanged for chosen stripes while the NIR
sample stays on the stream, and the new ``ID`` tells software which revision it drives. The change is made as an ECO on release 1.1's layout,
so ``rtl/`` and ``tb/`` stay as released and the change is the patch set in ``eco/``, which the Makefile applies to a
copy (doc/physical.rst, ECO of release 1.2).

Size
----

The block is planned at about 50,000 placed cells. Release 1.2 has 57,499 placed cells (``make cell-classes`` on its
final database, taps, fill and macros aside), 15% above that figure, from a synthesized netlist of 53,895 cells, 8%
above. The difference is an open miss (signoff/pending, ``placed_cells``).

============================================== ========
Cells                                          Count
============================================== ========
synthesized (53,895 before placement)          50,994
timing and design repair buffers               2,893
clock tree: trunk, leaves, balance and splits  2,072
hold buffers                                   1,119
port buffers and tie cells                     266
cells of the release 1.2 ECO                   155
total                                          57,499
============================================== ========

The two-lane datapath already synthesizes 8% above the estimate (trial synthesis record in ``runs/``). Placement and
repair replace about 3,000 of the synthesized buffers with their own, and the clock tree, the hold buffers and the port
buffers add the rest.

Narooma-VNF interface
=====================

``narooma_vnf`` takes a 4:2:2 visible YCbCr stream with a co-sited NIR sample on one AXI4-Stream port and returns fused
4:2:2 YCbCr on another. Software sets the range-weight table, the range shift and the day mode over APB3 and commits them to
the pixel domain. This document gives everything that is seen at the ports and registers. The arithmetic is in the specification.

Ports
-----

============================ ===== ====== ==================================================================
Port                         Dir   Width  Description
============================ ===== ====== ==================================================================
``clk``                      in    1      pixel clock, 1.0625 GHz (0.941 ns)
``rst_n``                    in    1      pixel-domain reset, active low, asynchronous at the pin
``s_axis_tdata``             in    30     [9:0] Y, [19:10] chroma (Cb on even columns, Cr on odd), [29:20] NIR
``s_axis_tvalid``            in    1      input beat valid
``s_axis_tuser``             in    1      start of frame (first beat of a stripe)
``s_axis_tlast``             in    1      end of row
``s_axis_tready``            out   1      input beat accepted when high with ``s_axis_tvalid``
``m_axis_tdata``             out   20     [9:0] fused Y, [19:10] rescaled chroma
``m_axis_tvalid``            out   1      output beat valid
``m_axis_tuser``             out   1      first output beat of a stripe
``m_axis_tlast``             out   1      last output beat of a row
``m_axis_tready``            in    1      output beat taken when high with ``m_axis_tvalid``
``pclk``                     in    1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                  in    1      APB-domain reset, active low, asynchronous at the pin
``apb_paddr``                in    12     byte address, word aligned
``apb_psel``                 in    1      APB select
``apb_penable``              in    1      APB access phase
``apb_pwrite``               in    1      APB write
``apb_pwdata``               in    32     write data
``apb_prdata``               out   32     read data, valid in the access phase
``apb_pready``               out   1      high in every access phase outside reset (no wait states)
``apb_pslverr``              out   1      error response, valid with ``apb_pready``
``scan_en``                  in    1      scan shift enable, 0 in functional mode
``test_mode``                in    1      test mode, 0 in functional mode
``scan_in``                  in    16     scan chain inputs
``scan_out``                 out   16     scan chain outputs, 0 until the chains are stitched
============================ ===== ====== ==================================================================

Both streams follow AXI4-Stream. A beat transfers in a rising ``clk`` edge where valid and ready are both high. The
engine never drops ``m_axis_tvalid`` or changes ``m_axis_tdata``, ``m_axis_tuser`` or ``m_axis_tlast`` while a beat waits
for ``m_axis_tready``. ``s_axis_tready`` does not depend on ``s_axis_tvalid`` in the same cycle, and no path leads from
``m_axis_tready`` to ``s_axis_tready`` within one cycle.

``pclk`` may stop while no APB access, commit or status clear is in flight. The streams run on without it.

Input stream
------------

A frame is sent as vertical stripes. Each stripe arrives as a frame of its own, row by row, left to right.

- The first beat of a stripe carries ``s_axis_tuser`` = 1. The last beat of every row carries ``s_axis_tlast`` = 1.
- The stripe width W is the length of its first row, 9 to 256 columns. Every later row must have W beats.
- The stripe height H is not sent and has no upper limit. A stripe ends when the next start of frame is accepted.
- Neighbouring stripes share eight columns. The four border columns on each side of a stripe, which it does not emit,
  are interior columns of its neighbour. The front end pads the frame borders by four replicated rows and columns, and
  the engine emits only the interior of a stripe.
- Column parity counts from the first column of the stripe. Chroma is Cb on even columns and Cr on odd columns.

``s_axis_tready`` is high in the same cycle of every slot (every three cycles with ``LANES`` = 2) unless the engine is
in reset or holds no output credit. Without a credit it stays low only when the next beat of the row would produce an
output, and a start of frame offered there waits too. Beats that need no credit still flow. The engine accepts one beat
in each slot in which a beat is offered. It never inserts an idle slot at a row end, at a stripe change or at a commit.

Output stream
-------------

Each stripe of W columns and H rows gives an output image of W-8 columns and H-8 rows, the interior columns 4 to W-5 of
rows 4 to H-5. A stripe with fewer than 9 rows gives no output.

- Output row R, column c holds the fused luma and rescaled chroma of input row R+4, column c+4 of the stripe.
- ``m_axis_tdata[19:10]`` keeps the input's chroma order, so the first output column of every row carries Cb.
- ``m_axis_tuser`` is 1 on the first output beat of a stripe, ``m_axis_tlast`` on the last beat of every output row.

An output beat is produced when the input beat four rows below and four columns to its right is accepted. The pipeline
then takes a fixed number of cycles. With ``m_axis_tready`` held high and full-rate input, the latency from an input beat
to the output beat of the same row and column is at most 4 W 6/``LANES`` + 120 cycles.

The output FIFO holds 32 beats (64 with ``LANES`` = 3). The engine keeps one credit for each free FIFO entry and
accepts a beat that will produce an output only while it holds a credit. A beat can be accepted against a freed credit
at the third ``clk`` edge after the output transfer that frees it, or later. Beats that produce no output (rows 0 to 7
and columns 0 to 7 of a stripe) need no credit. When ``m_axis_tready`` is low for long, the input therefore stalls,
and no beat is ever lost.

Framing errors
--------------

The engine checks every row against the stripe's width and keeps the last good state until the next start of frame.

================ =================================================================== ==============================
Error            Condition                                                           Status bit
================ =================================================================== ==============================
width error      first row of a stripe has fewer than 9 or more than 256 beats        ``STATUS.width_error``
row error        a later row ends before W beats, or its beat W-1 has no end of row   ``STATUS.row_error``
start-of-frame   ``s_axis_tuser`` on a beat that is not the first of a row            ``STATUS.sof_error``
================ =================================================================== ==============================

- The beat that shows the error and every later beat of that stripe are accepted and discarded. That beat is a
  ``tlast`` before column W-1, beat W-1 of a later row without ``tlast`` (a long row and a missing end of row are
  the same error), a first-row ``tlast`` before column 8, or beat 255 of a first row without ``tlast``.
- Outputs that depend only on beats accepted before the error are still emitted. The output row in progress is
  therefore cut short without ``m_axis_tlast``. The next accepted start of frame starts a new stripe normally.
- A start of frame in mid-row sets ``sof_error`` and starts a new stripe with that beat as its column 0, row 0. The
  interrupted stripe raises no flag of its own.
- While beats are being discarded, after an error or before the first start of frame after reset, a start of frame
  starts a stripe and raises no flag. Beats before the first start of frame are accepted and discarded.
- A beat with both ``s_axis_tuser`` and ``s_axis_tlast`` starts a stripe whose first row has one beat, which is a
  width error.

Registers
---------

All registers are 32 bits wide on ``pclk``. Fields not listed read as 0 and ignore writes.

======== ============== ===== =================================================================================
Offset   Name           Type  Fields
======== ============== ===== =================================================================================
0x000    ``ID``         RO    [31:0] 0x564E4602
0x004    ``CONTROL``    RW    [3:0] ``range_shift``, default 4; [4] ``nir_off`` (day mode), default 0
0x008    ``COMMIT``     RW    [0] ``pending``: write 1 to commit the shadow registers, reads 1 until the commit completes
0x00C    ``STATUS``     mixed [0] ``width_error`` W1C, [1] ``row_error`` W1C, [2] ``sof_error`` W1C,
                              [3] ``config_lost`` W1C, [8] ``busy`` RO, [9] ``clear_pending`` RO
0x010    ``RANGE0``     RW    range weights 0 to 3, entry 4k+i in bits [8i+7:8i]
0x014    ``RANGE1``     RW    range weights 4 to 7
0x018    ``RANGE2``     RW    range weights 8 to 11
0x01C    ``RANGE3``     RW    range weights 12 to 15
======== ============== ===== =================================================================================

The default range weights are 255, 247, 225, 192, 155, 117, 83, 55, 35, 20, 11, 6, 3, 1, 1 and 0, for entries 0 to 15.
``CONTROL`` and ``RANGE0`` to ``RANGE3`` are shadow registers. They take effect only through a commit.

A stripe whose bank has ``nir_off`` = 1 is fused with f = 0 (specification, Day mode): every beat it emits equals the
visible input beat four rows below and four columns to its right, luma and chroma. The NIR samples are still taken, and
the stream's timing, throughput and latency are the same in both modes. ``nir_off`` is committed, swapped and held like
the range table and shift, so it changes only at a stripe's start of frame.

Every access completes in its first access phase. ``apb_pslverr`` is 1, and nothing is written, for:

- any address above 0x01C;
- a write to ``ID``;
- a write to ``CONTROL`` or ``RANGE0`` to ``RANGE3`` while ``COMMIT.pending`` is 1 (the shadow is frozen);
- a write of 1 to ``COMMIT.pending`` while it is 1;
- a write with any of ``STATUS`` bits [2:0] set while ``STATUS.clear_pending`` is 1.

A read of an address above 0x01C returns 0 with ``apb_pslverr`` = 1.

Status
~~~~~~

- ``width_error``, ``row_error`` and ``sof_error`` are kept in the pixel domain and read through synchronizers. A read
  whose setup phase starts at the third ``pclk`` edge after the beat that shows the error, or later, returns the flag
  unless a clear is pending. Writing 1 to any of them starts a clear of those flags, shown by ``clear_pending``. While
  it is pending the flags read the values they had at the clearing write, so an error or a ``clk``-domain reset after
  the write shows only once the clear has completed. An error whose beat is accepted within two ``clk`` cycles after
  the clearing write may be cleared with it, and a later one is kept. ``clear_pending`` falls within 7 ``pclk`` cycles
  of the write, or of the release of ``rst_n`` when a ``clk``-domain reset holds the clear, as for a commit.
- ``config_lost`` is set when the pixel domain has been reset after it had taken a commit. Software then commits again.
  Writing 1 clears it, unless the same write is refused with ``apb_pslverr``. ``rst_n`` sets ``config_lost`` at the
  third or fourth ``pclk`` edge after it falls, and a clearing write that completes at that edge leaves it set.
- A write of 0 to ``COMMIT`` is ignored and is not an error.
- ``busy`` is high while an accepted beat still owes its output beat. It passes the same synchronizer as the error
  flags, with the same delay.

Commits
-------

A commit copies the shadow registers into the pixel domain's idle configuration bank. The pixel domain has two banks.
A stripe uses the bank that was active when its start of frame was accepted, to its last output beat.

1. Software writes ``COMMIT`` = 1. ``pending`` rises and the shadow is frozen.
2. The pixel domain copies the shadow into its idle bank as soon as that bank no longer serves the tail of an earlier
   stripe, and acknowledges. This needs no input traffic.
3. ``pending`` falls once the acknowledge has been seen and withdrawn. The shadow may then be written again.
4. The banks swap when the next start of frame is accepted, so that stripe and all later ones use the new settings.

A commit whose ``pending`` bit has fallen before a start-of-frame beat is offered applies to that stripe. A second
commit copied before any start of frame replaces the first in the idle bank, so the latest commit wins. The copy never
happens in the cycle of an accepted start of frame. A commit that
is still pending when a start of frame is accepted applies either to that stripe or to the next one; the order is free,
and the bench accepts both. A second commit right after a bank swap waits until the previous stripe's last pixel has
reached the fusion unit, which takes at most 100 cycles.

The handshake is bounded. ``pending`` falls within 7 ``pclk`` cycles of the write of ``COMMIT`` = 1, or of the end
of the tail when the copy waits for one, or of the release of ``rst_n`` when a ``clk``-domain reset interrupts the
commit. A read of ``COMMIT`` whose setup phase starts at the seventh ``pclk`` edge after that point, or later, returns
0. With ``clk`` at 1.0625 GHz and ``pclk`` at 100 MHz, we count ``pclk`` edges from the edge that completes the write
(edge 0):

- The request is raised at edge 1, once the APB side has found no earlier acknowledge high.
- The request passes the two-stage synchronizer into ``clk``, the copy is made and the acknowledge is registered within
  five ``clk`` cycles (4.7 ns), one of them a start-of-frame cycle in which no copy is made. The acknowledge is high
  before edge 2.
- The acknowledge is synchronized at edges 2 and 3, and the request is withdrawn at edge 4.
- The acknowledge falls within four ``clk`` cycles, is synchronized at edges 5 and 6, and ``pending`` falls at edge 7.

After a tail the acknowledge rises within two ``clk`` cycles of the tail's end, and after a reset within four cycles of
the release of ``rst_n``. Either is less than a ``pclk`` cycle, so the first or second ``pclk`` edge captures it and
``pending`` falls by the seventh.

Resets
------

Each reset is synchronized in its own domain and clears the control state of that domain alone.

=============== ================================================================== =========================
Reset           Clears                                                             Minimum length
=============== ================================================================== =========================
``rst_n``       input framing, pipeline valid bits, output FIFO and credits, both  48 ``clk`` cycles and
                configuration banks (to the defaults), error flags, commit         4 ``pclk`` cycles
                acknowledge
``presetn``     shadow registers (to the defaults), commit request and             4 ``pclk`` cycles
                ``pending``, ``config_lost``, status clear request
=============== ================================================================== =========================

- During ``clk``-domain reset ``s_axis_tready`` and ``m_axis_tvalid`` are low, and output beats in flight are lost.
  ``m_axis_tready`` and ``s_axis_tvalid`` are ignored then, so backpressure during a reset has no effect.
  Both fall within two ``clk`` cycles of ``rst_n`` falling. The first beat may be accepted in the first slot after the
  synchronized reset ends, and the engine then waits for a start of frame.
- During ``pclk``-domain reset ``apb_pready`` is low, so no APB access completes. It falls within two ``pclk`` cycles
  of ``presetn`` falling, and rises two ``pclk`` cycles after the synchronized reset ends, once the shadow reset is
  over, so that a write in the first access after reset is kept.
- A ``clk``-domain reset alone returns both banks to the defaults. A commit in flight when ``rst_n`` falls is copied
  again after the release if its acknowledge had not yet been seen, and is otherwise lost with the banks. ``pending``
  falls within the commit bound either way, and a lost commit sets ``config_lost``.
- A ``pclk``-domain reset alone leaves the pixel domain's banks and traffic untouched. The commit request falls first
  and the shadow returns to its defaults two ``pclk`` cycles later. A commit that the pixel domain had not yet copied is
  then dropped; one that it had copied swaps in at the next start of frame. The copy is never of a default or mixed
  shadow. ``pending`` reads 0 after the reset, but a new commit waits until the old acknowledge has fallen. With the
  minimum ``presetn`` the request falls one ``pclk`` edge after the synchronized reset and its acknowledge is back low
  two edges later, while ``apb_pready`` stays low until two edges after the synchronized release. The wait is
  therefore over before any access completes, and the commit bound holds. A status clear in flight when ``presetn`` is
  asserted may or may not take effect.
- The minimum lengths cover the synchronizers in both directions, so that ``config_lost`` is seen for every
  ``clk``-domain reset after a commit while ``pclk`` runs.
- When ``rst_n`` and ``presetn`` overlap, ``config_lost`` may read 0 or 1, so software commits again after ``presetn``.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1, both clocks run at 100 MHz, and the
16 chains shift from ``scan_in`` to ``scan_out``. ``test_mode`` = 1 takes each reset from its pin in place of its
synchronizer. The macros' chip enables are held low while ``scan_en`` is 1.

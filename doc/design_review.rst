Design review
=============

Each finding of the design review came with a concrete failing case against the plan, and the plan was changed as the
table says. The last column names the test or run that shows the fix.

======= ========= ====================================================== ====================================================== ==================================================
Finding Severity  Failing case                                           Fix                                                    Covered by
======= ========= ====================================================== ====================================================== ==================================================
R1      high      The platform's fakeram model ORs a write into the      The stacks' reliance on the macro is written down      ``make sram-model-test`` (overwrite, old data on
                  stored word. Column 10 of IN written with Y = 0x155    (whole-word write, old data on a read of the address   read-during-write, X after ``ce_in`` low) passes,
                  and then 0x2AA reads 0x3FF, and a stack that starts    being written, unknown ``rd_out`` after ``ce_in``      and fails on the platform's model. Every bench run
                  unknown stays unknown wherever a written bit is 0.     low). ``sim/`` holds our own model with exactly these  on RTL, and sign-off's gatesim on the routed
                                                                         properties, and sign-off names it as the macro model.  netlist (runs/first_signoff.rst).
R2      high      A commit copied only at an accepted start of frame     Two configuration banks. A request fills the idle      Bench runs ``commit`` and ``workload``.
                  hangs software that polls ``pending`` before it        bank at once and is acknowledged. The banks swap at
                  starts the stream, and back-to-back stripes filtered   the next accepted start of frame, every event
                  the previous stripe's last pixels with the new table.  carries its bank, and a request waits while the idle
                                                                         bank still serves a tail.
R3      medium    Yf = sat10(Bv + Dv + f (Dn - Dv)) mixed scales:        Yf = sat10((256 (Bv + Dv) + f (Dn - Dv) + 512) >> 10)  Model test ``test_fused_luma_scaling``; bench
                  Bv = 2000, Dv = 0, Dn = 4, f = 128 gave 2512 in place  with a signed 23-bit sum and a floor shift.            bit-exact in every run.
                  of 501.
R4      medium    A ``clk`` reset alone left the active table at its     Both banks return to the defaults on a ``clk`` reset,  Bench runs ``reset_clk`` and ``reset_handshake``.
                  defaults while APB still read the committed table,     and ``config_lost`` on ``pclk`` tells software to
                  and a reset between copy and acknowledge reported a    commit again.
                  lost commit as done.
R5      medium    Yv = 0 and Yf = 0 gave q = 2047, so a black pixel      q = 512 when Yv and Yf are both 0. q = 2047 stays for  Model test ``test_black_pixel_keeps_chroma``;
                  with C = 520 came out at 544.                          Yv = 0 with Yf > 0.                                    bench run ``content``.
R6      medium    0.15 um2 a cell underestimated the area: 12,000 scan   The outline is sized from the summed cell area of the  ``make check-floorplan`` in CI (utilization).
                  flops at 0.3645 um2 alone fill 58% of that budget, so  scan-swapped netlist.
                  the first floorplan would start near 58%.
R7      medium    DET's top 30 pins lie above the foot. With its pin     DET stands at least 5 um west of the notch line over   Floorplan check in CI (setback). Global route at
                  edge on the notch line they could neither be reached   its full height.                                       DET without overflow, and detailed route with no
                  nor given hold buffers.                                                                                       marker at DET (runs/scan_order_and_eco.rst).
R8      note      The size ceiling of 100,000 cells lets synthesis       No change. ``LANES`` is set to the value nearer         runs/trial_synthesis.rst
                  reach 150,000 cells unnoticed.                         50,000 cells, and the README reports the synthesized
                                                                         and placed counts.
R9      note      The throughput goal has 0.07% margin. One idle slot    The sequencer accepts a beat in every slot in which    Bench run ``workload``, ``FIGURE mpixel_per_s``.
                  in about 1,500 cycles fails it.                        one is offered.
S1      high      A ``pclk`` reset while a commit waits for a stripe     The commit request is reset first and the shadow two   Bench run ``reset_handshake``: ``presetn`` at 24
                  tail drops the request and resets the shadow on the    ``pclk`` cycles later, and the pixel domain drops a    points around the end of the tail wait, the next
                  same edge. The pixel domain still sees the request     waiting request when its synchronized level falls.     stripe exact with the old or the committed table.
                  for two cycles and can copy a default or mixed shadow
                  into the idle bank, which is then swapped in with
                  ``config_lost`` clear.
======= ========= ====================================================== ====================================================== ==================================================


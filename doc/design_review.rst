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
R8      note      The size ceiling of 100,000 cells let synthesis reach  The limits plan 50,000 cells, so sign-off's ``size``   runs/trial_synthesis.rst; sign-off's ``lock`` and
                  150,000 cells unnoticed.                               check fails a synthesized netlist above 75,000.        ``size`` on release 1.2's netlist
                                                                         ``LANES`` is set to the value nearer 50,000 cells,     (runs/size_limit.rst).
                                                                         and the README reports the synthesized and placed
                                                                         counts.
R9      note      The throughput goal has 0.07% margin. One idle slot    The sequencer accepts a beat in every slot in which    Bench run ``workload``, ``FIGURE mpixel_per_s``.
                  in about 1,500 cycles fails it.                        one is offered.
S1      high      A ``pclk`` reset while a commit waits for a stripe     The commit request is reset first and the shadow two   Bench run ``reset_handshake``: ``presetn`` at 24
                  tail drops the request and resets the shadow on the    ``pclk`` cycles later, and the pixel domain drops a    points around the end of the tail wait, the next
                  same edge. The pixel domain still sees the request     waiting request when its synchronized level falls.     stripe exact with the old or the committed table.
                  for two cycles and can copy a default or mixed shadow
                  into the idle bank, which is then swapped in with
                  ``config_lost`` clear.
======= ========= ====================================================== ====================================================== ==================================================


Release 1.2 change
------------------

The plan for day mode and the new ``ID`` (the RTL patch, the model, the bench cases, the crossing entry and the ECO's
method) was reviewed the same way before the ECO was built. The review found no fault in the RTL or the model. It
worked the bank timing through (a commit can first change a bank in cycle 103 after the swap's beat, and the old
stripe's last fusion load is at cycle 42, 45 with ``LANES`` = 3), clearing Dn - Dv against f = 0 for every input, the
resets of each domain alone, refused writes and test mode, and it ran the patched RTL with ``LANES`` = 2 and 3. A
mutant that read the active bank in place of the event's bank failed the ``day_mode`` run at beat 210 of its first
stripe. The findings were in the ECO's method and in the bench.

======= ========= ====================================================== ====================================================== ==================================================
Finding Severity  Failing case                                           Fix                                                    Covered by
======= ========= ====================================================== ====================================================== ==================================================
D1      high      The ECO route kept the clock nets' non-default rule.   The rules come off for the ECO's detailed route and    The ECO's route stage, which fails on any marker,
                  Read back from the database, their wires are checked   go back on the nets after it, with the wires as the    and sign-off's routing and drc on the ECO's layout
                  against double spacing, which gave an earlier ECO on   router leaves them (no copies). A pin without access   (runs/release_1_2.rst).
                  this block 865 markers that never converged            point (DRT-1231) is retried, three attempts at most.
                  (runs/eco_repair.rst); copies of the wires put back
                  lost the router's patch shapes and failed drc
                  (runs/release_1_1_candidate.rst).
D2      medium    A new flop put behind the nearest chain member could   Each new flop joins its chain right behind its clock   Shift-mode hold at FF in the ECO's verdict and in
                  sit on another leaf net than that member. The chains   neighbour, whose leaf net it takes, so both of its     sign-off; ``make scan-sim`` on the ECO's netlist.
                  are ordered leaf by leaf so that no link captures      scan links stay on one leaf.
                  later than it launches, and such a link could miss
                  hold in shift by up to the 15.9 ps of skew at FF.
D3      medium    The ECO's bench was still release 1.1's: the ``ID``    ``eco/tb.patch`` changes the ``ID``, the ``CONTROL``   Sign-off's bench on the patched RTL: 12 of 12 runs
                  check, the ``CONTROL`` read-back of 0x7 and a missing  mask and read-back, and adds the ``day_mode`` run.     pass.
                  ``day_mode`` run failed all twelve runs.
D4      note      Every net the patch touches is routed again, the new   The ECO is extracted and timed again in a session of   The ECO's verdict and ``make handoff-check``
                  flops' leaf clock nets among them, so those leaves'    its own, and the skew is measured on its final         (``scripts/clock_latency.tcl``) against release
                  arrivals move after the tree's trim.                   layout.                                                1.1's 25.8 ps at SS and 15.9 ps at FF.
D5      note      A ``rst_n`` reset that lands after the copy and        The reset case of the ``day_mode`` run resets the      Bench run ``day_mode``; run ``reset_handshake``
                  before ``pending`` falls lets the request copy again   pixel domain with no commit in flight. The reset       for resets inside a handshake.
                  after the reset if its acknowledge had not yet been    inside a handshake keeps its own run, which accepts
                  seen. Otherwise the commit is lost with the banks and  either outcome as the interface allows.
                  ``config_lost`` is set. The next stripe can therefore
                  be in day mode or not.
D6      note      The cone script stopped only on zero new or changed    ``eco/registers.txt`` lists every added register and   The ECO's cone stage (8 added, 17 changed).
                  registers, so a name that differs between the two      each changed pattern; a register new by name and not
                  syntheses would go unnoticed until equivalence.        listed, or an entry that matches nothing, stops it.
======= ========= ====================================================== ====================================================== ==================================================

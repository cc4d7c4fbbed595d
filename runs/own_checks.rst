Own checks on bad inputs
========================

Each check that the project writes was run once on an input made wrong on purpose, to show that it fails. The bad
inputs were made in scratch copies and are not committed.

======================== ====================================================== ==========================================
Check                    Bad input                                              What it printed
======================== ====================================================== ==========================================
``make check-floorplan`` placed database with DET moved to 3 um from the        exit 1, the notch objects, the DET setback
                         notch line, a buffer in the notch and a signal wire    and the M8 shape listed
                         on M8 there
``make check-floorplan`` outline file with a wrong notch height                 exit 1 on utilization, notch height,
                                                                                objects in the notch and the keep-out
``make check-floorplan`` no database                                            exit 1
``make ci-flow``         the SDC without the ``m_axis`` output delays           fails on 25 unconstrained endpoints
``make sram-model-test`` the platform's fakeram models in place of ``sim/``     ``FAIL read during write returns the old
                                                                                word``, ``0 passed, 1 failed``
``make scan-sim``        netlist copy with one SI input of chain 7 cut          ``ERROR chain 7: chain ends at _05084_
                                                                                without reaching scan_out[7] after 299
                                                                                flops``, ``SCAN SIM FAIL: 101 errors``
``make scan-sim``        netlist copy with SI inputs of chains 3 and 4 swapped  ``ERROR chain 4: scan_out known (1) after
                                                                                273 cycles, before its length 573``
``make scan-sim``        netlist copy with one flop of chain 5 moved to         ``ERROR chain 5: cycle 576 scan_out 1,
                         ``pclk``                                               expected 0``, ``SCAN SIM FAIL: 7 errors``
``make xsim``            netlist copy with the reset of the sequencer's slot    ``ERROR 48.461 ns clk edge: s_axis_tready
                         phase counter tied inactive                            x``, ``XSIM FAIL: 800 errors``
``clock_slew.tcl``       routed database with the ``BUFx12`` leaf of 24 lane    ``24 of 12533 tree pins over 60 ps``,
                         registers swapped for ``HB1xp67``, first routed run    worst 159.7 ps, exit 1
``check_slices.tcl``     routed database with one window register moved by      ``report_slices: 2.160 um exceeds 1.0 um``,
                         2.16 um, first routed run                              exit 1
``make final-floorplan`` routed database with the SI pin of one chain 2 flop    ``FAIL chain 2 does not reach scan_out[2]``,
                         moved onto chain 3's ``scan_in`` net                   ``FAIL chain 3 does not reach``, exit 1
``make final-floorplan`` routed database of commit d13cf97 with a net whose     ``FAIL 2 objects in the notch, first wire of
                         second path runs on M4 inside the notch                bad_notch_net on M4``, exit 1
``hold_classes.tcl``     placed database of d13cf97, without hold buffers       ``hold_classes: no hold buffers``, exit 1
``hold_classes.tcl``     routed database of d13cf97, its chain list reversed    ``...read_data[64]...QN to ...[65]/SI
                                                                                is no link of the scan chains``, exit 1
``path_report.tcl``      ``CORNER=typical``                                     ``CORNER must be slow (setup) or fast
                                                                                (hold)``, exit 1
``clock_latency.tcl``    constraints without clocks                             ``the constraints define no clock clk``,
                                                                                exit 1
``make handoff-check``   the abstract of d13cf97's first hand-off, which        ``obstruction on LVTN reaches into the
                         obstructs the whole die box                            notch``, exit 1
bench commit bound       bench copy with the bound at 6 ``pclk`` cycles         every run fails at its first commit:
                                                                                ``COMMIT.pending reads 1 ... it must
                                                                                fall within 6``
ECO stage verdict        routed database of a014574 (G1's marker that no        ``ECO FAILED: 1 router markers``, exit 1
                         route mends)
``cts.tcl`` gate check   placed database of a9a13d4, the bound on a gate's      ``clock tree: u_apb_regs.g_bank\[1\]...
                         distance to its root at 1 um in place of 5             u_icg stands 2.2 um from its root buffer,
                                                                                over 1.0 um``, exit 1
``cts.tcl`` balance      placed database of a9a13d4, nested entries and trunk   ``branch balance: the latest clk arrival
                         sinks balanced as they stand                           rose from 404.6 to 470.5 ps``, exit 1
``read_gds.py``          release 1.0's hand-off GDS (0982578)                   ``GDS CHECK FAIL: macro cell
                                                                                fakeram_256x128 empty; macro cell
                                                                                fakeram_256x64 empty; layer 31/0 not
                                                                                in the kit's list``, exit 1
``read_gds.py``          that GDS with a box on 999/0, with the top cell        ``layer 999/0 not in the kit's list``;
                         renamed, and with the ``clk`` label removed            ``no top cell narooma_vnf``; ``1 signal
                                                                                pins without a label: clk``, exit 1
``gds_abstracts.py``     a macro name that is not in the GDS, cells already     ``GDS ABSTRACTS FAIL: macro cell
                         filled, a LEF that is truncated or has no ``SIZE``     fakeram_512x8 not in 6_final.gds`` and
                                                                                one reason for each other input, exit 1
``db_digest.py``         a database that is missing, not a database, or a       exit 1 without a report; a truncated
                         truncated ``.odb``                                     ``.odb`` crashes OpenROAD's reader (139)
``check_vt_mix.tcl``     placed database of the release 1.2 flow (6_place)      ``VT MIX FAIL: SLVT share 47.47 % over 35
                         with 20,000 LVT and RVT cells swapped to their SLVT    %``, exit 1. The same database unchanged:
                         twins                                                  ``VT MIX PASS: SLVT share 10.37 %``
======================== ====================================================== ==========================================

On the placed database of commit b8c69e1 ``make scan-sim`` passed all 16 chains in 150 s and ``make xsim`` passed in
38 s (800 ``clk`` and 76 ``pclk`` cycles, 8 output beats). Not tried: a ``clk`` flop placed inside the ``pclk`` chain.

The first try of the clock slew check on a bad input passed: it walked the tree only through buffers, inverters and
clock gates, so the pins behind the ``HB1xp67`` were never read. It now walks through every cell that is not a
register or a macro, and fails as listed. Both runs used the first routed database of ``runs/first_signoff.rst``.

On the routed database of commit a014574 the floorplan check first failed on good input: it took the wire
encoding's virtual-wire opcode for a layer, and it traced the chains only from SI to QN, while the routed chains
pass through port and hold buffers. It now walks through buffers and inverters between links and fails when a link
reaches more than one SI pin. The bad-input row above was run on that database.

On the routed database of commit d13cf97 the notch test then reported a wire of ``net5447`` in the notch, which the
DEF shows nowhere near it: the decoder placed the first X of each path at the previous path's Y, and continued a
junction from the last point read rather than from the point it names. It now reads an X followed by a Y as one
point and starts a junction or short from its named point, as the database's own decoder does, and still fails on
the net drawn into the notch.

The GDS read passes on release 1.0's layout once the GDS stage leaves out the notch's placement blockage and the
hand-off copy carries the fakeram abstracts: one top cell ``narooma_vnf`` equal to the abstract (214.056 x 133.920
um, with its DIEAREA outline on 235/0), four fakeram instances with 760 and 395 shapes in their two cells, 177 of 177
signal pins labelled on their pin shapes (40/2 and 50/2), and 48 layers, all of them the kit's. Streamed that way,
release 1.0's GDS differs from the released one only in the missing 31/0 shape, and sign-off's drc and lvs passed on
it (``signoff run --only drc,lvs`` on the layout of 0982578).


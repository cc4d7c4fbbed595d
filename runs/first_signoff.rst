First whole sign-off run
========================

The first routed database came from the back-end scripts of commit 4073883 with changes to the clock tree stage that
were not yet committed (the macro leaf buffers and the split long leaves, which commit e750e57 then committed), on
the placed database of commit 13e8cf1. The run table lists it under 4073883. Detailed routing took 78 minutes on 8 threads and left one marker.
``make signoff`` then ran the whole ``signoff run signoff/narooma_vnf.toml`` on it in 12 minutes.

Results
-------

=============== ======== ==================================================================================
Check           Verdict  Line from the run
=============== ======== ==================================================================================
rtl, equiv,     ERROR    Yosys: cannot add cell clock_balance_06179, because a signal with the same name was
structure,               already created
crossings,
power, ir,
gatesim
parasitics      FAIL     ``424 of 62467 loaded nets have no or partial parasitics``, every one a balance net
electrical      FAIL     ``slew/func/SS: 3 pins over; worst ...remainder_q[9]$_SDFF_PP0_/D 2.865 ns``
electrical      FAIL     ``port_buffers: 38 ports meet logic with no buffer or pad between``
slack           FAIL     ``hold/func/FF: -0.002312 ns ... s_axis_tvalid to u_input_sequencer.state[2]$_DFF_P_/D``
routing         FAIL     ``rules/Metal_Spacing/M4: 1 ... u_g2_stack.g_narrow.u_sram.u_macro and
                         u_g1_stack.g_narrow.u_sram.read_data[0]``
record          ERROR    ``runs/signoff.csv has no row for narooma_vnf``
=============== ======== ==================================================================================

Seventeen checks passed, among them bench, coverage, mutants, lvs, drc, grid, placement, macros, clocks, sdc and
corners. Setup slack at SS was +15.3 ps.

Diagnosis and fixes
-------------------

- The branch balance named each buffer and its output net alike (``clock_balance_N``). Sign-off writes the netlist
  from the database and Yosys refuses a cell whose name a net already has, so every netlist check stopped, and the
  extracted nets of those names could not be matched. The buffers and nets now take the prefixes ``clkbuf_`` and
  ``clknet_`` (commit e750e57).
- Synthesis left one ``TIELOx1`` for all 95 constant inputs across the die, which gave the 2.9 ns slew on three
  constant register inputs. The clock tree stage now gives each load a tie cell of its own (``repair_tie_fanout``).
- The 38 ports without a buffer get one each from ``buffer_ports`` before the tree.
- The hold miss and the router's marker were left to the new ECO stage on the routed database (commit 510b3e7).
- ``make signoff`` now runs sign-off with ``--record``, which writes ``runs/signoff.csv``.

With the balance nets renamed in a copy of the database, the checks that had stopped were run again
(``--only crossings,equiv,rtl,structure,power,ir,gatesim,parasitics,slack,electrical``). equiv, rtl, structure,
gatesim, parasitics, power and ir passed. crossings failed with 278 crossings that had no entry, and the entries in
``signoff/narooma_vnf.toml`` were written from its drafts: both reset synchronizers, the commit and clear handshakes,
the status levels, and the shadow table, shift and clear mask as data qualified by the synchronized requests. A
second run of crossings alone then passed 8 of 8 items. The static drop, fed at the 46 VDD and 33 VSS points of the
assumed bump array (``scripts/bump_sources.tcl``), was 1.60% (11.2 mV) against the specification's 2%, at 55.2 mW of
which the fakerams take 28.0 mW. The fakeram power is only what its Liberty and the specification's macro figures
state, so power and drop are estimates.

Hold buffers
------------

The database carried 6,529 hold buffers. Following each buffer string to its load showed 3,086 of them ending on an
SI pin. The chains were stitched by location before the tree, so 5,794 of their 8,765 links joined flops on different
leaves, often behind different clock gates. A typical link ran from ``u_g2_stack.newest_row[2]`` (clock arrival
203.0 ps at FF) to ``g_lane[0].u_lane.u_divider.quotient[5]`` (235.7 ps) through four ``BUFx2``. Commit a014574
orders every chain leaf by leaf after the tree, which left 1,451 such links on the same database.

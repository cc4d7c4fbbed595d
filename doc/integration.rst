Integration notes
=================

``narooma_vnf`` is delivered as one flat hard macro on an L-shaped outline. These notes list what the SoC must provide
and what it can assume. The ports and registers are in the interface document, and the floorplan derivation is in the
physical design notes.

Placement in the SoC
--------------------

- The outline is a 1.6:1 rectangle whose northeast corner, 35% of the width by 45% of the height, belongs to the ISP
  statistics block. The notch is a keep-out on every layer of the macro, power grid included, so the statistics block
  may use all of it.
- The input stream pins are on the west edge, facing the ISP front end. The output stream pins are on the east edge
  below the notch, and the scaler sits across the die, so its route is budgeted at 470 ps of the 941 ps period.
- APB, both clocks, both resets and the test pins are on the south edge. The notch edges carry no pins.

Clocks and resets
-----------------

================ ============ ===================================================================================
Pin              Frequency    Notes
================ ============ ===================================================================================
``clk``          1.0625 GHz   pixel clock; the macro's tree is balanced to its registers, and the port budgets count
                              from their mean arrival
``pclk``         100 MHz      asynchronous to ``clk``; the block has its own synchronizers
``rst_n``        n/a          asynchronous at the pin, synchronized inside; minimum length in the interface document
``presetn``      n/a          as ``rst_n``, for the APB domain
================ ============ ===================================================================================

In scan shift both clocks run at 100 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. The 16 chains shift from
``scan_in`` to ``scan_out``. The ``pclk`` domain has a chain of its own.

Timing budgets
--------------

All budgets hold at SS, 0.63 V, 100 C with 5% on-chip variation, and hold is also met at FF.

=================== ===================== ==================================================================
Interface           Budget inside         Reference
=================== ===================== ==================================================================
``s_axis_*``        565 ps of 941 ps      376 ps of input and output delay outside, from the mean clock arrival
``m_axis_*``        471 ps of 941 ps      470 ps outside
``apb_*``           5.5 ns of 10 ns       4.5 ns outside, on ``pclk``
=================== ===================== ==================================================================

The fakeram Liberty views are typical-only, so every figure through a macro is an estimate, and the constraints derate
the macros by 10%.

Power
-----

- The supply enters on M9 at the SoC's bump sites, one every 50 um for each rail. This is an integration assumption,
  and the static IR-drop analysis of the block uses exactly these feed points.
- The block's own static drop is limited to 2% of the supply per rail. The SoC's share of the drop comes on top, since
  the drops of the two levels add.
- The SRAM power in the analysis is 3 mW for each 256x64 macro and 5 mW for each 256x128 macro.
- Signals use M1 to M7. M8 and M9 carry only the power mesh.

Software
--------

After power-up software programs ``CONTROL`` and ``RANGE0`` to ``RANGE3``, writes ``COMMIT`` = 1 and polls until
``COMMIT.pending`` reads 0. The commit needs no pixel traffic. A stripe started after that uses the new settings.
If ``STATUS.config_lost`` is found set, the pixel domain has been reset and software commits again.

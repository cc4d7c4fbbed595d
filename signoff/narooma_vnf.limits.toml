kind = "block"
kit = "asap7"
cells = 50000                      # the planned size: about 50,000 placed cells (requirements)

[timing]

[[timing.clock]]                   # pixel clock, functional
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]                   # APB clock, functional
name = "pclk"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]                   # pixel clock, scan shift
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]                   # APB clock, scan shift
name = "pclk"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]                    # input stream from the ISP front end
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]                    # output stream to the scaler
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]                    # APB3 on pclk
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[limits]
ir_drop_pct = 2

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]                           # sustained input pixel rate, workload run
figure = "bench_mpixel_per_s"
min = 354

[[goal]]                           # input-to-output latency beyond four stripe rows
figure = "bench_latency_over_rows_cycles"
max = 120

[[goal]]                           # outline fixed at RTL freeze: the L's 214.056 um x 133.920 um bounding box
figure = "die_area_um2"
max = 28667

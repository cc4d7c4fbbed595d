# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "narooma_vnf.sdc: unknown mode $mode"
}

# CLOCKS
set clk_period [expr {$mode eq "shift" ? 10000 : 941}]
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram Liberty has a typical view only, so the macros carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# TEST INPUTS
# Sign-off holds scan_en and test_mode at 0 in func and at 1 in shift. The flow
# reads this file without SIGNOFF_MODE and leaves both free, so that the shift
# paths get hold repair together with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test_value [expr {$mode eq "shift" ? 1 : 0}]
  # Scan shift enable, static within each mode
  set_case_analysis $test_value [get_ports scan_en]
  # Reset bypass of the synchronizers, static within each mode
  set_case_analysis $test_value [get_ports test_mode]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# input stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$pixel -max 376 $stream_inputs
set_input_delay {*}$pixel -min 0 $stream_inputs
set_output_delay {*}$pixel -max 376 [get_ports s_axis_tready]
set_output_delay {*}$pixel -min 0 [get_ports s_axis_tready]

# output stream
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_output_delay {*}$pixel -max 470 $stream_outputs
set_output_delay {*}$pixel -min 0 $stream_outputs
set_input_delay {*}$pixel -max 470 [get_ports m_axis_tready]
set_input_delay {*}$pixel -min 0 [get_ports m_axis_tready]

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$bus -max 4500 $apb_inputs
set_input_delay {*}$bus -min 0 $apb_inputs
set_output_delay {*}$bus -max 4500 $apb_outputs
set_output_delay {*}$bus -min 0 $apb_outputs

# test ports
# Chain 15 holds the pclk registers, the other chains the clk registers.
set test_budget [expr {0.3 * $clk_period}]
set pixel_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$pixel -max $test_budget $pixel_scan_in
set_input_delay {*}$pixel -min 0 $pixel_scan_in
set_output_delay {*}$pixel -max $test_budget $pixel_scan_out
set_output_delay {*}$pixel -min 0 $pixel_scan_out
set_input_delay {*}$bus -max $test_budget [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max $test_budget [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[15]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$pixel -max $test_budget $test_controls
set_input_delay {*}$pixel -min 0 $test_controls
if {![info exists ::env(SIGNOFF_MODE)]} {
  # Only the flow sees paths from the free test inputs to output ports (through
  # the reset bypass), and in a sign-off mode each input is a constant. They
  # have no timing, and into pclk outputs no clk bound could be met.
  set_false_path -from $test_controls -to [all_outputs]
  # Once the tree is built, their input delay into the pclk domain counts from
  # the mean arrival of clk, which the clk to pclk bound does not subtract as
  # it ignores clock latency. The sign-off modes have no such path.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_false_path -from $test_controls -to [get_clocks pclk]
  }
}

# RESETS
# rst_n and presetn are asynchronous at the pins and have no input delay. Into
# registers (the first synchronizer stage, and every reset register through the
# test_mode bypass) one clk period bounds the wire from the pin.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_n presetn}] -to [all_registers -data_pins]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS
# pclk to clk: commit and clear requests into vnf_sync, and the shadow and clear
# mask that the synchronized request qualifies. The data is held while the
# request is high, and one clk period keeps it ahead of the two synchronizer stages.
set_max_delay -ignore_clock_latency 941 -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# clk to pclk: acknowledges, error flags, busy and configured, all levels into
# vnf_sync. One clk period is far inside the pclk period.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

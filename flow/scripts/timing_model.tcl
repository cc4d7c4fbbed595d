source flow/scripts/platform.tcl
source $::env(OUTLINE)

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output. The functional constraints are read without the input
# driving cell, which the model would otherwise count into every arc.
set corner $::env(CORNER)
set handoff $build/handoff
file mkdir $handoff
read_db $build/6_final.odb
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [corner_libraries [dict get {slow SS fast FF typical TT} $corner]] $macro_libs] {
  read_liberty $lib
}

set channel [open $::env(SDC)]
set constraints [read $channel]
close $channel
set removed [regsub -all -line {^\s*set_driving_cell .*$} $constraints "" constraints]
if {$removed == 0 || [string first set_driving_cell $constraints] >= 0} {
  error "timing_model: $::env(SDC) has no single-line set_driving_cell to leave out"
}
set undriven $build/.${design}_undriven_$corner.sdc
set channel [open $undriven w]
puts $channel $constraints
close $channel

# The SPEF goes in again after the constraints, whose set_load it must follow.
read_spef $build/6_final.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $undriven
file delete $undriven
read_spef $build/6_final.spef
set_clock_latency -source 0 [all_clocks]
set model $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# SUPPLY PINS AND AREA
# The model lists VDD and VSS as signal inputs. They become supply pins, as
# in the abstract, and the area is that of the L rather than of the cells.
set channel [open $model]
set text [read $channel]
close $channel
set voltage [expr {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts] ? $volts : ""}]
if {$voltage eq ""} {
  error "timing_model: $model has no nom_voltage"
}
foreach {rail type} {VDD primary_power VSS primary_ground} {
  set pattern [string map [list RAIL $rail] {pin\("RAIL"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
  set supply [string map [list RAIL $rail TYPE $type] {pg_pin("RAIL") {
      pg_type : TYPE;
      voltage_name : RAIL;
    }}]
  if {![regsub $pattern $text $supply text]} {
    error "timing_model: $model has no plain pin $rail to make a supply pin"
  }
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
set area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
if {![regsub {area : [0-9.]+} $text [format "area : %.3f;" $area] text]} {
  error "timing_model: $model has no cell area"
}
foreach clock {clk pclk} {
  if {![regexp [string map [list CLOCK $clock] {pin\("CLOCK"\) \{[^\}]*clock : true;}] $text]} {
    error "timing_model: $model has no clock pin $clock"
  }
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "timing_model: [file tail $model] at $corner, supplies $voltage V and 0 V, area [format %.1f $area] um2"

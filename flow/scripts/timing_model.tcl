source flow/scripts/platform.tcl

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
regsub -all -line {^\s*set_driving_cell .*$} $constraints "" constraints
set undriven $handoff/.${design}_undriven.sdc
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
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib

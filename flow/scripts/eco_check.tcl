source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/slice_report.tcl
source flow/scripts/timing_report.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

# ECO VERDICT
# The flavour ECO (flow/scripts/eco.tcl) times its swaps incrementally. Its
# result is timed here again in a session of its own, from the database as
# written and the routed block's extraction, which still holds since no wire
# changed. The stage fails on a hold slack under the 3 ps kept at any corner,
# setup at SS under the routed block's WNS, or any pin over the kit's slew or
# capacitance limits; the database keeps its interim name then.
set block [open_stage $build/10_eco_swapped.odb {slow fast} 1]
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_eco_start.spef
}
set channel [open $build/10_trim.setup]
set setup_need [expr {max([string trim [read $channel]], 0.0)}]
close $channel
set hold_keep [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 3.0}]

set report [open $build/10_eco.rpt a]
puts $report "\nECO result, timed in a session of its own (extracted parasitics)"
report_timing_figures $block $report
report_slices $block $build/10_eco.slices
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $build/10_eco.hold

set hold [sta::worst_slack -min]
set setup [sta::worst_slack -max -scene slow]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts $report [format "max slew violations %d, max capacitance violations %d" $slews $caps]
set faults {}
if {$hold < $hold_keep} { lappend faults [format "hold WNS %.2f ps, under %.1f ps" $hold $hold_keep] }
if {$setup < $setup_need} { lappend faults [format "setup WNS %.2f ps at SS, under the routed block's %.2f ps" $setup $setup_need] }
if {$slews} { lappend faults "$slews pins over their slew limit" }
if {$caps} { lappend faults "$caps pins over their capacitance limit" }
if {[llength $faults]} {
  puts $report "\nECO FAILED: [join $faults {, }]"
  close $report
  puts [exec cat $build/10_eco.rpt]
  error "eco: [join $faults {, }]; $build/10_eco_swapped.odb kept for inspection"
}
puts $report "\nECO passed: hold, setup, slew and capacitance met, no wire changed"
close $report
puts [exec cat $build/10_eco.rpt]
file rename -force $build/10_eco_swapped.odb $build/10_eco.odb

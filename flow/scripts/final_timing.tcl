source flow/scripts/platform.tcl
source flow/scripts/timing_report.tcl

# One corner a session, as sign-off times it, with the extracted parasitics
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
read_db $build/6_final.odb
set block [ord::get_db_block]
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [corner_libraries [dict get {slow SS fast FF typical TT} $corner]] $macro_libs] {
  read_liberty $lib
}
# The port budgets are resolved with the parasitics in place, and the SPEF
# goes in again after the constraints, whose set_load it must follow.
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $build/6_final.spef

set report [open $build/6_final_${mode}_$corner.rpt w]
puts $report "$mode mode at the $corner corner (extracted parasitics)"
report_timing_figures $block $report
close $report
puts [exec cat $build/6_final_${mode}_$corner.rpt]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 \
  > $build/6_final_${mode}_$corner.setup
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 \
  > $build/6_final_${mode}_$corner.hold

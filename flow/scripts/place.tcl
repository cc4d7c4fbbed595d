source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/slice_report.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

set block [open_stage $build/5_global_place.odb slow]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# LEGALIZE
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# CHECKS
check_macros $block
check_supplies $block
check_constraints {rst_n presetn}

# REPORT
estimate_parasitics -placement
set report [open $build/6_place.rpt w]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (SS, placement parasitics, ideal clocks)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_cell_figures $block $report
close $report
puts [exec cat $build/6_place.rpt]
report_slices $block $build/6_place.slices
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/6_place.endpoints
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $build/6_place.paths

write_db $build/6_place.odb

source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/slice_report.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/repair.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

set block [open_stage $build/7_cts.odb {slow fast} 1]

# LAYER ADJUSTMENTS
# The share of each layer's tracks that global routing leaves to the detailed
# router. At a flat 0.25 the block used 30% of M2, 22% of M3, 17% of M4 and
# under 13% above, so the lower layers, crowded with pin access, keep more
# room and the routes move up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# ROUTE
# global_route stops when any overflow is left. Pin access is left to the
# detailed router, which computes it again anyway (3.5 minutes).
utl::teeStringBegin
global_route -congestion_report_file $build/8_grt.congestion -congestion_iterations 100 -verbose
set route_log [utl::teeStringEnd]
estimate_parasitics -global_routing
set report [open $build/8_grt.rpt w]
puts $report "global route (global route parasitics)"
foreach line [split $route_log \n] {
  if {[regexp {^(M\d|Total)\s.*/} $line]} { puts $report $line }
}
report_timing_figures $block $report

# REPAIR
# Legalization and the incremental route took back 12 ps of setup on the first
# run, so the repair here keeps a margin.
set setup_margin 10
global_route -start_incremental
repair_clocked $setup_margin
legalize_around_tree $block
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build/8_grt_repair.congestion -verbose
set route_log [utl::teeStringEnd]
global_connect
check_placement -verbose

# CHECKS
check_macros $block
check_supplies $block
check_constraints {rst_n presetn}

# REPORT
estimate_parasitics -global_routing
puts $report "\nafter repair (global route parasitics)"
foreach line [split $route_log \n] {
  if {[regexp {^(M\d|Total)\s.*/} $line]} { puts $report $line }
}
report_timing_figures $block $report
report_cell_figures $block $report
close $report
puts [exec cat $build/8_grt.rpt]
report_slices $block $build/8_grt.slices
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/8_grt.endpoints
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $build/8_grt.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $build/8_grt.hold

write_db $build/8_grt.odb

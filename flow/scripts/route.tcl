source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/slice_report.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

read_db $build/8_grt.odb
set block [ord::get_db_block]

# FILL
# Every row is filled before detailed routing, decap cells included, so that
# the router sees their M1 shapes.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The first two routed runs were down to one marker after four iterations and
# then spent 40 minutes on it to the router's 64th. The stage stops at the
# 20th and leaves what remains to the ECO stage, which routes those nets again.
detailed_route -output_drc $build/9_route.drc -output_maze $build/9_route.maze -verbose 1 -droute_end_iter 20
set markers [detailed_route_num_drvs]

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check only confirms that.
check_antennas -report_file $build/9_route.antenna

# CHECKS
check_macros $block
check_supplies $block

# REPORT
set report [open $build/9_route.rpt w]
puts $report "router markers $markers"
report_cell_figures $block $report
close $report
puts [exec cat $build/9_route.rpt]
report_slices $block $build/9_route.slices

write_db $build/9_route.odb
if {$markers > 0} {
  utl::warn DRT 9001 "the detailed router leaves $markers markers, see $build/9_route.drc"
}

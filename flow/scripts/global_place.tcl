source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/pins.tcl
source flow/scripts/scan.tcl
source flow/scripts/slice_report.tcl
source $::env(OUTLINE)

set block [open_stage $build/4_slices.odb slow]

# PLACEMENT
# A first pass without the pins lets them follow their cells, then the
# timing-driven pass. The scripted slices are FIRM and stay where they are.
set density 0.70
global_placement -skip_io -density $density
place_io $block
global_placement -timing_driven -routability_driven -density $density

# SCAN CHAINS
scan_stitch $block
place_io $block

# CHECKS
global_connect
check_macros $block
check_supplies $block 0
check_constraints {rst_n presetn}
estimate_parasitics -placement
set report [open $build/5_global_place.rpt w]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps (SS, placement parasitics, ideal clocks)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
puts [exec cat $build/5_global_place.rpt]
report_slices $block $build/5_global_place.slices

write_db $build/5_global_place.odb

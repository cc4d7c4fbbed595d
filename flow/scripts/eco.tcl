source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/slice_report.tcl
source flow/scripts/timing_report.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

set block [open_stage $build/9_route.odb {slow fast} 1]

# EXTRACTED PARASITICS
# The routed block is timed as sign-off times it, from its own extraction
# (flow/scripts/extract.tcl, run before this session) at both corners.
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_eco_start.spef
}
set report [open $build/10_eco.rpt w]
puts $report "routed (extracted parasitics)"
report_timing_figures $block $report

# NOTHING TO REPAIR
# With hold and setup met and no router marker, the routed database goes on
# unchanged, since every incremental route takes as long as the router's first
# iterations on the whole block. The hold margin below applies only once a
# repair runs.
# A hold target above zero (ECO_HOLD_TARGET, in ps) sends a database that is
# clean to the repair path as well, to try that path on a finished layout.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.0}]
set hold_margin [expr {max(3.0, $hold_target)}]
set markers_before 0
if {[file exists $build/9_route.drc]} {
  set drc [open $build/9_route.drc]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} { incr markers_before }
  }
  close $drc
}
if {[sta::worst_slack -min] >= $hold_target && [sta::worst_slack -max] >= 0 && $markers_before == 0} {
  puts $report "\nnothing to repair: the routed database is written unchanged"
  close $report
  puts [exec cat $build/10_eco.rpt]
  report_slices $block $build/10_eco.slices
  write_db $build/10_eco.odb
  exit
}

# START POINT
# Every cell keeps its master and place unless the repair changes it.
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Fill comes out first, so that new and resized cells can take its place. Hold
# keeps a small margin for the few picoseconds that the block loses in flat
# timing at the top. Setup is repaired only where it fails.
remove_fillers
global_route -start_incremental
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin

# PLACE THE CHANGES
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# NETS TO ROUTE AGAIN
# Every signal net on a new, resized or moved cell, and every net that the
# detailed router left a marker on
proc destroy_wires {net} {
  if {[$net getSigType] in {POWER GROUND}} return
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set changed {}
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
  }
}
set marker_nets 0
set drc [open [expr {[file exists $build/9_route.drc] ? "$build/9_route.drc" : "/dev/null"}]]
foreach line [split [read $drc] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $changed [$net getName]]} { incr marker_nets }
    dict set changed [$net getName] $net
  }
}
close $drc
set clock_nets 0
dict for {name net} $changed {
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
  destroy_wires $net
}
puts $report "\n$touched cells new, resized or moved; [dict size $changed] nets routed again, $marker_nets of them for router markers, $clock_nets clock nets"

# ROUTE THE CHANGES
# Fill goes back before the detailed route, as in the route stage, so that the
# router sees the decap cells' M1 shapes around the new cells too.
global_route -end_incremental -congestion_report_file $build/10_eco.congestion
filler_placement $fill_cells
global_connect
check_placement -verbose

# NON-DEFAULT RULES
# Read back from the database, every shape of the clock nets' wires is checked
# against the tree's double spacing, also where the router had accepted less
# while routing them, such as beside the rails. That gave hundreds of
# markers on nets that the router cannot rip up in its first three
# iterations, each of which takes as long as a full pass, so the route never
# converged. The rules come off for the route and go back on the nets after it.
# The router then writes the clock wires with default-rule paths, their shapes
# unchanged, and a clock net routed again here gets default spacing.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  lappend rules $net $rule
  $net setNonDefaultRule NULL
}

# DETAILED ROUTE
# A pin far from any change can be left without an access point in the
# routed block, and the router then stops (DRT-1231). That pin's net loses its
# wires and the route starts again. If the same pin stops it twice, every net
# on its cell and on the cells beside it is routed again. Every attempt costs
# a pass over the whole block, so there are three at most.
set route_iterations 10
set stopped {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/10_eco.drc -verbose 1 -droute_end_iter $route_iterations} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    utl::error DRT 9002 "the ECO route stopped in attempt $attempt: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {$pin_name ni $stopped} {
    destroy_wires $net
    puts $report "route attempt $attempt stopped at $pin_name without access, [$net getName] routed again"
  } else {
    set box [$inst getBBox]
    set near [expr {2 * [$block getDbUnitsPerMicron]}]
    set count 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $near || [$other_box xMin] > [$box xMax] + $near} continue
      if {[$other_box yMax] < [$box yMin] - $near || [$other_box yMin] > [$box yMax] + $near} continue
      foreach iterm [$other getITerms] {
        if {[$iterm getNet] ne "NULL"} { destroy_wires [$iterm getNet]; incr count }
      }
    }
    puts $report "route attempt $attempt stopped at $pin_name again, $count nets around it routed again"
  }
  lappend stopped $pin_name
}
foreach {net rule} $rules { $net setNonDefaultRule $rule }
set markers [detailed_route_num_drvs]

# The database goes under a name of its own until the verdict below, and is
# written before extraction, which drops the router's patches.
file delete $build/10_eco.odb
write_db $build/10_eco_routed.odb

# CHECKS
check_macros $block
check_supplies $block

# REPORT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/10_eco_end.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_eco_end.spef
}
puts $report "\nafter the ECO (extracted parasitics)"
report_timing_figures $block $report
puts $report "router markers $markers"
report_cell_figures $block $report
report_slices $block $build/10_eco.slices
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $build/10_eco.hold

# VERDICT
# Hold counts at every corner and setup at the slow one, as in the check above.
set hold [sta::worst_slack -min]
set setup [sta::worst_slack -max -scene slow]
set faults {}
if {$markers > 0} { lappend faults "$markers router markers (see $build/10_eco.drc)" }
if {$hold < 0} { lappend faults [format "hold WNS %.1f ps" $hold] }
if {$setup < 0} { lappend faults [format "setup WNS %.1f ps at slow" $setup] }
if {[llength $faults]} {
  puts $report "\nECO FAILED: [join $faults {, }]"
  close $report
  puts [exec cat $build/10_eco.rpt]
  utl::error DRT 9003 "the ECO leaves [join $faults {, }]; $build/10_eco_routed.odb kept for inspection"
}
puts $report "\nECO passed: no router marker, hold and setup met"
close $report
puts [exec cat $build/10_eco.rpt]
file rename -force $build/10_eco_routed.odb $build/10_eco.odb

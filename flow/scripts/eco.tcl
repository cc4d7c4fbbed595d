source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/slice_report.tcl
source flow/scripts/timing_report.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

read_db $build/9_route.odb
set block [ord::get_db_block]
read_kit_libraries {slow fast}
set ::clock_tree_built 1
read_constraints $::env(SDC)
setup_kit_timing
set_signal_layers
set_dont_use $dont_use_cells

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
set hold_margin 3
set markers_before 0
if {[file exists $build/9_route.drc]} {
  set drc [open $build/9_route.drc]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} { incr markers_before }
  }
  close $drc
}
if {[sta::worst_slack -min] >= 0 && [sta::worst_slack -max] >= 0 && $markers_before == 0} {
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
# Hold keeps a small margin for the few picoseconds that the block loses in
# flat timing at the top. Setup is repaired only where it fails.
global_route -start_incremental
remove_fillers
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
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "\n$touched cells new, resized or moved; [dict size $changed] nets routed again, $marker_nets of them for router markers"

# ROUTE THE CHANGES
global_route -end_incremental -congestion_report_file $build/10_eco.congestion
set fill_cells {}
foreach vt $vt_tags {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# A pin far from any change can be left without an access point in the
# routed block, and the router then stops (DRT-1231). That pin's net loses its
# wires and the route starts again. If the same pin stops it twice, every net
# on its cell and on the cells beside it is routed again.
proc destroy_wires {net} {
  if {[$net getSigType] in {POWER GROUND}} return
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set stopped {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/10_eco.drc -verbose 1 -droute_end_iter 20} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 8 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error "eco: detailed route failed: $message"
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
set markers [detailed_route_num_drvs]
write_db $build/10_eco.odb

# CHECKS
check_macros $block
check_supplies $block

# REPORT
# The database is written above, since extraction drops the router's patches.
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
close $report
puts [exec cat $build/10_eco.rpt]
report_slices $block $build/10_eco.slices
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $build/10_eco.hold
if {$markers > 0} {
  utl::warn DRT 9002 "the ECO route leaves $markers markers, see $build/10_eco.drc"
}

source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/slice_report.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/balance.tcl
source flow/scripts/tree_trim.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

set block [open_stage $build/10_trim.odb {slow fast} 1]

# EXTRACTED PARASITICS
# The routed block, its clock tree trimmed by flow/scripts/clock_trim.tcl
# (no wire changed), is timed as sign-off times it, from the routed block's
# own extraction (flow/scripts/extract.tcl) at both corners, and with the
# constraints read afresh, so that the port budgets follow the trimmed tree
# as they do at sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_eco_start.spef
}
set report [open $build/10_eco.rpt w]
puts $report "routed and trimmed (extracted parasitics)"
report_timing_figures $block $report

# The routed block's setup WNS at SS before the trim, which the repair keeps
set channel [open $build/10_trim.setup]
set setup_routed [string trim [read $channel]]
close $channel
if {![string is double -strict $setup_routed]} { error "eco: no routed setup WNS in $build/10_trim.setup" }
set setup_need [expr {max($setup_routed, 0.0)}]
set setup_trimmed [sta::worst_slack -max -scene slow]
puts $report [format "setup WNS at SS %.1f ps after the trim, %.1f ps routed" $setup_trimmed $setup_routed]

# NOTHING TO REPAIR
# With hold at least 3 ps at every corner, setup not below the routed block's and no
# router marker, the routed database goes on unchanged, since every incremental
# route takes as long as the router's first iterations on the whole block. The
# block keeps the 3 ps for flat timing at the top. The repair aims 1 ps higher,
# since it estimates the new buffers' wires before they are routed (5.3 ps for
# 6 ps on the routed block of d13cf97).
set hold_keep [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 3.0}]
set hold_margin [expr {$hold_keep + 1.0}]
set markers_before 0
if {[file exists $build/9_route.drc]} {
  set drc [open $build/9_route.drc]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} { incr markers_before }
  }
  close $drc
}
if {[sta::worst_slack -min] >= $hold_keep && $setup_trimmed >= $setup_need && $markers_before == 0} {
  puts $report "\nnothing to repair: the trimmed routed database is written as it is, with no route"
  close $report
  puts [exec cat $build/10_eco.rpt]
  report_slices $block $build/10_eco.slices
  write_db $build/10_eco.odb
  exit
}

# REPAIR ROUNDS
# A round repairs on the latest extraction, routes the changes and extracts
# again. The route also changes the wires of the nets beside the changes,
# after the repair has timed them, and on the development layout hold at FF
# ended 1.1 ps under the round's 4 ps aim (2.9 ps). So a second round repairs
# on the first round's extraction whenever hold is under the 3 ps kept at any
# corner or setup under the routed block's; there are two rounds at most.
define_process_corner -ext_model_index 0 X
set rounds 2
set spef $build/10_eco_start.spef
for {set round 1} {$round <= $rounds} {incr round} {
  # START POINT
  # Every cell keeps its footprint and place unless the repair changes it. A
  # cell moved to another threshold flavour keeps its footprint, pins and
  # obstructions, so its wires stay.
  proc footprint {inst} {
    return [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
  }
  set start {}
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [footprint $inst] [$inst getLocation]]
  }

  # REPAIR
  # Fill comes out first, so that new and resized cells can take its place.
  remove_fillers
  global_route -start_incremental

  # The placement estimate goes in under the extraction, so that every net that
  # the repair changes is estimated again, as the clock tree stage estimates
  # it, while the others keep their extracted parasitics. Without it a changed
  # net kept a stale extraction that missed its new pins, and the first trial
  # ended 1.8 ps below its hold estimate at FF.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  # Setup is repaired where the trim left it below the routed block's WNS, and
  # only on those paths.
  if {[sta::worst_slack -max -scene slow] < $setup_need} {
    repair_timing -setup -setup_margin $setup_need -repair_tns 100
    puts $report [format "setup WNS at SS %.1f ps after its repair" [sta::worst_slack -max -scene slow]]
  }
  repair_timing -hold -hold_margin $hold_margin

  # PLACE THE CHANGES
  # Cells that the repair left alone are locked, so that only new and resized
  # cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 0] ne [footprint $inst]} continue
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
    if {[dict exists $start $name] && [dict get $start $name] eq [list [footprint $inst] [$inst getLocation]]} {
      continue
    }
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] $net }
    }
  }
  set marker_nets 0
  set drc [open [expr {$round == 1 && [file exists $build/9_route.drc] ? "$build/9_route.drc" : "/dev/null"}]]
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
  # Signal nets on cells near a box (um), all of them when with_rules is 1, or
  # only those without a non-default rule and not of the clock
  proc nets_near {boxes near with_rules} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($near * $dbu)}]
    set nets {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set hit 0
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach} continue
        if {[$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} continue
        set hit 1
        break
      }
      if {!$hit} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {!$with_rules && ([$net getNonDefaultRule] ne "NULL" || [$net getSigType] eq "CLOCK" ||
                             ([info exists ::kept_wires] && [dict exists $::kept_wires $net]))} continue
        dict set nets [$net getName] $net
      }
    }
    return $nets
  }

  # The cells beside a new or moved cell lose their wires too, apart from those
  # of the clock and of nets with a rule. On the development layout a new hold
  # buffer 1.4 um from a scan flop left that flop's scan enable without an
  # access point (DRT-1231) and its own net shorted to a kept net beside it,
  # which ten iterations of the router did not mend with the neighbours' wires
  # held (runs/clock_trim_by_flavour.rst).
  set near_um 2.0
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [list [footprint $inst] [$inst getLocation]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set neighbours 0
  if {[llength $boxes]} {
    dict for {name net} [nets_near $boxes $near_um 0] {
      if {![dict exists $changed $name]} { incr neighbours }
      dict set changed $name $net
    }
  }
  set clock_nets 0
  dict for {name net} $changed {
    if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
    destroy_wires $net
  }
  puts $report "\nround $round: $touched cells new, resized or moved; [dict size $changed] nets routed again, $marker_nets of them for router markers, $neighbours beside the changed cells, $clock_nets clock nets"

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
  # converged. The rules come off for the route on every net that keeps its
  # wires, and go back on after it. The router writes the wires it keeps
  # without their rule, so a copy of each kept wire is taken here and put back
  # after the route, and those nets come out exactly as the route stage made
  # them. A net routed again keeps its rule and is routed with it.
  set rules {}
  set kept_wires {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [dict exists $changed [$net getName]]} continue
    lappend rules $net $rule
    $net setNonDefaultRule NULL
    if {[$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
      dict set kept_wires $net $copy
    }
  }

  # DETAILED ROUTE
  # A pin can be left without an access point in the routed block, and the
  # router then stops (DRT-1231). Every such pin's net loses its wires and the
  # route starts again. If a pin stops it twice, its net and every net on the
  # cells within 2 um of it is routed again. A route that ends with markers starts again
  # with every net of a marker and every net on the cells within 2 um of one
  # without its wires (the clock's and those with a rule only where a marker
  # names them). A net with a rule that is routed again gets its rule
  # back and keeps its new wires. Every attempt costs a pass over the whole
  # block, so there are four at most.
  proc reroute {net} {
    global kept_wires rules
    if {[dict exists $kept_wires $net]} {
      odb::dbWire_destroy [dict get $kept_wires $net]
      dict unset kept_wires $net
      foreach {ruled rule} $rules {
        if {$ruled eq $net} { $net setNonDefaultRule $rule }
      }
    }
    destroy_wires $net
  }
  proc marker_areas {file} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    set areas {}
    set nets {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} { set net [$block findNet $name] }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
      }
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend areas [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      }
    }
    close $channel
    return [list $areas $nets]
  }
  set route_iterations 10
  set attempts 4
  set stopped {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $build/10_eco.drc -verbose 1 -droute_end_iter $route_iterations} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      set markers [detailed_route_num_drvs]
      if {$markers == 0 || $attempt == $attempts} break
      lassign [marker_areas $build/10_eco.drc] areas marker_nets
      if {![llength $areas]} { utl::error DRT 9005 "the ECO route left $markers markers, but $build/10_eco.drc names no area" }
      set nets [dict merge [nets_near $areas $near_um 0] $marker_nets]
      dict for {name net} $nets { reroute $net }
      puts $report "route attempt $attempt left $markers markers, [dict size $nets] nets on and beside them routed again"
      flush $report
      continue
    }
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {set pin}]]
    if {$attempt == $attempts || ![llength $pins]} {
      utl::error DRT 9002 "the ECO route stopped in attempt $attempt: $message"
    }
    foreach pin_name $pins {
      set slash [string last / $pin_name]
      set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 [expr {$slash - 1}]]]]
      if {$inst eq "NULL"} { set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] }
      if {$inst eq "NULL"} { utl::error DRT 9004 "the ECO route stopped at $pin_name, whose cell is not in the block" }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      if {$pin_name ni $stopped} {
        reroute $net
        puts $report "route attempt $attempt stopped at $pin_name without access, [$net getName] routed again"
      } else {
        set box [$inst getBBox]
        set nets [dict merge [nets_near [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] $near_um 0] [dict create [$net getName] $net]]
        dict for {name net} $nets { reroute $net }
        puts $report "route attempt $attempt stopped at $pin_name again, [dict size $nets] nets around it routed again"
      }
      lappend stopped $pin_name
    }
    flush $report
  }
  foreach {net rule} $rules { $net setNonDefaultRule $rule }
  dict for {net copy} $kept_wires {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $copy attach $net
  }

  # The database goes under a name of its own until the verdict below, and is
  # written before extraction, which drops the router's patches.
  file delete $build/10_eco.odb
  write_db $build/10_eco_routed.odb

  # CHECKS
  check_macros $block
  check_supplies $block

  # REPORT
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/10_eco_end.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/10_eco_end.spef
  }
  puts $report "\nafter round $round (extracted parasitics)"
  report_timing_figures $block $report
  puts $report "router markers $markers"
  report_cell_figures $block $report
  report_slices $block $build/10_eco.slices
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $build/10_eco.hold
  set spef $build/10_eco_end.spef
  flush $report
  if {$markers > 0} break
  if {[sta::worst_slack -min] >= $hold_keep && [sta::worst_slack -max -scene slow] >= $setup_need} break
}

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

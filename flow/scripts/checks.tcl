# STAGE START
# The database, the Liberty of the corners named, the constraints and the
# repair settings that every stage after placement starts from
proc open_stage {db corners {tree_built 0}} {
  read_db $db
  read_kit_libraries $corners
  if {$tree_built} { set ::clock_tree_built 1 }
  read_constraints $::env(SDC)
  setup_kit_timing
  set_signal_layers
  set_dont_use $::dont_use_cells
  set_max_fanout $::flow_max_fanout [current_design]
  return [ord::get_db_block]
}

# CONSTRAINTS
# The SDC must name nothing that is missing, and check_setup must find every
# endpoint constrained and every register clocked.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set missing [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $missing]} {
    error "read_constraints: [llength $missing] names in $sdc match nothing:\n[join $missing \n]"
  }
}

# The asynchronous reset pins have a set_max_delay and no input delay, as
# sign-off wants. check_setup lists them, and the first synchronizer stages that
# only they reach, so those two findings pass when nothing else is behind them.
proc check_constraints {asynchronous} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set problems {}
  set section ""
  foreach line [split $log \n] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*missing set_input_delay*" $section] && $name in $asynchronous} continue
    if {[string match "*unconstrained endpoints*" $section] && [string match */* $name]} {
      set starts [lmap pin [get_fanin -to [get_pins $name] -startpoints_only -flat] {get_full_name $pin}]
      set others [lmap start $starts {expr {$start in $asynchronous ? [continue] : $start}}]
      if {[llength $starts] && ![llength $others]} continue
    }
    lappend problems "$section $name"
  }
  if {[llength $problems]} {
    error "check_constraints: check_setup finds [llength $problems] problems:\n[join $problems \n]"
  }
}

# MACROS
# Placed and fixed, R0 or MY, inside the core, clear of each other, with the
# fakeram pins on M4 tracks
proc check_macros {block} {
  set core [$block getCoreArea]
  set track [[[ord::get_db_tech] findLayer M4] getPitch]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      error "check_macros: $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "check_macros: $name is [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check_macros: $name leaves the core"
    }
    if {[$box yMin] % $track != 0} {
      error "check_macros: the pins of $name are off the M4 tracks"
    }
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "check_macros: $name overlaps another macro"
      }
    }
    lappend boxes $box
  }
  puts "check_macros: [llength $boxes] macros legal"
}

# SUPPLIES
# Every supply pin is on its net, and each net's grid is connected. Before
# detailed placement the cells are off their rails, so only the grid is checked.
proc check_supplies {block {legalized 1}} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  set mode [expr {$legalized ? {} : {-floorplanning}}]
  check_power_grid -net VDD {*}$mode
  check_power_grid -net VSS {*}$mode
}

# THRESHOLD FLAVOUR SWAPS ON A ROUTED BLOCK
# A cell moves to another threshold flavour of its own footprint: the kit's
# three flavours of a cell share size, pins and obstructions, so no wire
# changes and the block's extraction stays valid. Used by flow/scripts/eco.tcl.

# Flavours from the fastest to the slowest
set vt_order {SL L R}

# Base name and flavour of a master name, or an empty list
proc vt_split {name} {
  if {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base flavour]} { return [list $base $flavour] }
  return {}
}

# The master one flavour slower (step 1) or faster (step -1) than the cell's,
# with the same size and pins, or "" where there is none or it is barred
proc vt_step {inst step} {
  set master [$inst getMaster]
  set split [vt_split [$master getName]]
  if {![llength $split]} { return "" }
  lassign $split base flavour
  set index [expr {[lsearch $::vt_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} { return "" }
  set name ${base}_ASAP7_75t_[lindex $::vt_order $index]
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} { return "" }
  }
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL"} { return "" }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} { return "" }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  if {$pins ne [lsort [lmap mterm [$other getMTerms] {$mterm getName}]]} { return "" }
  return $other
}

# Footprint (master without flavour) and place of every cell
proc vt_footprints {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set footprint [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {}]
    dict set cells [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Names of the cells that were added, removed, or changed footprint or place
proc vt_changed_footprints {block start} {
  set now [vt_footprints $block]
  set changed {}
  dict for {name entry} $now {
    if {![dict exists $start $name] || [dict get $start $name] ne $entry} { lappend changed $name }
  }
  dict for {name entry} $start {
    if {![dict exists $now $name]} { lappend changed $name }
  }
  return $changed
}

proc vt_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A cell that drives a clock net is left to the clock trim.
proc vt_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

proc vt_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# Worst slew (SS) at a cell's output pins and at the pins that they drive
proc vt_load_slew {inst} {
  set worst 0.0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal] && $iterm ne $output} continue
      set slew [get_property [get_pins [vt_pin_name $iterm]] slew_max]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# SLEW
# Every signal net's driver whose pins see more than the aim goes one flavour
# faster at a time while that lowers the worst slew. Returns the swap count.
proc vt_repair_slew {block aim report} {
  set swaps 0
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL}} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[vt_clock_cell $inst]} continue
      if {[vt_load_slew $inst] > $aim} { dict set drivers [$inst getName] $inst }
    }
  }
  puts $report "\nslew: [dict size $drivers] drivers with a pin over [format %.0f $aim] ps at SS"
  dict for {name inst} $drivers {
    set slew [vt_load_slew $inst]
    while {$slew > $aim} {
      set master [vt_step $inst -1]
      if {$master eq ""} break
      set old [$inst getMaster]
      $inst swapMaster $master
      set after [vt_load_slew $inst]
      if {$after >= $slew} {
        $inst swapMaster $old
        break
      }
      puts $report [format "  slew  %-60s %s -> %s  %.1f -> %.1f ps" $name [$old getName] [$master getName] $slew $after]
      set slew $after
      incr swaps
    }
    if {$slew > $aim} {
      puts $report [format "  slew  %-60s left at %.1f ps" $name $slew]
    }
  }
  return $swaps
}

# Worst hold slack of an endpoint over the scenes, and the cells of its worst
# path that a swap may slow down: the path's cells from the capturing end back
# to the launching register, that register, and last the capturing register,
# whose flavour sets its own hold time. Ports, clock tree cells and dont_touch
# cells are left out.
proc vt_hold_path {pin} {
  # A search frees the path ends of the one before it, so each end's cells are
  # read before the next search.
  set worst 1e30
  set cells {}
  foreach scene [sta::scenes] {
    foreach end [find_timing_paths -to $pin -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$slack < $worst} {
        set worst $slack
        set cells [vt_path_cells $pin [[$end path] pins]]
      }
    }
  }
  return [list $worst $cells]
}

proc vt_path_cells {pin pins} {
  if {[get_full_name [lindex $pins 0]] ne [get_full_name $pin]} { set pins [lreverse $pins] }
  set capture [[sta::sta_to_db_pin $pin] getInst]
  set cells {}
  foreach path_pin [lrange $pins 1 end] {
    set db_pin [sta::sta_to_db_pin $path_pin]
    if {$db_pin eq "NULL"} break
    set inst [$db_pin getInst]
    if {![$db_pin isOutputSignal] || $inst eq $capture} continue
    if {![vt_clock_cell $inst] && ![$inst isDoNotTouch] && $inst ni $cells} { lappend cells $inst }
    if {[vt_register $inst]} break
  }
  if {![$capture isDoNotTouch] && $capture ni $cells} { lappend cells $capture }
  return $cells
}

# HOLD
# Each endpoint under the aim at any scene gets its path's cells one flavour
# slower at a time, from the capturing end, while the endpoint gains and setup
# at SS stays at need or above, the cell's pins stay under the slew aim and
# no capacitance limit breaks. A pass takes every endpoint under the aim
# afresh; passes end when one changes nothing. Returns the swap count.
proc vt_repair_hold {block aim setup_need slew_aim report} {
  set swaps 0
  set refused {}
  set cap_start [sta::max_capacitance_violation_count]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set ends {}
    foreach scene [sta::scenes] {
      foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $aim -group_path_count 100000 -endpoint_path_count 1] {
        dict set ends [get_full_name [$end pin]] 1
      }
    }
    flush $report
    puts $report "\nhold pass $pass: [dict size $ends] endpoints under [format %.1f $aim] ps"
    if {![dict size $ends]} break
    set progress 0
    foreach name [dict keys $ends] {
      set pin [get_pins $name]
      lassign [vt_hold_path $pin] slack cells
      if {$slack >= $aim} continue
      set start_slack $slack
      foreach inst $cells {
        while {$slack < $aim} {
          set master [vt_step $inst 1]
          if {$master eq ""} break
          set key "[$inst getName] [$master getName]"
          if {[dict exists $refused $key]} break
          set old [$inst getMaster]
          $inst swapMaster $master
          set after [lindex [vt_hold_path $pin] 0]
          set why ""
          if {$after <= $slack} {
            set why "no gain"
          } elseif {[sta::worst_slack -max -scene slow] < $setup_need} {
            set why "setup"
          } elseif {[vt_load_slew $inst] > $slew_aim} {
            set why "slew"
          } elseif {[sta::max_capacitance_violation_count] > $cap_start} {
            set why "capacitance"
          }
          if {$why ne ""} {
            $inst swapMaster $old
            dict set refused $key $why
            puts $report [format "  hold  %-60s %s refused (%s) at %s" [$inst getName] [$master getName] $why $name]
            break
          }
          puts $report [format "  hold  %-60s %s -> %s  %.2f -> %.2f ps at %s" [$inst getName] \
            [$old getName] [$master getName] $slack $after $name]
          set slack $after
          incr swaps
          incr progress
        }
        if {$slack >= $aim} break
      }
      flush $report
      if {$slack < $aim} {
        puts $report [format "  hold  %-60s left at %.2f ps (from %.2f)" $name $slack $start_slack]
      }
    }
    if {!$progress} break
  }
  return $swaps
}

# TREE TRIM
# Chooses where to delay parts of a clock tree so that every register of a
# clock lands within a window below the latest register, with few insertions.
# The tree is read from the database: each register's clock pin and every
# buffer, inverter or clock gate above it, up to the clock's root. A subtree
# is entered at the clock input of its top cell, or at a register's own clock
# pin. Walking down from the root, a subtree takes one string of one to three
# balance cells (flow/scripts/balance.tcl) if a string moves all of its
# registers into the window at SS and at FF at once without taking any of them
# more than the overshoot past the latest; otherwise its children are tried. A
# subtree that also clocks anything that is not one of the measured registers
# (a fakeram, a register of another clock) is never delayed as a whole.
# Delays of the strings are the Liberty's at 1.44 fF and 10 ps of input slew.

proc tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

proc tree_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# times: dict of register clock pin (dbITerm) -> {slow fast} arrival in ps.
# Returns a flat list of entry (dbITerm) and string (list of cell names), and
# sets ::tree_trim_span (entry -> lo_slow hi_slow lo_fast hi_fast) and
# ::tree_trim_registers (entry -> registers below it) for the report.
proc tree_trims {times window_slow window_fast} {
  global balance_cells overshoot_ps
  set latest_slow [tcl::mathfunc::max {*}[lmap t [dict values $times] {lindex $t 0}]]
  set latest_fast [tcl::mathfunc::max {*}[lmap t [dict values $times] {lindex $t 1}]]

  # Span of arrivals below every entry, its parent entry and its children
  set span {}
  set parent {}
  set children {}
  set registers {}
  dict for {pin t} $times {
    lassign $t slow fast
    set entry $pin
    while {1} {
      dict incr registers $entry
      set known [dict exists $span $entry]
      if {$known} {
        lassign [dict get $span $entry] lo_slow hi_slow lo_fast hi_fast
        dict set span $entry [list [expr {min($lo_slow, $slow)}] [expr {max($hi_slow, $slow)}] \
          [expr {min($lo_fast, $fast)}] [expr {max($hi_fast, $fast)}]]
      } else {
        dict set span $entry [list $slow $slow $fast $fast]
      }
      set driver [driver_of [$entry getNet]]
      if {$driver eq "" || ![tree_cell $driver]} {
        if {!$known} { dict set parent $entry "" }
        break
      }
      set above [tree_input $driver]
      if {!$known} {
        dict set parent $entry $above
        dict lappend children $above $entry
      }
      set entry $above
    }
  }

  # Entries whose subtree clocks something else
  set foreign {}
  foreach entry [dict keys $span] {
    set inst [$entry getInst]
    if {![tree_cell $inst] || $entry ne [tree_input $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach sink [[$iterm getNet] getITerms] {
        if {![$sink isInputSignal] || [dict exists $span $sink]} continue
        for {set up $entry} {$up ne ""} {set up [dict get $parent $up]} { dict set foreign $up 1 }
        break
      }
    }
  }

  # Top-down choice
  set trims {}
  set todo {}
  dict for {entry up} $parent {
    if {$up eq ""} { lappend todo $entry }
  }
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign [dict get $span $entry] lo_slow hi_slow lo_fast hi_fast
    if {$lo_slow >= $latest_slow - $window_slow && $lo_fast >= $latest_fast - $window_fast} continue
    set best {}
    if {![dict exists $foreign $entry]} {
      for {set n 1} {$n <= 3 && $best eq ""} {incr n} {
        foreach string [balance_strings $balance_cells $n] {
          set ds [tcl::mathop::+ {*}[lmap name $string {lindex [dict get $balance_cells $name] 0}]]
          set df [tcl::mathop::+ {*}[lmap name $string {lindex [dict get $balance_cells $name] 1}]]
          if {$hi_slow + $ds > $latest_slow + $overshoot_ps || $hi_fast + $df > $latest_fast + $overshoot_ps} continue
          if {$lo_slow + $ds < $latest_slow - $window_slow || $lo_fast + $df < $latest_fast - $window_fast} continue
          # nearest the middle of the window at the worse of the two corners
          set cost [expr {max(abs(($lo_slow + $hi_slow) / 2 + $ds - ($latest_slow - $window_slow / 2)) / $window_slow, \
                              abs(($lo_fast + $hi_fast) / 2 + $df - ($latest_fast - $window_fast / 2)) / $window_fast)}]
          if {$best eq "" || $cost < $best_cost} {
            set best $string
            set best_cost $cost
          }
        }
      }
    }
    if {$best ne ""} {
      lappend trims $entry $best
    } elseif {[dict exists $children $entry]} {
      set todo [concat [dict get $children $entry] $todo]
    }
  }
  set ::tree_trim_span $span
  set ::tree_trim_registers $registers
  set ::tree_trim_children $children
  set ::tree_trim_foreign $foreign
  set ::tree_trim_roots [lmap {entry up} $parent {expr {$up eq "" ? $entry : [continue]}}]
  return $trims
}

# VT TRIM
# The same choice with no new cell and no new wire: a tree cell is moved to
# the next slower threshold flavour (SLVT to LVT, LVT to RVT), whose cells
# share footprint, pins and obstructions, so the routed wires stay as they
# are and the extraction still holds. Walking down from the root, a cell is
# moved where its subtree still has registers below the window and the move
# takes none of them more than the overshoot past the latest; then its
# children are tried with the delay it added. The added delay is the cell's
# own delay (arrival at its output less that at its input) times the
# flavours' delay ratio, taken from BUFx2 at 1.44 fF and 10 ps in the
# Liberty (balance.tcl). The caller times the block again after each round.
set vt_slower {SL L L R}
set vt_ratio {SL {1.191 1.120} L {1.277 1.190}}

proc vt_flavour {inst} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} { return $flavour }
  return ""
}

proc vt_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Arrival (SS, FF) of a clock's rising edge at a pin
proc vt_arrival {clock iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set corners [dict get [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1] $clock]
  return [lmap corner {slow fast} {sta::time_sta_ui [dict get $corners $corner]}]
}

# Returns a flat list of instance and new master name.
# latest: the latest register's arrival (SS, FF) that the window hangs from,
# held at the routed block's over the rounds so that they don't chase it.
proc vt_trims {clock times window_slow window_fast latest} {
  global overshoot_ps vt_slower vt_ratio
  tree_trims $times $window_slow $window_fast
  set span $::tree_trim_span
  lassign $latest latest_slow latest_fast
  set swaps {}
  set todo [lmap entry $::tree_trim_roots {list $entry 0.0 0.0}]
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item entry shift_slow shift_fast
    lassign [dict get $span $entry] lo_slow hi_slow lo_fast hi_fast
    set lo_slow [expr {$lo_slow + $shift_slow}]
    set hi_slow [expr {$hi_slow + $shift_slow}]
    set lo_fast [expr {$lo_fast + $shift_fast}]
    set hi_fast [expr {$hi_fast + $shift_fast}]
    if {$lo_slow >= $latest_slow - $window_slow && $lo_fast >= $latest_fast - $window_fast} continue
    set inst [$entry getInst]
    set flavour [expr {[tree_cell $inst] && ![string match INV* [[$inst getMaster] getName]] ? [vt_flavour $inst] : ""}]
    if {$flavour in {SL L} && ![dict exists $::tree_trim_foreign $entry] && [vt_output $inst] ne ""} {
      lassign [vt_arrival $clock $entry] in_slow in_fast
      lassign [vt_arrival $clock [vt_output $inst]] out_slow out_fast
      lassign [dict get $vt_ratio $flavour] ratio_slow ratio_fast
      set add_slow [expr {($out_slow - $in_slow) * ($ratio_slow - 1.0)}]
      set add_fast [expr {($out_fast - $in_fast) * ($ratio_fast - 1.0)}]
      if {$hi_slow + $add_slow <= $latest_slow + $overshoot_ps && $hi_fast + $add_fast <= $latest_fast + $overshoot_ps} {
        set master [regsub {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] _ASAP7_75t_[dict get $vt_slower $flavour]]
        lappend swaps $inst $master
        set shift_slow [expr {$shift_slow + $add_slow}]
        set shift_fast [expr {$shift_fast + $add_fast}]
        if {$lo_slow + $add_slow >= $latest_slow - $window_slow && $lo_fast + $add_fast >= $latest_fast - $window_fast} continue
      }
    }
    if {[dict exists $::tree_trim_children $entry]} {
      set todo [concat [lmap child [dict get $::tree_trim_children $entry] {list $child $shift_slow $shift_fast}] $todo]
    }
  }
  return $swaps
}

# Register clock arrivals of a clock: dict of clock pin (dbITerm) -> {SS FF}
proc clock_times {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict set times [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK] \
      [lmap corner {slow fast} {sta::time_sta_ui [dict get $corners $corner]}]
  }
  return $times
}

proc times_range {times} {
  set slow [lmap t [dict values $times] {lindex $t 0}]
  set fast [lmap t [dict values $times] {lindex $t 1}]
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

proc report_skew {report clock times what} {
  lassign [times_range $times] lo_slow hi_slow lo_fast hi_fast
  puts $report [format "%s %s: %d registers, %.1f to %.1f ps at SS (skew %.1f), %.1f to %.1f ps at FF (skew %.1f)" \
    $clock $what [dict size $times] $lo_slow $hi_slow [expr {$hi_slow - $lo_slow}] \
    $lo_fast $hi_fast [expr {$hi_fast - $lo_fast}]]
}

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
  return $trims
}

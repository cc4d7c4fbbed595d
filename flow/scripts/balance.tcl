# Driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# BALANCE STRINGS
# Delays at SS and FF, from the Liberty at 1.44 fF and 10 ps of input slew
set balance_cells {
  BUFx3_ASAP7_75t_SL {15.4 9.9}
  BUFx2_ASAP7_75t_SL {17.3 10.8}
  BUFx3_ASAP7_75t_L  {18.3 11.1}
  BUFx2_ASAP7_75t_L  {20.6 12.1}
  BUFx2_ASAP7_75t_R  {26.3 14.4}
}
set fast_weight 1.7
set overshoot_ps 2.0

# Every multiset of n balance cells, as lists of cell names
proc balance_strings {cells n} {
  if {$n == 0} { return [list {}] }
  set strings {}
  set names [dict keys $cells]
  foreach shorter [balance_strings $cells [expr {$n - 1}]] {
    set first [expr {[llength $shorter] ? [lsearch $names [lindex $shorter end]] : 0}]
    foreach name [lrange $names $first end] { lappend strings [concat $shorter [list $name]] }
  }
  return $strings
}

proc best_string {cells gap_slow gap_fast} {
  global fast_weight overshoot_ps
  set best {}
  set best_cost [expr {max($gap_slow, $fast_weight * $gap_fast)}]
  for {set n 1} {$n <= int($gap_slow / 15.4) + 1} {incr n} {
    foreach string [balance_strings $cells $n] {
      set slow [tcl::mathop::+ {*}[lmap name $string {lindex [dict get $cells $name] 0}]]
      set fast [tcl::mathop::+ {*}[lmap name $string {lindex [dict get $cells $name] 1}]]
      if {$slow > $gap_slow + $overshoot_ps || $fast > $gap_fast + $overshoot_ps} continue
      set cost [expr {max(abs($gap_slow - $slow), $fast_weight * abs($gap_fast - $fast))}]
      if {$cost < $best_cost - 0.5} {
        set best $string
        set best_cost $cost
      }
    }
  }
  return $best
}

# A sink on a net that also drives tree cells hangs on the trunk, not on a
# leaf, and is balanced at its own clock pin.
proc on_trunk {clock_pin} {
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

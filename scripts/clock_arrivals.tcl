source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/repair.tcl
source $::env(OUTLINE)

# Clock arrival at every tree cell input and register or macro clock pin, at SS
# and FF, with one of three parasitics: placement estimate with the clock tree
# stage's wire model, global route estimate, or a SPEF
set block [open_stage $::env(DB) {slow fast} 1]
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route { estimate_parasitics -global_routing }
  default {
    foreach corner {slow fast} { read_spef -corner $corner $::env(PARASITICS) }
  }
}
sta::worst_slack_cmd max

# PINS
set pins {}
foreach inst [clock_tree_cells $block] {
  lappend pins [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ([string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
        lappend pins $iterm
      }
    }
  }
}

# REPORT
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set channel [open $::env(REPORT) w]
foreach iterm $pins {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set parent [driver_of [$iterm getNet]]
  lassign [$inst getLocation] x y
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1] {
    puts $channel [format "%s %s %s %s %s %d %d %.2f %.2f" $clock $name [[$inst getMaster] getName] \
      [expr {$parent eq "" ? "-" : [$parent getName]}] [[$iterm getNet] getName] $x $y \
      [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
  }
}
close $channel

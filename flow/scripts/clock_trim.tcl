source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/repair.tcl
source flow/scripts/balance.tcl
source flow/scripts/tree_trim.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

# CLOCK TRIM ON THE ROUTED BLOCK
# The tree is balanced on placement estimates, and whole branches come out up
# to 25 ps early after extraction, mostly behind the long trunk wires whose
# delay the estimate misses (runs/clock_trim_and_hold.rst). This first step of
# the ECO stage brings every register of a clock within 24 ps at SS and 16 ps
# at FF of the routed block's latest register by moving tree cells to a slower
# threshold flavour (flow/scripts/tree_trim.tcl). Footprint, pins and
# obstructions stay, so no wire changes and the routed block's extraction
# still holds: the arrivals below are timed on it and are final. Strings of
# new buffers, the earlier form of this trim, changed the long trunk nets
# above them, and their route with the trunks' double spacing did not
# converge (45 markers left after ten iterations on a 40-string trial).
set block [open_stage $build/9_route.odb {slow fast} 1]
foreach corner {slow fast} {
  read_spef -corner $corner $build/10_eco_start.spef
}
set report [open $build/10_trim.rpt w]
puts $report "routed (extracted parasitics)"
report_timing_figures $block $report

# The routed block's setup WNS at SS, which the repair after the trim keeps
set setup_routed [sta::worst_slack -max -scene slow]

set trim_slow 24.0
set trim_fast 16.0
set rounds 3
set swapped 0
foreach clock {clk pclk} {
  set times [clock_times $clock]
  report_skew $report $clock $times "routed"
  lassign [times_range $times] lo_slow latest_slow lo_fast latest_fast
  for {set round 1} {$round <= $rounds} {incr round} {
    set swaps [vt_trims $clock $times $trim_slow $trim_fast [list $latest_slow $latest_fast]]
    if {![llength $swaps]} break
    foreach {inst master} $swaps {
      set entry [tree_input $inst]
      puts $report [format "  round %d  %-60s %5d regs  %s -> %s" $round [$inst getName] \
        [dict get $::tree_trim_registers $entry] [[$inst getMaster] getName] $master]
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr swapped
    }
    set times [clock_times $clock]
    report_skew $report $clock $times "after round $round, [expr {[llength $swaps] / 2}] cells"
  }
}
puts $report "\nclock trim: $swapped tree cells moved to a slower flavour"
puts $report "\ntrimmed (extracted parasitics, the constraints' port budgets as read before the trim)"
report_timing_figures $block $report

# The tree's slew limit holds at every pin that a tree cell drives (60 ps at
# SS, the specification's clock slew target), since a slower flavour drives
# less.
set worst_slew 0.0
set worst_pin ""
set driven 0
foreach inst [clock_tree_cells $block] {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      incr driven
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {!$driven} { error "clock trim: no pin driven by the clock tree" }
puts $report [format "clock tree: worst slew %.1f ps at %s over %d driven pins (slowest corner)" $worst_slew $worst_pin $driven]
close $report
puts [exec cat $build/10_trim.rpt]
if {$worst_slew > 60.0} {
  error [format "clock trim: slew %.1f ps at %s, over 60 ps" $worst_slew $worst_pin]
}
set channel [open $build/10_trim.setup w]
puts $channel [format "%.3f" $setup_routed]
close $channel
write_db $build/10_trim.odb

# TIMING FIGURES
# Setup at the slow corner, hold at both, and for each clock the mean, earliest
# and latest arrival at its register clock pins, as the port budgets count
# them. The fakerams are no sinks of the mean, so their arrival is listed apart.
proc report_timing_figures {block channel} {
  set scenes [sta::scenes]
  foreach scene $scenes {
    if {$scene eq "fast"} continue
    puts $channel [format "setup WNS %.1f ps, TNS %.1f ps (%s)" \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] $scene]
  }
  foreach scene $scenes {
    puts $channel [format "hold WNS %.1f ps, TNS %.1f ps (%s)" \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene] $scene]
  }

  foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      puts $channel "$clock: ideal"
      continue
    }
    dict for {corner mean} $means {
      set times {}
      dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
      puts $channel [format "%s latency at %s: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps over %d pins" \
        $clock $corner [sta::time_sta_ui $mean] [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] \
        [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] \
        [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]] [llength $times]]
    }
  }

  lassign [worst_clock_slew $block] slew pin over
  puts $channel [format "clock tree slew: worst %.1f ps at %s, %d pins over 60 ps (slowest corner loaded)" $slew $pin $over]

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    set figures {}
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners { lappend figures [format "%s %.1f ps" $corner [sta::time_sta_ui $time]] }
    }
    puts $channel "[$inst getName]/clk at [join $figures {, }]"
  }
}

# CLOCK TREE PINS
# Every pin from the clock ports down to the register and macro clock pins,
# through any cell that is not a register or a macro, so that a delay cell or
# a gate in the tree cannot hide the pins behind it. A clock gate passes the
# clock from its CLK pin only.
proc clock_tree_pins {block} {
  set pins {}
  set visited {}
  set nets [lmap port {clk pclk} {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $visited $net]} continue
      dict set visited $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} continue
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $pins
}

# Worst slew over the clock tree pins, and how many exceed 60 ps
proc worst_clock_slew {block} {
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name [clock_tree_pins $block] {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > 60.0} { incr over }
  }
  return [list $worst $worst_pin $over]
}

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

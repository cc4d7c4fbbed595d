source flow/scripts/platform.tcl

# Insertion delay of each clock from its port to every edge-triggered register,
# whichever level of clock gating the register sits behind, at one corner.
# The delay of a register is the mean of its early and late arrival, as the
# port budgets count it. The fakerams are listed apart.
set corner $::env(CORNER)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/6_final.odb"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/6_final.spef"}]
foreach input [list $database $parasitics $::env(SDC)] {
  if {![file readable $input]} { error "clock_latency: no file $input" }
}

read_db $database
set block [ord::get_db_block]
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [corner_libraries [dict get {slow SS fast FF typical TT} $corner]] $macro_libs] {
  read_liberty $lib
}
read_spef $parasitics
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $parasitics

# MEASURE
proc insertion_delay {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    error "clock_latency: [get_full_name $pin] has no clock arrival"
  }
  return [list [expr {($early + $late) / 2.0}] $early $late]
}

set lines [list "$mode mode at the $corner corner, $database with [file tail $parasitics]"]
set found 0
foreach clock {clk pclk} {
  if {![llength [get_clocks -quiet $clock]]} {
    error "clock_latency: the constraints define no clock $clock"
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend pins $pin }
  }
  if {![llength $pins]} {
    error "clock_latency: $clock reaches no register"
  }
  set delays {}
  set early {}
  set late {}
  foreach pin $pins {
    lassign [insertion_delay $pin] delay first last
    lappend delays $delay
    lappend early $first
    lappend late $last
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  lappend lines [format "%-5s %5d registers  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps  (early %6.1f, late %6.1f ps)" \
    $clock [llength $delays] $mean $low $high [expr {$high - $low}] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
  incr found [llength $delays]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [insertion_delay [get_pins [$inst getName]/clk]] delay
  lappend lines [format "%-44s %6.1f ps" [$inst getName]/clk $delay]
}

set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT)]} {
  set channel [open $::env(REPORT) w]
  puts $channel $text
  close $channel
}

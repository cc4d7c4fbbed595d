source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/slice_report.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/repair.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

read_db $build/6_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_kit_libraries {slow fast}
read_constraints $::env(SDC)
setup_kit_timing
set_signal_layers
set_dont_use $dont_use_cells
set_max_fanout $flow_max_fanout [current_design]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree routes on M4 to M7,
# and M5 (19 ohm/um) is the layer it mostly takes.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers. Their pins leave the clk net here and are hung on the
# register tree once it is built. The registers on clk itself, with no clock
# gate between, mark the leaves of the ungated tree.
set macro_pins {}
set ungated {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend ungated $inst
  }
}
foreach iterm $macro_pins { $iterm disconnect }

# TREE
# LVT buffers, as the flops. Dummy loads are left out: the builder picks them
# from every corner's Liberty and fails on a fast-corner cell (CTS-0118).
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -dont_use_dummy_load

# PIN BUFFERS
# The builder puts its root at the middle of the sinks, so the port would drive
# the whole trunk. A strong buffer at each clock pin takes the trunk instead.
foreach clock {clk pclk} {
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 2.0}]
  insert_buffer -net $clock -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name ${clock}_pin_buffer -net_name ${clock}_trunk
}

# MACROS ON THE REGISTER TREE
# Each macro takes the ungated leaf whose driver is nearest its clock pin, so
# that it is clocked with the registers around it.
set leaves {}
foreach inst $ungated {
  set net [[$inst findITerm CLK] getNet]
  if {$net ni $leaves} { lappend leaves $net }
}
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set best ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best eq "" || $distance < $nearest} {
        set best $net
        set nearest $distance
      }
    }
  }
  $iterm connect $best
  puts [format "clock tree: [[$iterm getInst] getName]/clk on %s, driver %.1f um away" [$best getName] \
    [expr {$nearest / double($dbu)}]]
}

# CLOCK GATES BESIDE THEIR TREES
# An ICGx1 cannot drive a wire, so each gate moves next to the buffer that
# roots the tree behind it, and the strong leaf above takes the wire instead.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] \
    {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
  lassign [[lindex $loads 0] getLocation] x y
  $inst setLocation [expr {max([[$block getCoreArea] xMin], $x - [[$inst getMaster] getWidth])}] $y
}
detailed_placement

# BRANCH BALANCE
# The builder balances the gated branches against each other only to some
# 70 ps at the slow corner. A branch is a clock gate, or a leaf buffer of the
# ungated tree. Each branch whose registers' mean arrival lies below the
# latest branch gets as many buffers ahead of it as fit in the gap, counting
# 18 ps for a BUFx2 (16 to 22 ps at the slow corner) so that no branch passes
# the latest, and the gaps are measured again after each round.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc branch_entry {clock_pin} {
  set leaf [driver_of [$clock_pin getNet]]
  set inst $leaf
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  return [$leaf findITerm A]
}

set_propagated_clock [all_clocks]
set balance_step 18.0
set balance_count 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set inserted 0
  foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set branches {}
    dict for {pin corners} $pins {
      set entry [branch_entry [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]]
      dict lappend branches $entry [sta::time_sta_ui [dict get $corners slow]]
    }
    set means [dict map {entry times} $branches {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {entry mean} $means {
      set inst [$entry getInst]
      lassign [$inst getLocation] x y
      for {set step 0} {$step < int(($latest - $mean) / $balance_step)} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list "[$inst getName]/[[$entry getMTerm] getName]"] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_balance_$balance_count -net_name clock_balance_$balance_count
        incr balance_count
        incr inserted
      }
    }
    puts [format "branch balance pass %d: %s has %d branches, latest %.1f ps" $pass $clock [dict size $means] $latest]
  }
  puts "branch balance pass $pass: $inserted buffers"
  if {!$inserted} break
}
detailed_placement

# TIMING AFTER THE TREE
# The port budgets count from the registers' mean arrival, so the constraints
# are read again now that the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
set report [open $build/7_cts.rpt w]
puts $report "tree as built (placement parasitics)"
report_timing_figures $block $report

# REPAIR
repair_clocked

# LEGALIZE
legalize_around_tree $block
optimize_mirroring
global_connect
check_placement -verbose

# CHECKS
check_macros $block
check_supplies $block
check_constraints {rst_n presetn}

# REPORT
estimate_parasitics -placement
puts $report "\nafter repair (placement parasitics)"
report_timing_figures $block $report
report_cell_figures $block $report
close $report
puts [exec cat $build/7_cts.rpt]
report_slices $block $build/7_cts.slices
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/7_cts.endpoints
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $build/7_cts.paths
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew input_pin} -digits 1 > $build/7_cts.hold

write_db $build/7_cts.odb

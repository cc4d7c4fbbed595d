source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/slice_report.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/repair.tcl
source flow/scripts/scan.tcl
source flow/scripts/scan_order.tcl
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

# TIES AND PORT BUFFERS
# Synthesis left one TIELO for all 95 constant inputs (unused fakeram data bits
# among them), with a slew of 2.9 ns, so each load gets a tie cell of its own.
# Every input and output port gets a buffer, as sign-off asks, and the clock
# ports get theirs below.
set tie_cell [lindex [get_lib_cells TIELOx1_ASAP7_75t_L] 0]
repair_tie_fanout -separation 2 [get_name [get_property $tie_cell library]]/TIELOx1_ASAP7_75t_L/L
buffer_ports -inputs -outputs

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

# Driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# MACROS ON THE REGISTER TREE
# Each macro gets a leaf buffer of its own beside its clock pin, a copy of the
# ungated leaf buffer nearest the pin and driven from the same net, so that it
# sits at the depth of the registers and adds no load to their leaf.
set leaves {}
foreach inst $ungated {
  set leaf [driver_of [[$inst findITerm CLK] getNet]]
  if {$leaf ni $leaves} { lappend leaves $leaf }
}
set macro_leaves {}
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $nearest} {
      set best $leaf
      set nearest $distance
    }
  }
  set macro [$iterm getInst]
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_[llength $macro_leaves]]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_macro_[llength $macro_leaves]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend macro_leaves $iterm
  puts [format "clock tree: %s/clk on a copy of %s, %.1f um away" [$macro getName] [$best getName] \
    [expr {$nearest / double($dbu)}]]
}

# LONG CLOCK WIRES
# The 209 ungated registers are spread over the whole die, so their tree has
# trunk wires of up to 100 um. Wires over 50 um are buffered. Buffering every
# wire over 35 um met the slew too, but added 80 ps of latency in the trunk.
repair_clock_nets -max_wire_length 50

# LONG LEAVES
# Some registers of a gate lie on both sides of a macro (lane 0's divider
# spans G2 and DET), and their leaf nets reach 55 um with a slew near 75 ps at
# the slow corner. Such a leaf is split in two halves along its longer side,
# and one half gets a copy of the leaf buffer, driven from the same net, so
# that both halves stay at the same depth. Every leaf buffer then moves to the
# middle of its registers, so that the single wire into it is the long one.
proc centre_leaf {leaf} {
  set sinks [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $leaf setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

set split_span [expr {round(40 * $dbu)}]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf [driver_of $net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength $sinks] < 4} continue
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $split_span} continue
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}}} $axis] $sinks]
  set half [lrange $ordered [expr {[llength $ordered] / 2}] end]
  set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$split_count]
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  set branch [odb::dbNet_create $block clknet_split_$split_count]
  $branch setSigType CLOCK
  [$copy findITerm Y] connect $branch
  foreach iterm $half {
    $iterm disconnect
    $iterm connect $branch
  }
  $copy setPlacementStatus PLACED
  centre_leaf $copy
  incr split_count
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf [driver_of $net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  if {[llength [lmap iterm [$net getITerms] {expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}}]]} {
    centre_leaf $leaf
  }
}
puts "clock tree: $split_count long leaves split"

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
# ungated tree or of a macro. Each branch whose sinks' mean arrival lies below
# the latest branch gets as many buffers ahead of it as fit in the gap,
# counting 18 ps for a BUFx2 (16 to 22 ps at the slow corner) so that no
# branch passes the latest, and the gaps are measured again after each round.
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
    if {$clock eq "clk"} {
      foreach iterm $macro_pins {
        set vertex [lindex [[get_pins "[[$iterm getInst] getName]/clk"] vertices] 0]
        set time [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
        dict lappend branches [branch_entry $iterm] [sta::time_sta_ui $time]
      }
    }
    set means [dict map {entry times} $branches {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {entry mean} $means {
      set inst [$entry getInst]
      lassign [$inst getLocation] x y
      for {set step 0} {$step < int(($latest - $mean) / $balance_step)} {incr step} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list "[$inst getName]/[[$entry getMTerm] getName]"] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clkbuf_balance_$balance_count -net_name clknet_balance_$balance_count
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

# SCAN ORDER
# Before hold repair, so that the chains take buffers only where they change
# leaf. The chain list for the scan shift simulation is written again.
scan_order_by_leaf $block $scan_chains $scan_first_stages $build/scan_chains.txt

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

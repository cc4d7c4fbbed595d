source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
source flow/scripts/slice_report.tcl
source flow/scripts/timing_report.tcl
source flow/scripts/repair.tcl
source flow/scripts/scan.tcl
source flow/scripts/scan_order.tcl
source flow/scripts/balance.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

set block [open_stage $build/6_place.odb {slow fast}]
set dbu [$block getDbUnitsPerMicron]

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

# MACROS ON THE REGISTER TREE
# Each macro gets a leaf buffer of its own beside its clock pin, a copy of the
# ungated leaf buffer nearest the pin, so that it adds no load to the
# registers' leaves. The copy hangs two levels above that leaf, which clocks
# the macro about 30 ps before the registers at FF (about 50 ps at SS): the
# fakeram inputs need 50 ps of hold, and took 1,503 of the 4,375 hold buffers
# of the layout of d13cf97 with the macros at the registers' depth. That
# layout had 289 ps of setup slack into the macros and 123 ps of hold slack
# out of them at SS, so the macros stay out of the balance below.
set macro_advance_levels 2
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
  set source [[$best findITerm A] getNet]
  for {set level 0} {$level < $macro_advance_levels} {incr level} {
    set above [driver_of $source]
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} break
    set source [[$above findITerm A] getNet]
  }
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block clknet_macro_[llength $macro_leaves]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend macro_leaves $iterm
  puts [format "clock tree: %s/clk on a copy of %s, %.1f um away, %d levels above it" [$macro getName] [$best getName] \
    [expr {$nearest / double($dbu)}] $level]
}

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

# Moves half of a net's sinks, split along the longer side of their box, to a
# copy of the driver that hangs on the driver's own input net
proc split_sinks {driver sinks name} {
  set block [ord::get_db_block]
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}}} $axis] $sinks]
  set half [lrange $ordered [expr {[llength $ordered] / 2}] end]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set branch [odb::dbNet_create $block clknet_$name]
  $branch setSigType CLOCK
  [$copy findITerm Y] connect $branch
  foreach iterm $half {
    $iterm disconnect
    $iterm connect $branch
  }
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  return $copy
}

proc sink_span {sinks} {
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set split_span [expr {round(40 * $dbu)}]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf [driver_of $net]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength $sinks] < 4 || [sink_span $sinks] <= $split_span} continue
  centre_leaf [split_sinks $leaf $sinks split_$split_count]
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

# LONG CLOCK WIRES
# The 209 ungated registers are spread over the whole die, so their tree has
# trunk wires of up to 100 um. Wires over 50 um are buffered. Buffering every
# wire over 35 um met the slew too, but added 80 ps of latency in the trunk.
# This runs after the leaf buffers have moved, since the wire into a centred
# leaf can be the longest of its branch.
repair_clock_nets -max_wire_length 50
detailed_placement

# CLOCK GATES BESIDE THEIR TREES
# The builder puts the root buffer of a gated tree at the middle of its sinks.
# That spot can lie on a macro, and legalizing then took the gate of
# g_chroma[13] and its root buffer 37 um apart, a wire that an ICGx1 drives at
# 90 ps at SS. The roots were legalized above, so they are held while each gate
# moves beside its root.
set gate_roots {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] \
    {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    dict set gate_roots $inst [lindex $loads 0]
  }
}
proc place_gates_beside_roots {block gate_roots} {
  set core [$block getCoreArea]
  dict for {gate root} $gate_roots {
    lassign [$root getLocation] x y
    set width [[$gate getMaster] getWidth]
    if {$x - $width < [$core xMin]} {
      $gate setLocation [expr {$x + [[$root getMaster] getWidth]}] $y
    } else {
      $gate setLocation [expr {$x - $width}] $y
    }
  }
  foreach root [dict values $gate_roots] { $root setPlacementStatus LOCKED }
  detailed_placement
  foreach root [dict values $gate_roots] { $root setPlacementStatus PLACED }
}
place_gates_beside_roots $block $gate_roots

set_propagated_clock [all_clocks]

# OVERLOADED TREE NETS
# A root buffer can drive sinks spread over a gate's whole region (g_third[5]:
# eight buffers over 65 um, 60 ps at SS after routing). Every tree buffer whose
# own output exceeds 30 ps at SS with placement parasitics is split in two,
# with the copy of the buffer beside it, so that the depth stays the same and
# the gate above sees one more buffer input. A copy halves the load of each
# output but leaves the wire to the farthest sink as it is, so the output slew
# is the measure and not the slew at the sinks.
set tree_slew_ps 30.0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set overloaded {}
  foreach inst [clock_tree_cells $block] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] < 2} continue
    set slew [get_property [get_pins "[$inst getName]/Y"] slew_max]
    if {$slew > $tree_slew_ps} { lappend overloaded [list $inst $sinks $slew] }
  }
  foreach entry $overloaded {
    lassign $entry driver sinks slew
    split_sinks $driver $sinks split_$split_count
    puts [format "clock tree: %s split, %d sinks, output at %.1f ps" [$driver getName] [llength $sinks] $slew]
    incr split_count
  }
  if {![llength $overloaded]} break
  foreach root [dict values $gate_roots] { $root setPlacementStatus LOCKED }
  detailed_placement
  foreach root [dict values $gate_roots] { $root setPlacementStatus PLACED }
}

# GATE SIZE
# The wire from a gate to its root stays short, but the roots differ in load
# once split. A gate whose root input exceeds 40 ps at SS with placement
# parasitics takes the next ICG size (ICGx2, ICGx3 and ICGx4 drive about two,
# three and four times the ICGx1 load at the same slew), until it meets that.
set gate_slew_ps 40.0
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4}
for {set pass 0} {$pass < [llength $gate_sizes]} {incr pass} {
  estimate_parasitics -placement
  set resized 0
  dict for {gate root} $gate_roots {
    set slew [get_property [get_pins "[$root getName]/A"] slew_max]
    if {$slew <= $gate_slew_ps} continue
    regexp {^(ICGx\d+)_(.*)$} [[$gate getMaster] getName] -> size flavour
    set next [lindex $gate_sizes [expr {[lsearch $gate_sizes $size] + 1}]]
    if {$next eq ""} continue
    $gate swapMaster [[ord::get_db] findMaster ${next}_$flavour]
    puts [format "clock tree: %s to %s, root input %.1f ps at SS" [$gate getName] $next $slew]
    incr resized
  }
  if {!$resized} break
  place_gates_beside_roots $block $gate_roots
}

# Largest distance from a gate to its root buffer. A gate stands beside its
# root when the two are at most 5 um apart: one gate width plus a few sites
# for legalizing among the neighbours. At that distance an ICGx1 adds less than
# 1 fF of wire to the root's input (about 14 ps of slew at SS).
set gate_distance_um 5.0
proc worst_gate_distance {block gate_roots} {
  set dbu [$block getDbUnitsPerMicron]
  set worst 0.0
  set worst_gate ""
  dict for {gate root} $gate_roots {
    lassign [$gate getLocation] gate_x gate_y
    lassign [$root getLocation] root_x root_y
    set distance [expr {(abs($gate_x - $root_x) + abs($gate_y - $root_y)) / double($dbu)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_gate [$gate getName]
    }
  }
  return [list $worst $worst_gate]
}
lassign [worst_gate_distance $block $gate_roots] distance gate
puts [format "clock tree: %d gates beside their roots, worst %.1f um (%s)" [dict size $gate_roots] $distance $gate]

# BRANCH BALANCE
# The builder balances the gated branches against each other only to some
# 70 ps at the slow corner. A branch is a clock gate or a leaf buffer of the
# ungated tree. Each branch whose sinks' mean arrival lies below the latest
# branch gets a string of buffers ahead of it. The string is chosen from five
# buffers whose delays differ by 2 to 3 ps, so that it fills the gap at SS and
# at FF at once: the buffers scale differently between the corners (BUFx2 in
# SLVT 1.61 times, in RVT 1.83 times). The choice minimizes the larger of the
# SS and FF residuals, the FF one weighted by 1.7 so that both count alike,
# and lets no branch pass the latest by more than 2 ps. Delays are the
# Liberty's at 1.44 fF and 10 ps of input slew, and the gaps are measured
# again after each round. A second round does the same for every leaf, which
# takes out the spread that the builder leaves between the leaves of a gate.
proc branch_entry {clock_pin} {
  set leaf [driver_of [$clock_pin getNet]]
  set inst $leaf
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  return [$leaf findITerm A]
}

# An entry behind another one, such as a gate in a gated tree or a leaf behind
# a repeater of another leaf, moves with the one above it, so its sinks count
# to the outermost entry. Balancing both would chase the latest upwards.
proc outermost_entry {entry entries} {
  set outermost $entry
  set net [$entry getNet]
  while {$net ne "NULL"} {
    set inst [driver_of $net]
    if {$inst eq "" || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} break
    set above [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {[dict exists $entries $above]} { set outermost $above }
    set net [$above getNet]
  }
  return $outermost
}

# Balances the branches, or each leaf of them, against the latest. A leaf
# entry is the input of the leaf buffer, so that a leaf round also takes out
# the spread that the builder leaves between the leaves of one gate. Entries
# within the window (at SS and FF) of the latest are left alone, and the
# others are taken to the middle of it.
proc balance_clock {level passes {window {0.0 0.0}}} {
  global balance_cells balance_count dbu
  lassign $window window_slow window_fast
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set inserted 0
    foreach clock {clk pclk} {
      lassign [::clock_arrival::measure $clock] name pins means
      set clock_pins {}
      dict for {pin corners} $pins {
        dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK] [lmap corner {slow fast} {sta::time_sta_ui [dict get $corners $corner]}]
      }
      set entry_of {}
      dict for {clock_pin times} $clock_pins {
        if {[on_trunk $clock_pin]} {
          dict set entry_of $clock_pin $clock_pin
        } elseif {$level eq "leaf"} {
          dict set entry_of $clock_pin [[driver_of [$clock_pin getNet]] findITerm A]
        } else {
          dict set entry_of $clock_pin [branch_entry $clock_pin]
        }
      }
      set entries {}
      foreach entry [dict values $entry_of] { dict set entries $entry 1 }
      set branches {}
      dict for {clock_pin times} $clock_pins {
        dict lappend branches [outermost_entry [dict get $entry_of $clock_pin] $entries] $times
      }
      set means [dict map {entry times} $branches {
        lmap index {0 1} {expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time $index}]] / [llength $times]}}
      }]
      set latest_slow [tcl::mathfunc::max {*}[lmap mean [dict values $means] {lindex $mean 0}]]
      set latest_fast [tcl::mathfunc::max {*}[lmap mean [dict values $means] {lindex $mean 1}]]
      if {[info exists first_latest($clock)] && $latest_slow > $first_latest($clock) + 10.0} {
        error [format "%s balance: the latest %s arrival rose from %.1f to %.1f ps" $level $clock $first_latest($clock) $latest_slow]
      }
      if {![info exists first_latest($clock)]} { set first_latest($clock) $latest_slow }
      set residual 0.0
      dict for {entry mean} $means {
        lassign $mean slow fast
        set gap_slow [expr {$latest_slow - $slow}]
        set gap_fast [expr {$latest_fast - $fast}]
        if {$gap_slow <= $window_slow && $gap_fast <= $window_fast} continue
        set string [best_string $balance_cells [expr {$gap_slow - $window_slow / 2}] [expr {$gap_fast - $window_fast / 2}]]
        set inst [$entry getInst]
        lassign [$inst getLocation] x y
        foreach cell $string {
          insert_buffer -buffer_cell $cell -load_pins [list "[$inst getName]/[[$entry getMTerm] getName]"] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkbuf_balance_$balance_count -net_name clknet_balance_$balance_count
          incr balance_count
          incr inserted
        }
        set residual [expr {max($residual, $latest_slow - $slow)}]
      }
      puts [format "%s balance pass %d: %s has %d entries, latest %.1f ps at SS and %.1f ps at FF, widest gap %.1f ps at SS" \
        $level $pass $clock [dict size $means] $latest_slow $latest_fast $residual]
    }
    puts "$level balance pass $pass: $inserted buffers"
    if {!$inserted} break
  }
}

# The ECO stage trims the leaves again on the routed block's extraction, to
# 24 ps at SS and 16 ps at FF, so the leaf round only needs to bring each leaf
# within half that of the latest.
set balance_count 0
balance_clock branch 4
balance_clock leaf 3 {12.0 8.0}
foreach root [dict values $gate_roots] { $root setPlacementStatus LOCKED }
detailed_placement
foreach root [dict values $gate_roots] { $root setPlacementStatus PLACED }

# SCAN ORDER
# Before hold repair, so that the chains take buffers only where they change
# leaf. Each chain visits its leaves from the latest clock arrival at FF to the
# earliest, so that every link between leaves is captured no later than it is
# launched. The chain list for the scan shift simulation is written again.
estimate_parasitics -placement
set leaf_arrival {}
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    dict lappend leaf_arrival [[[[sta::sta_to_db_pin $pin] getInst] findITerm CLK] getNet] [dict get $corners fast]
  }
}
set leaf_arrival [dict map {leaf times} $leaf_arrival {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
scan_order_by_leaf $block $scan_chains $scan_first_stages $build/scan_chains.txt $leaf_arrival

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
lassign [worst_gate_distance $block $gate_roots] distance gate
if {$distance > $gate_distance_um} {
  error [format "clock tree: %s stands %.1f um from its root buffer, over %.1f um" $gate $distance $gate_distance_um]
}

# The installed optimize_mirroring flips a different pair of cells from run to
# run on the same database, so the stage leaves the orientations as placed.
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

set threads [ord::thread_count]
source flow/scripts/platform.tcl
source flow/scripts/checks.tcl
set_thread_count $threads

# The hold repair ran on constraints read without SIGNOFF_MODE, in which the
# test inputs are free, so the links are timed that way here too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  error "hold_classes: unset SIGNOFF_MODE, since the hold repair timed the flow's own mode"
}
foreach name {DB SDC REPORT} {
  if {![info exists ::env($name)]} { error "hold_classes: set $name" }
}
set report_path $::env(REPORT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set chain_list [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]

# LOAD
read_db $::env(DB)
set block [ord::get_db_block]
read_kit_libraries {slow fast}
setup_kit_timing
# As at the clock tree stage, placement parasitics take the clock wires on M5.
set_wire_rc -clock -layer M5
if {$spef ne ""} {
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
if {$spef ne ""} {
  foreach corner {slow fast} { read_spef -corner $corner $spef }
} else {
  estimate_parasitics -placement
}

# HOLD BUFFERS
# repair_timing -hold names its buffers hold<N>.
set buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "hold_classes: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  dict set buffers [$inst getName] $inst
}
set buffer_count [dict size $buffers]
if {!$buffer_count} { error "hold_classes: no hold buffers in $::env(DB)" }

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers [$bterm getName] }
  }
  if {[llength $drivers] != 1} { error "hold_classes: net [$net getName] has drivers {$drivers}" }
  return [lindex $drivers 0]
}

# CHAINS
# A chain is the tree of hold buffers below one buffer that a register, port
# or logic cell drives, and it serves one link.
set top_of {}
dict for {name inst} $buffers {
  set top $name
  set seen {}
  while 1 {
    set net [[[dict get $buffers $top] findITerm A] getNet]
    if {$net eq "NULL"} { error "hold_classes: $top has no input net" }
    set driver [net_driver $net]
    set upper [lindex [split $driver /] 0]
    if {![dict exists $buffers $upper] || $upper eq $driver} break
    if {$upper in $seen} { error "hold_classes: hold buffers loop at $upper" }
    lappend seen $upper
    set top $upper
  }
  dict set top_of $name $top
  dict lappend members $top $name
  dict set root $top $driver
}

set loads {}
dict for {top names} $members {
  set pins {}
  foreach name $names {
    set net [[[dict get $buffers $name] findITerm Y] getNet]
    if {$net eq "NULL"} { error "hold_classes: $name drives no net" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[$iterm getInst] getName]
      if {[dict exists $buffers $load]} continue
      lappend pins "$load/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  }
  if {![llength $pins]} { error "hold_classes: the chain below $top reaches no load" }
  dict set loads $top $pins
}

# CLOCK LEAVES AND BRANCHES
# A branch is the clock gate above a register, or the ungated tree.
proc clock_branch {net} {
  global branch_of_net
  set start [$net getName]
  if {[info exists branch_of_net($start)]} { return $branch_of_net($start) }
  while 1 {
    if {[llength [$net getBTerms]]} { set branch ungated; break }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "hold_classes: clock net [$net getName] has no driver" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { set branch [$driver getName]; break }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { error "hold_classes: clock net [$net getName] is driven by $master" }
    set net [[$driver findITerm A] getNet]
  }
  set branch_of_net($start) $branch
  return $branch
}

proc clock_net {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return [$iterm getNet] }
  }
  error "hold_classes: [$inst getName] has no clock pin"
}

# SCAN CHAINS
set next_in_chain {}
if {$chain_list ne ""} {
  set channel [open $chain_list]
  set previous ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain } $line]} {
      set previous ""
    } elseif {[regexp {^  (\S+)$} $line -> flop]} {
      if {$previous ne ""} { dict set next_in_chain $previous $flop }
      set previous $flop
    } elseif {[string trim $line] ne ""} {
      error "hold_classes: unparsed line in $chain_list: $line"
    }
  }
  close $channel
  if {![dict size $next_in_chain]} { error "hold_classes: no chains in $chain_list" }
}

# Worst hold path at FF through any of the pins, as {slack start end clock}
# Names are looked up one at a time, because get_pins misses escaped names
# given in a list.
proc worst_hold {names} {
  set through {}
  foreach name $names {
    set object [expr {[string match */* $name] ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$object eq ""} { error "hold_classes: no pin or port $name" }
    lappend through $object
  }
  set ends [find_timing_paths -path_delay min -scenes fast -through $through -group_path_count 1]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  return [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint] \
    [get_name [get_property $end endpoint_clock]]]
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

# CLASSIFY
set class_names {
  scan_between_leaves "scan links between leaves"
  scan_within_leaf "scan links within a leaf"
  functional_between_branches "register links between branches"
  functional_within_branch "register links within a branch"
  input_port "paths from input ports"
  macro "fakeram pins"
  other "others"
}
set macro_masters [::clock_arrival::macros]
set links {}
dict for {top names} $members {
  set found [worst_hold "$top/A"]
  if {![llength $found]} { error "hold_classes: no hold path through the chain below $top (root [dict get $root $top])" }
  lassign $found slack start end clock
  set start_name [pin_name $start]
  set end_name [pin_name $end]
  set start_inst [expr {[$start is_top_level_port] ? "" : [[sta::sta_to_db_pin $start] getInst]}]
  set end_inst [expr {[$end is_top_level_port] ? "" : [[sta::sta_to_db_pin $end] getInst]}]
  set start_macro [expr {$start_inst ne "" && [[$start_inst getMaster] getName] in $macro_masters}]
  set end_macro [expr {$end_inst ne "" && [[$end_inst getMaster] getName] in $macro_masters}]
  set end_pin [lindex [split $end_name /] end]
  set launch_branch ""
  set capture_branch ""
  if {$start_inst eq ""} {
    set class [expr {[$start is_top_level_port] ? "input_port" : "other"}]
  } elseif {$start_macro || $end_macro} {
    set class macro
  } elseif {$end_inst ne "" && [string match SDF* [[$end_inst getMaster] getName]] \
      && [string match SDF* [[$start_inst getMaster] getName]] && $end_pin in {SI D}} {
    set launch_net [clock_net $start]
    set capture_net [clock_net $end]
    set launch_branch [clock_branch $launch_net]
    set capture_branch [clock_branch $capture_net]
    if {$end_pin eq "SI"} {
      if {[dict size $next_in_chain]} {
        set launch [$start_inst getName]
        if {![dict exists $next_in_chain $launch] || [dict get $next_in_chain $launch] ne [$end_inst getName]} {
          error "hold_classes: $start_name to $end_name is no link of the scan chains"
        }
      }
      set class [expr {$launch_net eq $capture_net ? "scan_within_leaf" : "scan_between_leaves"}]
    } else {
      set class [expr {$launch_branch eq $capture_branch ? "functional_within_branch" : "functional_between_branches"}]
    }
  } else {
    set class other
  }
  dict set links $top [dict create class $class buffers [llength $names] start $start_name end $end_name clock $clock \
    start_pin $start end_pin_object $end after $slack launch_branch $launch_branch capture_branch $capture_branch]
}

puts "hold_classes: [dict size $links] links classified"

# ARRIVAL GAPS
# Capture minus launch, each the midpoint of the early and late arrival of the
# rising clock at the register's clock pin
dict for {top link} $links {
  if {[dict get $link class] ne "functional_between_branches"} continue
  set launch_pin [get_pins [[[sta::sta_to_db_pin [dict get $link start_pin]] getInst] getName]/CLK]
  set launch [::clock_arrival::at_vertex [lindex [$launch_pin vertices] 0] rise]
  set capture_pin [get_pins [[[sta::sta_to_db_pin [dict get $link end_pin_object]] getInst] getName]/CLK]
  set capture [::clock_arrival::at_vertex [lindex [$capture_pin vertices] 0] rise]
  foreach corner {fast slow} {
    set clock [dict get $link clock]
    set gap [expr {[sta::time_sta_ui [dict get $capture $clock $corner]] - [sta::time_sta_ui [dict get $launch $clock $corner]]}]
    dict set links $top gap_$corner $gap
  }
}

# AFTER REPAIR, PLACEMENT PARASITICS
estimate_parasitics -placement
dict for {top link} $links {
  dict set links $top after_placement [lindex [worst_hold "$top/A"] 0]
}

puts "hold_classes: after repair timed with placement parasitics"

# BEFORE REPAIR
# Each hold buffer is taken out in the database, its loads moving back to the
# net that feeds it. remove_buffers is not used, since given the hold buffers
# it also takes other buffers and leaves the first buffer of every chain.
set instances_before [llength [$block getInsts]]
dict for {name inst} $buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set left [llength [lmap inst [$block getInsts] {expr {[regexp {^hold[0-9]+$} [$inst getName]] ? 1 : [continue]}}]]
set removed [expr {$instances_before - [llength [$block getInsts]]}]
if {$left || $removed != $buffer_count} {
  error "hold_classes: $removed instances removed and $left of $buffer_count hold buffers left"
}
estimate_parasitics -placement
dict for {top link} $links {
  set found [worst_hold [dict get $loads $top]]
  if {![llength $found]} { error "hold_classes: no hold path to the loads of $top once it is removed" }
  dict set links $top before [lindex $found 0]
}

# TOTALS
set table {}
foreach {class label} $class_names {
  foreach key {buffers links} { dict set table $class $key 0 }
  foreach key {before after after_placement} { dict set table $class $key {} }
}
dict for {top link} $links {
  set class [dict get $link class]
  dict set table $class buffers [expr {[dict get $table $class buffers] + [dict get $link buffers]}]
  dict set table $class links [expr {[dict get $table $class links] + 1}]
  foreach key {before after after_placement} {
    dict set table $class $key [concat [dict get $table $class $key] [dict get $link $key]]
  }
}
set buffer_sum 0
set link_sum 0
dict for {class figures} $table {
  incr buffer_sum [dict get $figures buffers]
  incr link_sum [dict get $figures links]
}
if {$buffer_sum != $buffer_count || $link_sum != [dict size $members] || [dict size $top_of] != $buffer_count} {
  error "hold_classes: $buffer_sum buffers in $link_sum links, but $buffer_count hold buffers in [dict size $members] chains"
}

proc worst {values} {
  if {![llength $values]} { return "-" }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}

proc percentiles {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [lmap share {0 0.1 0.25 0.5 0.75 0.9 1} {
    format %.1f [lindex $sorted [expr {min($count - 1, int($share * ($count - 1) + 0.5))}]]
  }]
}

# REPORT
set channel [open $report_path w]
set parasitics [expr {$spef ne "" ? "extracted ([file tail $spef])" : "placement"}]
puts $channel "hold buffers of [file tail $::env(DB)], $buffer_count buffers in [dict size $members] links"
puts $channel "hold slack at FF in ps: before repair with the hold buffers removed and placement parasitics,"
puts $channel "after repair with placement and with $parasitics parasitics"
puts $channel ""
puts $channel [format "%-34s %7s %6s %8s %8s %8s" class buffers links before "after pl" after]
foreach {class label} $class_names {
  set figures [dict get $table $class]
  puts $channel [format "%-34s %7d %6d %8s %8s %8s" $label [dict get $figures buffers] [dict get $figures links] \
    [worst [dict get $figures before]] [worst [dict get $figures after_placement]] [worst [dict get $figures after]]]
}
puts $channel [format "%-34s %7d %6d" total $buffer_sum $link_sum]

set gaps {}
dict for {top link} $links {
  if {[dict get $link class] ne "functional_between_branches"} continue
  foreach corner {fast slow} { dict lappend gaps $corner [dict get $link gap_$corner] }
}
puts $channel "\nclock arrival gap of the register links between branches, capture minus launch, in ps ($parasitics parasitics)"
puts $channel [format "%-6s %6s %6s %6s %6s %6s %6s %6s" corner min p10 p25 median p75 p90 max]
if {[dict size $gaps]} {
  foreach corner {fast slow} {
    puts $channel [format "%-6s %6s %6s %6s %6s %6s %6s %6s" [dict get {fast FF slow SS} $corner] {*}[percentiles [dict get $gaps $corner]]]
  }
}

set pairs {}
dict for {top link} $links {
  if {[dict get $link class] ni {functional_between_branches functional_within_branch scan_between_leaves scan_within_leaf}} continue
  set key [list [dict get $link launch_branch] [dict get $link capture_branch]]
  dict incr pair_buffers $key [dict get $link buffers]
  dict lappend pairs $key $top
}
puts $channel "\nregister links by branch pair, most buffers first (gap median at FF and SS in ps, capture minus launch)"
puts $channel [format "%7s %6s %7s %7s %8s  %s" buffers links gap_FF gap_SS before "launch branch -> capture branch"]
set ranked [lsort -integer -decreasing -stride 2 -index 1 $pair_buffers]
foreach {key count} [lrange $ranked 0 39] {
  set tops [dict get $pairs $key]
  set fast_gaps [lmap top $tops {expr {[dict exists $links $top gap_fast] ? [dict get $links $top gap_fast] : [continue]}}]
  set slow_gaps [lmap top $tops {expr {[dict exists $links $top gap_slow] ? [dict get $links $top gap_slow] : [continue]}}]
  set fast_median [expr {[llength $fast_gaps] ? [lindex [percentiles $fast_gaps] 3] : "-"}]
  set slow_median [expr {[llength $slow_gaps] ? [lindex [percentiles $slow_gaps] 3] : "-"}]
  set before [worst [lmap top $tops {dict get $links $top before}]]
  puts $channel [format "%7d %6d %7s %7s %8s  %s -> %s" $count [llength $tops] $fast_median $slow_median $before {*}$key]
}

puts $channel "\nlinks, worst before repair first"
puts $channel [format "%-28s %4s %8s %8s  %s" class bufs before after "startpoint -> endpoint"]
set order [lsort -real -index 1 [lmap {top link} $links {list $top [dict get $link before]}]]
foreach entry $order {
  set link [dict get $links [lindex $entry 0]]
  puts $channel [format "%-28s %4d %8.1f %8.1f  %s -> %s" [dict get $link class] [dict get $link buffers] \
    [dict get $link before] [dict get $link after] [dict get $link start] [dict get $link end]]
}
close $channel
puts "hold_classes: $buffer_count buffers in $link_sum links, report in $report_path"

# SCAN ORDER BY CLOCK LEAF
# The chains are stitched by location before the tree exists, so two thirds of
# their links join flops on different leaves of the tree, often behind
# different clock gates, with up to 30 ps of skew at FF. Each such link then
# needs a string of hold buffers. Once the tree is built, every chain keeps its
# flops but visits them leaf by leaf, the flops of a leaf in their old order. A
# first synchronizer stage keeps its second stage right behind it. The leaves
# follow their clock arrival from the latest to the earliest, so that a link
# between leaves never captures later than it launches (leaf_arrival: leaf net
# to its flops' mean arrival at FF).

# Flop whose SI pin is on a net, through buffers where allowed (the scan_in
# port buffer)
proc scan_order_next {net {through_buffers 0}} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list $inst $net] }
      if {$through_buffers && [string match BUF* [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
    }
    set net $next
  }
  return {}
}

# Follows a chain from its scan_in port through the SI pins
proc scan_order_trace {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [scan_order_next $net 1] flop head
  set flops {}
  while {$flop ne ""} {
    if {$flop in $flops} { error "scan_order: chain $chain loops at [$flop getName]" }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    lassign [scan_order_next $net] flop found
    if {$flop ne "" && $found ne $net} {
      error "scan_order: chain $chain is buffered after [[lindex $flops end] getName]"
    }
  }
  return [list $head $flops]
}

# Pin that carries the chain's last QN out to scan_out: the port itself or the
# input of its buffer
proc scan_order_tail {block chain last} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [[$last findITerm QN] getNet]
  if {[$port getNet] eq $net} { return $port }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
        [[$inst findITerm Y] getNet] eq [$port getNet]} {
      return $iterm
    }
  }
  error "scan_order: scan_out\[$chain\] is not driven from [$last getName]"
}

proc scan_order_by_leaf {block chains first_stages report_file leaf_arrival} {
  set report [open $report_file w]
  set links_before 0
  set links_after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [scan_order_trace $block $chain] head flops
    set tail [scan_order_tail $block $chain [lindex $flops end]]

    # units: a flop, or a first synchronizer stage with its second stage
    set units {}
    set leaf_of {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      set unit [list $flop]
      if {[string match $first_stages [$flop getName]]} {
        incr index
        lappend unit [lindex $flops $index]
      }
      set leaf [[$flop findITerm CLK] getNet]
      dict lappend units $leaf [list $index $unit]
    }
    set order {}
    dict for {leaf members} $units {
      if {![dict exists $leaf_arrival $leaf]} { error "scan_order: no clock arrival for leaf [$leaf getName]" }
      lappend order [list [dict get $leaf_arrival $leaf] $members]
    }
    set ordered {}
    foreach entry [lsort -real -decreasing -index 0 $order] {
      foreach member [lindex $entry 1] { lappend ordered {*}[lindex $member 1] }
    }
    if {[llength $ordered] != [llength $flops]} { error "scan_order: chain $chain lost flops" }
    if {[string match $first_stages [[lindex $ordered end] getName]]} {
      error "scan_order: chain $chain would end on [[lindex $ordered end] getName]"
    }

    # restitch
    foreach flop $flops { [$flop findITerm SI] disconnect }
    set previous $head
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $previous

    foreach list [list $flops $ordered] name {before after} {
      set changes 0
      for {set index 1} {$index < [llength $list]} {incr index} {
        if {[[[lindex $list $index] findITerm CLK] getNet] ne [[[lindex $list $index-1] findITerm CLK] getNet]} {
          incr changes
        }
      }
      incr links_$name $changes
    }
    puts $report "chain $chain [llength $ordered] flops from scan_in\[$chain\] to scan_out\[$chain\], every flop inverts"
    foreach flop $ordered { puts $report "  [$flop getName]" }
  }
  close $report
  puts "scan order: links between leaves $links_before before, $links_after after"
}

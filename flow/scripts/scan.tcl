# SCAN CONFIGURATION
set scan_chains 16
set scan_pclk_chain 15
# First stages of vnf_sync and vnf_reset_sync, by instance name
set scan_first_stages {*_sync.meta*}

# SWAP
# DFFHQN has the scan twin SDFH with the same D, CLK and QN. Any other
# sequential cell (DFFHQx4, negative edge, asynchronous set or reset) has none
# in the kit and stops the flow. The twin has two more pins, so odb cannot swap
# the master in place: the flop is made again under its own name.
proc scan_swap {block} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$} $name -> size vt]} {
      set twin [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt]
      set instance_name [$inst getName]
      set pins [dict create SE $scan_enable]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $twin $instance_name]
      dict for {pin net} $pins { [$flop findITerm $pin] connect $net }
      incr swapped
    } elseif {[regexp {^(DFF|ASYNC|SDF|DHL|DLL)} $name] && ![string match SDFH* $name]} {
      error "scan_swap: [$inst getName] ($name) has no scan twin"
    }
  }
  puts "scan_swap: $swapped flops swapped to SDFH"
}

# CLOCK DOMAIN OF A NET
# Walks back through buffers, inverters and clock gates to a clock port.
proc scan_clock_root {net} {
  global scan_root_of
  set start $net
  while {![info exists scan_root_of($net)]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set scan_root_of($net) [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "scan_clock_root: [$start getName] has no clock port" }
    set master [[$driver getMaster] getName]
    set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$driver findITerm $pin] getNet]
  }
  return $scan_root_of($net)
}

# ORDER
# Flops of a strip run up its west half and back down its east half, so each
# chain starts and ends at the south edge near its scan ports. A first
# synchronizer stage is followed at once by the flop it drives, so that it feeds
# nothing but its own second stage and never ends a chain.
proc scan_strip_order {flops follower} {
  set xs [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x < $middle} { lappend up [list $y $flop] } else { lappend down [list $y $flop] }
  }
  set ordered {}
  foreach entry [concat [lsort -integer -index 0 $up] [lsort -integer -decreasing -index 0 $down]] {
    set flop [lindex $entry 1]
    lappend ordered $flop
    if {[dict exists $follower $flop]} { lappend ordered [dict get $follower $flop] }
  }
  return $ordered
}

proc scan_second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {$load eq $flop || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* $master]} { return $load }
        if {[regexp {^(BUF|INV)} $master]} { lappend next [[$load findITerm Y] getNet] }
      }
    }
    set nets $next
  }
  error "scan_second_stage: no second stage behind [$flop getName]"
}

# STITCH
proc scan_stitch {block} {
  global scan_chains scan_pclk_chain scan_first_stages
  set domain {}
  set follower {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set domain $inst [scan_clock_root [[$inst findITerm CLK] getNet]]
    if {[string match $scan_first_stages [$inst getName]]} {
      dict set follower $inst [scan_second_stage $inst]
    }
  }
  set second [dict values $follower]
  set pixel {}
  set bus {}
  dict for {inst root} $domain {
    if {$inst in $second} continue
    if {[dict exists $follower $inst] && [dict get $domain [dict get $follower $inst]] ne $root} {
      error "scan_stitch: [$inst getName] and its second stage are clocked apart"
    }
    switch $root {
      clk { lappend pixel $inst }
      pclk { lappend bus $inst }
      default { error "scan_stitch: [$inst getName] has no functional clock" }
    }
  }

  # 15 strips of equal count across the die for clk, one chain for pclk
  set strips [expr {$scan_chains - 1}]
  set pixel [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $pixel]
  set per_chain [expr {int(ceil(double([llength $pixel]) / $strips))}]
  set chains {}
  for {set chain 0} {$chain < $strips} {incr chain} {
    set members [lrange $pixel [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    dict set chains $chain [scan_strip_order $members $follower]
  }
  dict set chains $scan_pclk_chain [scan_strip_order $bus $follower]

  set report [open $::build/scan_chains.txt w]
  dict for {chain flops} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }
    scan_connect_output $block "scan_out\[$chain\]" $previous
    puts $report "chain $chain [llength $flops] flops from scan_in\[$chain\] to scan_out\[$chain\], every flop inverts"
    foreach flop $flops { puts $report "  [$flop getName]" }
  }
  close $report
  puts "scan_stitch: [dict size $chains] chains, [dict size $domain] flops, [dict size $follower] first stages"
}

# The RTL drives scan_out low through a buffer from a tie cell. The port moves
# to the last flop of its chain, and the buffer and tie cell go once they drive
# nothing else.
proc scan_connect_output {block port net} {
  set bterm [$block findBTerm $port]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    set input [$driver findITerm A]
    odb::dbNet_destroy $tied
    set tied [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

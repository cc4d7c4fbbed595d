source flow/scripts/platform.tcl

# LIMIT
# 60 ps at every pin of the clock tree: buffers, clock gates and clock pins
set limit_ps 60.0

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
read_db $::env(DB)
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [corner_libraries [dict get {slow SS fast FF typical TT} $corner]] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# CLOCK TREE PINS
# Every pin from the clock ports down to the register and macro clock pins,
# through any cell that is not a register or a macro, so that a delay cell or
# a gate in the tree cannot hide the pins behind it. A clock gate passes the
# clock from its CLK pin only.
set block [ord::get_db_block]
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

set worst 0.0
set worst_pin ""
set over 0
foreach name $pins {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit_ps} { incr over }
}
puts [format "clock slew in %s at %s: worst %.1f ps at %s, %d of %d tree pins over %.0f ps" \
  $mode $corner $worst $worst_pin $over [llength $pins] $limit_ps]
if {$over} {
  error "clock_slew: $over clock tree pins over $limit_ps ps in $mode at $corner"
}

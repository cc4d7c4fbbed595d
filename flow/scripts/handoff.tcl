source flow/scripts/platform.tcl
source $::env(OUTLINE)

set handoff $build/handoff
set mode $::env(SIGNOFF_MODE)
file mkdir $handoff
read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# write_abstract_lef blocks each occupied layer over the whole die box. The
# notch belongs to the neighbouring block, so every obstruction is cut back to
# the L: the foot below the notch line and the leg west of the notch.
if {$mode eq "func"} {
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0 || abs([$die xMax] - round($die_width * $dbu)) > 1
      || abs([$die yMax] - round($die_height * $dbu)) > 1} {
    error "handoff: die [$die xMax] x [$die yMax] dbu is not the outline $die_width x $die_height um"
  }
  set width [format %.3f $die_width]
  set height [format %.3f $die_height]
  set notch_left [format %.3f $notch_x]
  set notch_bottom [format %.3f $notch_y]

  set abstract $build/.${design}_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  set channel [open $abstract]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  file delete $abstract

  set written {}
  set section ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set section pin }
    if {[regexp {^\s*END\s} $line] && $section eq "pin"} { set section "" }
    if {$section eq "pin" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]
        && $x1 > $notch_x && $y1 > $notch_y} {
      error "handoff: pin $pin has a shape in the notch ($x0 $y0 $x1 $y1)"
    }
    if {$section eq "obs" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$x0 != 0 || $y0 != 0 || abs($x1 - $die_width) > 0.001 || abs($y1 - $die_height) > 0.001} {
        error "handoff: obstruction $x0 $y0 $x1 $y1 is not the die box, so it can't be cut to the L"
      }
      lappend written "${indent}RECT  0 0 $width $notch_bottom ;"
      lappend written "${indent}RECT  0 $notch_bottom $notch_left $height ;"
      incr cut
      continue
    }
    if {[regexp {^\s*END\s+\S+\s*$} $line] && $section eq "obs"} { set section "" }
    lappend written $line
  }
  if {$cut == 0} {
    error "handoff: the abstract has no obstruction to cut to the L"
  }
  set channel [open $handoff/$design.lef w]
  puts $channel [join $written \n]
  close $channel
  puts "handoff: $design.lef, $cut obstructions cut to the L"

  # NETLISTS
  # The first for timing and simulation, the second with every physical cell
  # and the supply connections for LVS
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$design.v
  write_verilog -include_pwr_gnd $handoff/${design}_lvs.v
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival. With
# the three corners loaded, the register chosen is nearest the mean at all of
# them, so the one reference pin serves every corner of the hand-off.
source $platform_dir/liberty_suppressions.tcl
set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [corner_libraries [dict get {slow SS fast FF typical TT} $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set constraints $handoff/${design}_$mode.sdc
write_sdc -no_timestamp $constraints

# The integrator has only the views, so the file must source nothing and name
# no file outside them.
set channel [open $constraints]
set text [read $channel]
close $channel
foreach {pattern what} {
  {(^|[\s;\[])(source|read_\w+|exec|open|file|glob)\s} "a command that reads a file"
  {/(opt|work|var|tmp|home|usr)/} "an absolute path"
  {\$(::)?env} "an environment variable"
  {\.(tcl|sdc|lib|lef|v)\M} "a file name"
} {
  if {[regexp -line -- $pattern $text line]} {
    error "handoff: $constraints has $what: [string range $line 0 200]"
  }
}
foreach clock {clk pclk} {
  if {![regexp "create_clock -name $clock " $text]} {
    error "handoff: $constraints defines no clock $clock"
  }
}
puts "handoff: [file tail $constraints], standalone"

source flow/scripts/platform.tcl
source flow/scripts/scan.tcl
source flow/scripts/pins.tcl
source flow/scripts/macros.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

# NETLIST
read_kit_lefs
read_kit_libraries slow
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

scan_swap $block

# OUTLINE
# An L: the die rectangle without its northeast corner, which belongs to the
# ISP statistics block. The core keeps core_margin from every edge of the L.
# The die and core stay rectangles, because place_pins fails on a polygonal die
# in this OpenROAD, and the notch is kept out on every layer instead.
set m $core_margin
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH KEEP-OUT
# Rows stop short of the notch by the core margin. A hard blockage holds
# placement out of that strip and the notch, and obstructions on M1 to M9 hold
# routing and the grid out of the notch.
set keepout [list [expr {round(($notch_x - $m) * $dbu)}] [expr {round(($notch_y - $m) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} continue
  set site [$row getSite]
  set sites [expr {([lindex $keepout 0] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
}
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# MACRO PLACEMENT
# Sites in x, M4 tracks (0.048 um) in y, so that every macro pin lies on a track
proc snap {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6) * $pitch * 1000) / 1000.0}]
}

# West to east: IN facing the lanes, the lanes, G1 over G2 facing the lanes and
# DET back to back with them facing the foot. IN hangs from the top edge, which
# puts its rd_out pins near mid-height between the two lanes, and the G1 and G2
# read pins (centred 9.1 um above each macro's lower edge) straddle mid-height.
# DET stands on the bottom edge with its pins
# towards the fusion unit, det_setback west of the notch line, so that its top
# pins keep a channel for their drivers and hold buffers.
set west_channel 20.0
set det_setback 8.0

# G1's rd_out[0] lies 48 nm above its lower edge. Stood on G2, the router's
# access to it broke the M4 spacing to G2's obstruction on every routed run,
# so the two macros stand ten M4 pitches apart.
set stack_gap 0.48
set macro_width 16.72
set tall 84.0
set short 42.0
set stack_y [expr {min($die_height / 2 - $short / 2 - 9.1, $die_height - $m - 2 * $short - $stack_gap)}]
set det_x [expr {$notch_x - $det_setback - $macro_width}]
set stack_x [expr {$det_x - 2 * $macro_halo - $macro_width}]
set location [dict create \
  in  [list [expr {$m + $west_channel}] [expr {$die_height - $m - $tall}]] \
  g1  [list $stack_x [expr {$stack_y + $short + $stack_gap}]] \
  g2  [list $stack_x $stack_y] \
  det [list $det_x $m]]
foreach {role master pattern orientation} $macro_table {
  set inst [find_macro $block $role]
  lassign [dict get $location $role] x y
  # the pin edge on the site grid
  if {$orientation eq "MY"} {
    set x [expr {$m + [snap [expr {$x + $macro_width - $m}] 0.054] - $macro_width}]
  } else {
    set x [expr {$m + [snap [expr {$x - $m}] 0.054]}]
  }
  set y [snap $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set macro_inst $role $inst
}
set lanes_west [expr {[lindex [dict get $location in] 0] + $macro_width + $macro_halo}]
set lanes_east [expr {$stack_x - $macro_halo}]
set clk_pin_x [snap [expr {($lanes_west + $lanes_east) / 2}] 0.048]

# TAPS
# The halo cuts rows around each macro. DET and IN touch the core edge, and the
# gap between G1/G2 and DET is exactly two halos, so no short row is left beside a macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# clk enters under the lanes
place_pin -pin_name clk -layer M5 -location [list $clk_pin_x 0] -pin_size {0.024 0.3} -force_to_die_boundary
place_io $block

# REPORT
set report [open $build/2_floorplan.rpt w]
puts $report "die L: $die_width x $die_height um, notch from ($notch_x, $notch_y), core margin $m um"
foreach role {in g1 g2 det} {
  set inst [dict get $macro_inst $role]
  set box [$inst getBBox]
  puts $report [format "%-4s %-40s %s (%.3f %.3f) to (%.3f %.3f)" $role [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set det_east [expr {[[[dict get $macro_inst det] getBBox] xMax] / double($dbu)}]
puts $report [format "DET setback from the notch line: %.3f um" [expr {$notch_x - $det_east}]]
puts $report [format "clk pin at x = %.3f um, lanes from %.3f to %.3f um" $clk_pin_x $lanes_west $lanes_east]
report_cell_figures $block $report
close $report
puts [exec cat $build/2_floorplan.rpt]

write_db $build/2_floorplan.odb

source flow/scripts/platform.tcl
source flow/scripts/scan.tcl
source scripts/measure.tcl

# DESIGN
# A database is measured as it stands. The synthesized netlist is measured
# after the scan swap, which is what the outline is sized from.
if {[info exists ::env(DB)]} {
  source $::env(OUTLINE)
  read_db $::env(DB)
  set block [ord::get_db_block]
  report_cell_figures $block
  exit
}
read_kit_lefs
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
scan_swap $block
set figures [cell_figures $block]
report_cell_figures $block

# OUTLINE
# The die is W x H with W = 1.6 H, less the notch of 0.35 W x 0.45 H. The core
# keeps the margin m from every edge, also along the notch, so
#   core = (W - 2m)(H - 2m) - 0.1575 W H = 1.348 H^2 - 5.2 m H + 4 m^2,
# and H solves core = (cells + macros) / 0.53.
set target 0.53
set core_margin 2.16
set used [expr {[dict get $figures cell_area] + [dict get $figures macro_area]}]
set core [expr {$used / $target}]
set m $core_margin
set a 1.348
set b [expr {-5.2 * $m}]
set c [expr {4 * $m * $m - $core}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

# Snap: H to rows (0.27 um), W and the notch corner to two sites (0.108 um)
set die_height [expr {round($height / 0.27) * 0.27}]
set die_width [expr {round(1.6 * $height / 0.108) * 0.108}]
set notch_x [expr {round(0.65 * $die_width / 0.108) * 0.108}]
set notch_y [expr {round(0.55 * $die_height / 0.27) * 0.27}]
set snapped [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - ($die_width - $notch_x) * ($die_height - $notch_y)}]
puts [format "outline: %.3f x %.3f um, notch from (%.3f, %.3f), core %.1f um2, utilization %.2f %%" \
  $die_width $die_height $notch_x $notch_y $snapped [expr {100.0 * $used / $snapped}]]

if {[info exists ::env(WRITE_OUTLINE)]} {
  set file [open $::env(WRITE_OUTLINE) w]
  puts $file [format "# Written by make outline from %.1f um2 of scan-swapped cells and %.1f um2 of macros" \
    [dict get $figures cell_area] [dict get $figures macro_area]]
  puts $file [format "set die_width %.3f" $die_width]
  puts $file [format "set die_height %.3f" $die_height]
  puts $file [format "set notch_x %.3f" $notch_x]
  puts $file [format "set notch_y %.3f" $notch_y]
  puts $file [format "set core_margin %.2f" $core_margin]
  close $file
  puts "wrote $::env(WRITE_OUTLINE)"
}

# CORE OF THE L
# The core rectangle less its part of the notch, from the outline settings
proc core_area_um2 {block} {
  global die_width die_height notch_x notch_y core_margin
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {[$core dx] == 0} {
    return 0.0
  }
  set area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [expr {$area - ($die_width - $notch_x) * ($die_height - $notch_y)}]
}

# CELL FIGURES
# Taps and fill are left out of the cell count and the SLVT share. Utilization
# counts cells and macros; with_taps adds the taps as sign-off does.
proc cell_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 macros 0 macro_area 0.0 taps 0 tap_area 0.0 \
    slvt 0 lvt 0 rvt 0 flops 0 scan_flops 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr figures taps
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* $name] && ![string match DECAP* $name]} {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      switch -glob $name {
        *_ASAP7_75t_SL { dict incr figures slvt }
        *_ASAP7_75t_L { dict incr figures lvt }
        *_ASAP7_75t_R { dict incr figures rvt }
      }
      if {[string match DFF* $name]} { dict incr figures flops }
      if {[string match SDF* $name]} { dict incr figures scan_flops }
    }
  }
  return $figures
}

proc utilization {block} {
  set figures [cell_figures $block]
  set used [expr {[dict get $figures cell_area] + [dict get $figures macro_area]}]
  return [expr {$used / [core_area_um2 $block]}]
}

proc slvt_share {block} {
  set figures [cell_figures $block]
  return [expr {double([dict get $figures slvt]) / max(1, [dict get $figures cells])}]
}

proc report_cell_figures {block {channel stdout}} {
  set figures [cell_figures $block]
  set core [core_area_um2 $block]
  set used [expr {[dict get $figures cell_area] + [dict get $figures macro_area]}]
  puts $channel [format "cells             %d" [dict get $figures cells]]
  puts $channel [format "flops             %d plain, %d scan" [dict get $figures flops] [dict get $figures scan_flops]]
  puts $channel [format "cell area         %.1f um2" [dict get $figures cell_area]]
  puts $channel [format "macros            %d, %.1f um2" [dict get $figures macros] [dict get $figures macro_area]]
  puts $channel [format "taps              %d, %.1f um2" [dict get $figures taps] [dict get $figures tap_area]]
  puts $channel [format "Vt mix            LVT %d, RVT %d, SLVT %d" \
    [dict get $figures lvt] [dict get $figures rvt] [dict get $figures slvt]]
  puts $channel [format "SLVT share        %.1f %%" [expr {100.0 * [dict get $figures slvt] / max(1, [dict get $figures cells])}]]
  if {$core == 0} return
  puts $channel [format "core area (L)     %.1f um2" $core]
  puts $channel [format "utilization       %.2f %%" [expr {100.0 * $used / $core}]]
  puts $channel [format "utilization, taps %.2f %%" [expr {100.0 * ($used + [dict get $figures tap_area]) / $core}]]
}

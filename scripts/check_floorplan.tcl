source flow/scripts/macros.tcl
source flow/scripts/scan.tcl
source scripts/measure.tcl
source $::env(OUTLINE)

# LIMITS
set utilization_target 0.53
set utilization_tolerance 0.01
set shape_tolerance 0.005
set det_setback_min 5.0
set top_signal_layer M7

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# Points of a routed net as {layer x y}, decoded from the wire's opcodes: a path
# (0) or virtual wire (14) names its layer, X (4) and Y (5) move the current
# point, and a via (7, 8) is taken at its top layer. That is enough to see M8 or
# M9 touched, since only V7 and V8 reach them. odb gives Tcl no shape iterator
# over a wire.
proc wire_points {net} {
  global layer_names tech_via_tops block_via_tops
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  # An X followed by a Y is one point, and a junction or short starts again
  # from the point it names, as the database's own decoder reads them.
  set points {}
  set at {}
  set layer ""
  set x 0
  set y 0
  set length [$wire length]
  for {set id 0} {$id < $length} {incr id} {
    set data [$wire getData $id]
    switch [expr {[$wire getOpcode $id] & 31}] {
      0 { set layer [dict get $layer_names $data] }
      1 - 2 {
        if {[dict exists $at $data]} { lassign [dict get $at $data] layer x y }
      }
      4 {
        set x $data
        if {$id + 1 < $length && ([$wire getOpcode [expr {$id + 1}]] & 31) == 5} {
          incr id
          set y [$wire getData $id]
          dict set at [expr {$id - 1}] [list $layer $x $y]
        }
        dict set at $id [list $layer $x $y]
        lappend points [list $layer $x $y]
      }
      5 {
        set y $data
        dict set at $id [list $layer $x $y]
        lappend points [list $layer $x $y]
      }
      7 { set layer [dict get $block_via_tops $data] }
      8 { set layer [dict get $tech_via_tops $data] }
    }
  }
  return $points
}

# UTILIZATION AT THE FIRST FLOORPLAN
set first [odb::dbDatabase_create]
odb::read_db $first $::env(FLOORPLAN_DB)
set utilization [utilization [[$first getChip] getBlock]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail [format "utilization at the floorplan %.2f %%, target %.0f +- %.0f %%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
} else {
  pass [format "utilization at the floorplan %.2f %% over the L" [expr {100 * $utilization}]]
}

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set layer_names {}
foreach layer [$tech getLayers] { dict set layer_names [$layer getId] [$layer getName] }
set tech_via_tops {}
foreach via [$tech getVias] { dict set tech_via_tops [$via getId] [[$via getTopLayer] getName] }
set block_via_tops {}
foreach via [$block getVias] { dict set block_via_tops [$via getId] [[$via getTopLayer] getName] }
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# OUTLINE
set die [$block getDieArea]
if {abs([um [$die dx]] - $die_width) > 0.001 || abs([um [$die dy]] - $die_height) > 0.001} {
  fail "die [um [$die dx]] x [um [$die dy]] um, outline $die_width x $die_height um"
}
foreach {name value target} [list "aspect W/H" [expr {$die_width / $die_height}] 1.6 \
    "notch width" [expr {($die_width - $notch_x) / $die_width}] 0.35 \
    "notch height" [expr {($die_height - $notch_y) / $die_height}] 0.45] {
  if {abs($value / $target - 1) > $shape_tolerance} {
    fail [format "%s %.4f, target %.2f" $name $value $target]
  } else {
    pass [format "%s %.4f" $name $value]
  }
}

# NOTCH KEEP-OUT
# Nothing of this block may lie in the notch: no cell, row, pin, wire or grid shape.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
proc in_notch {box} {
  lassign $::notch x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[in_notch [$inst getBBox]]} { lappend intruders "cell [$inst getName]" }
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} { lappend intruders "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      # a pin on the notch edge counts too
      lassign $notch x0 y0
      if {[$box xMax] >= $x0 && [$box yMax] >= $y0} { lappend intruders "pin [$bterm getName]" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_notch $box]} { lappend intruders "grid shape of [$net getName]" }
    }
  }
  foreach point [wire_points $net] {
    lassign $point layer x y
    lassign $notch x0 y0
    if {$x > $x0 && $y > $y0} { lappend intruders "wire of [$net getName] on $layer" }
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] objects in the notch, first [lindex $intruders 0]"
} else {
  pass "notch empty of cells, rows, pins, wires and grid"
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1] && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
    set blocked 1
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1] && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
set unguarded [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {expr {$layer in $obstructed ? [continue] : $layer}}]
if {!$blocked || [llength $unguarded]} {
  fail "notch keep-out incomplete: placement blockage $blocked, no obstruction on $unguarded"
} else {
  pass "notch has a placement blockage and obstructions on M1 to M9"
}

# PIN SIDES
set lanes_west [[[find_macro $block in] getBBox] xMax]
set lanes_east [[[find_macro $block g1] getBBox] xMin]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob $name {
    s_axis_* { set good [expr {[$box xMin] == [$die xMin]}] }
    m_axis_* { set good [expr {[$box xMax] == [$die xMax] && [$box yMax] < [lindex $notch 1]}] }
    clk { set good [expr {[$box yMin] == [$die yMin] && $x > $lanes_west && $x < $lanes_east}] }
    default { set good [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$good} { lappend misplaced "$name at ([um $x], [um $y])" }
  if {[$tech findLayer [[$box getTechLayer] getName]] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    lappend misplaced "$name on [[$box getTechLayer] getName]"
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off their side, first [lindex $misplaced 0]"
} else {
  pass "pins: s_axis west, m_axis east below the notch, clk south under the lanes, the rest south"
}

# MACROS
foreach {role master pattern orientation} $macro_table {
  set inst [find_macro $block $role]
  if {[$inst getOrient] ne $orientation || $orientation ni {R0 MY}} {
    fail "$role macro [$inst getName] is [$inst getOrient], plan $orientation"
  } else {
    pass "$role macro $orientation"
  }
}
set setback [expr {$notch_x - [um [[[find_macro $block det] getBBox] xMax]]}]
if {$setback < $det_setback_min} {
  fail [format "DET %.3f um west of the notch line, at least %.1f" $setback $det_setback_min]
} else {
  pass [format "DET %.3f um west of the notch line over its full height" $setback]
}

# SCAN CHAINS
# Each chain is traced from scan_in through SI and QN to scan_out. Port,
# hold and repair buffers and inverters between two links are walked through.
proc scan_reach {net} {
  set nets [list $net]
  set inputs {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend inputs $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
      }
    }
  }
  return [list $nets $inputs]
}

set traced {}
set chain_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set roots {}
  set length 0
  set last ""
  set branched 0
  while 1 {
    lassign [scan_reach $net] reached next
    if {[llength $next] > 1} { set branched 1 }
    set next [lindex $next 0]
    if {$next eq "" || [dict exists $traced $next]} break
    dict set traced $next $chain
    dict set roots [scan_clock_root [[$next findITerm CLK] getNet]] 1
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set expected [expr {$chain == $scan_pclk_chain ? "pclk" : "clk"}]
  if {$length == 0 || [$out getNet] ni $reached} {
    fail "chain $chain does not reach scan_out\[$chain\] ($length flops)"
  } elseif {$branched} {
    fail "chain $chain branches to more than one SI pin"
  } elseif {[dict keys $roots] ne [list $expected]} {
    fail "chain $chain mixes or misses clocks: [dict keys $roots], plan $expected"
  } elseif {[string match $scan_first_stages [$last getName]]} {
    fail "chain $chain ends on the first synchronizer stage [$last getName]"
  } else {
    incr chain_count
  }
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr flops }
  if {[regexp {^(DFF|ASYNC)} $master]} { fail "[$inst getName] ($master) has no scan" }
}
if {$chain_count != $scan_chains || [dict size $traced] != $flops} {
  fail "$chain_count of $scan_chains chains whole, [dict size $traced] of $flops scan flops on a chain"
} else {
  pass "$scan_chains chains hold all $flops scan flops, chain $scan_pclk_chain alone on pclk"
}

# LAYERS
# Signals route up to M7. M8 and M9 carry nothing but the supply.
set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {[$top getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
  fail "signal routing reaches [$top getName]"
} else {
  pass "signal routing layers up to [$top getName]"
}
set stray {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {$supply || [$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} { lappend stray "[$net getName] on $layer" }
    }
  }
  foreach point [wire_points $net] {
    if {[lindex $point 0] in {M8 M9}} { lappend stray "[$net getName] on [lindex $point 0]" }
  }
}
if {[llength $stray]} {
  fail "[llength $stray] signal shapes above $top_signal_layer, first [lindex $stray 0]"
} else {
  pass "M8 and M9 carry only the supply"
}

if {$failures} {
  error "check_floorplan: $failures failures"
}
puts "check_floorplan: all passed"

# REPAIR WITH PROPAGATED CLOCKS
# Setup at the slow corner, then hold at both corners with a margin. The block
# keeps 3 ps of hold at FF for flat timing at the top, and the margin adds the
# loss from global route to extraction that 95% of the near paths stay within
# (2.8 ps, runs/release_1_1.rst). The ECO stage repairs the rest on the routed
# block's own extraction. The fakeram inputs (50 ps of hold in their Liberty)
# moved most, so their clock pins take 10 ps more hold uncertainty while the
# hold repair runs.
set hold_margin 6
set macro_hold_extra 10

proc repair_clocked {{setup_margin 0}} {
  global hold_margin macro_hold_extra
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  set macro_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]
  set_clock_uncertainty -hold [expr {8 + $macro_hold_extra}] $macro_clocks
  repair_timing -hold -hold_margin $hold_margin
  unset_clock_uncertainty -hold $macro_clocks
}

# CLOCK TREE CELLS
# Buffers, inverters and clock gates from the clock ports down to the sinks.
proc clock_tree_cells {block} {
  set cells {}
  set nets [lmap port {clk pclk} {[$block findBTerm $port] getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} continue
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Legalizes new and resized cells around a tree that stays where it is. A
# bit-slice register is FIRM and may have grown over a tree cell beside it, so
# such a tree cell is left free to move.
proc legalize_around_tree {block} {
  set firm {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      dict lappend firm [[$inst getBBox] yMin] [$inst getBBox]
    }
  }
  set tree {}
  foreach inst [clock_tree_cells $block] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set clear 1
    foreach other [expr {[dict exists $firm [$box yMin]] ? [dict get $firm [$box yMin]] : {}}] {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]} { set clear 0 }
    }
    if {$clear} { lappend tree $inst }
  }
  foreach inst $tree { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $tree { $inst setPlacementStatus PLACED }
}

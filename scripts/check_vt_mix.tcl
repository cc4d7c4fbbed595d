source scripts/measure.tcl

# The requirements allow SLVT on at most 35% of the cells. Cells are counted as
# in the cell figures, without taps, fill and macros.
set slvt_limit 0.35

read_db $::env(DB)
set figures [cell_figures [ord::get_db_block]]
set cells [dict get $figures cells]
set slvt [dict get $figures slvt]
set flavoured [expr {[dict get $figures lvt] + [dict get $figures rvt] + $slvt}]

puts [format "vt mix: LVT %d, RVT %d, SLVT %d of %d cells" [dict get $figures lvt] [dict get $figures rvt] \
  $slvt $cells]
if {$cells == 0} {
  puts "VT MIX FAIL: no cells in $::env(DB)"
  exit 1
}
if {$flavoured != $cells} {
  puts "VT MIX FAIL: [expr {$cells - $flavoured}] cells of no known threshold flavour"
  exit 1
}

set share [expr {double($slvt) / $cells}]
if {$share > $slvt_limit} {
  puts [format "VT MIX FAIL: SLVT share %.2f %% over %.0f %%" [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]
  exit 1
}
puts [format "VT MIX PASS: SLVT share %.2f %% (at most %.0f %%)" [expr {100.0 * $share}] [expr {100.0 * $slvt_limit}]]

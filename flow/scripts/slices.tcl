source flow/scripts/platform.tcl
source flow/scripts/macros.tcl
source flow/scripts/slice_report.tcl

# SLICE GROUPS
# Register names are matched without their escapes and synthesis suffix.
# A stack group puts bit N of its read register beside the macro's rd_out[N]
# pin; its one capture is N.
set stack_slices {
  in  {^u_in_stack\.read_data\[(\d+)\]$}
  g1  {^u_g1_stack\.read_data\[(\d+)\]$}
  g2  {^u_g2_stack\.read_data\[(\d+)\]$}
  det {^u_det_stack\.read_data\[(\d+)\]$}
}
# A lane group gives one column to each register vector, bit N in the Nth row
# of the lane's band. The first capture is the lane, the last the bit, any in
# between name the vector. Synthesis flattens each packed array into one
# vector, so the word width splits the bit index into tap and bit again.
# Columns follow the table from west to east: the image and guide windows of
# every pass, the nine products and the three row sums.
set lane_slices {
  {^g_lane\[(\d+)\]\.u_lane\.g_set\[(\d+)\]\.image_window\[(\d+)\]$}            10
  {^g_lane\[(\d+)\]\.u_lane\.g_set\[(\d+)\]\.g_ranged\.guide_window\[(\d+)\]$}  12
  {^g_lane\[(\d+)\]\.u_lane\.product\[(\d+)\]$}                                  21
  {^g_lane\[(\d+)\]\.u_lane\.row_sum\[(\d+)\]$}                                  23
}
set read_column_gap 0.54
set lane_column_pitch 2.16
set lane_edge_gap 6.0

read_db $build/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS BY NAME
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [regsub {\$_.*$} [string map {\\ ""} [$inst getName]] ""] $inst
  }
}

# SITES
# Rows by y, and the sites already taken by taps and endcaps
set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set row_height [[[lindex $rows 0] getBBox] dy]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_at {x y} {
  global rows
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} { return $row }
  }
  return ""
}

set widest [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_L] getWidth]

# Puts inst at the first free site at or beyond x in the row holding y, the
# search going east (1) or west (-1), and fixes it there. A FIRM register can
# still be resized, so it keeps room for the widest scan flop. dont_touch would
# hold the size too, but the resizer then cannot buffer the register's nets.
proc place_slice {inst x y direction group} {
  global taken dbu widest
  set row [row_at $x $y]
  if {$row eq ""} {
    error "slices: no row at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um for [$inst getName]"
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  while 1 {
    if {$x < [$box xMin] || $x + $widest > [$box xMax]} {
      error "slices: row [$row getName] is full for [$inst getName]"
    }
    set clash 0
    foreach span [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}] {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $widest} { set clash 1 }
    }
    if {!$clash} break
    incr x [expr {$direction * $site}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  dict lappend taken [$box yMin] [list $x [expr {$x + $widest}]]
  odb::dbIntProperty_create $inst slice_x $x
  odb::dbIntProperty_create $inst slice_y [$box yMin]
  odb::dbStringProperty_create $inst slice_group $group
}

# STACK READ REGISTERS
# One column just outside the pin edge, each bit in the row of its pin
foreach {role pattern} $stack_slices {
  set macro [find_macro $block $role]
  set box [$macro getBBox]
  set east [expr {[$macro getOrient] eq "MY"}]
  set gap [expr {round(($macro_halo + $read_column_gap) * $dbu)}]
  set count 0
  dict for {name inst} $flops {
    if {![regexp $pattern $name -> bit]} continue
    set pin [[$macro findITerm "rd_out\[$bit\]"] getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$east} {
      place_slice $inst [expr {[$box xMax] + $gap}] $y 1 ${role}_read
    } else {
      place_slice $inst [expr {[$box xMin] - $gap - $widest}] $y -1 ${role}_read
    }
    incr count
  }
  if {$count == 0} { error "slices: no register matches $pattern" }
}

# LANE REGISTERS
# The lanes share the space between the IN column and the G1/G2 column, one
# horizontal band each, lane 0 at the top. Bit N of every vector lies in the
# same row, so each bit of the datapath runs along one row from west to east.
set in_box [[find_macro $block in] getBBox]
set stack_box [[find_macro $block g1] getBBox]
set west [expr {[$in_box xMax] + round($lane_edge_gap * $dbu)}]
set east [expr {[$stack_box xMin] - round($lane_edge_gap * $dbu)}]
set core [$block getCoreArea]

set vectors {}
set order 0
foreach {pattern word} $lane_slices {
  set matched 0
  dict for {name inst} $flops {
    set captures [lrange [regexp -inline $pattern $name] 1 end]
    if {![llength $captures]} continue
    set bit [lindex $captures end]
    set key [list $order {*}[lrange $captures 1 end-1]]
    if {$word > 0} {
      lappend key [expr {$bit / $word}]
      set bit [expr {$bit % $word}]
    }
    dict set vectors [lindex $captures 0] $key $bit $inst
    incr matched
  }
  if {!$matched} { error "slices: no register matches $pattern" }
  incr order
}

# Columns that do not fit between west and east go on to further tiers below,
# and the tiers are centred in the band.
set band [expr {[$core dy] / [dict size $vectors]}]
set pitch [expr {round($lane_column_pitch * $dbu)}]
set per_tier [expr {($east - $west) / $pitch + 1}]
dict for {lane columns} $vectors {
  set height 0
  dict for {key bits} $columns {
    set height [expr {max($height, [tcl::mathfunc::max {*}[dict keys $bits]] + 1)}]
  }
  set tier_height [expr {($height + 2) * $row_height}]
  set tiers [expr {([dict size $columns] + $per_tier - 1) / $per_tier}]
  if {$tiers * $tier_height > $band} {
    error "slices: lane $lane needs $tiers tiers of $height rows, more than its band"
  }
  set top [expr {[$core yMax] - $lane * $band - ($band - $tiers * $tier_height) / 2}]
  set index 0
  foreach key [lsort -dictionary [dict keys $columns]] {
    set x [expr {$west + ($index % $per_tier) * $pitch}]
    set base [expr {$top - ($index / $per_tier + 1) * $tier_height}]
    dict for {bit inst} [dict get $columns $key] {
      place_slice $inst $x [expr {$base + $bit * $row_height}] 1 lane$lane
    }
    incr index
  }
}

report_slices $block $build/4_slices.rpt
write_db $build/4_slices.odb

source flow/scripts/platform.tcl

# Writes the pin tables of the integration notes from the hand-off abstract:
#   BUILD=... OUTLINE=... OUTPUT=doc/integration_pins.inc openroad -exit scripts/pin_table.tcl
set abstract $build/handoff/$design.lef
if {![file readable $abstract]} { error "pin_table: no abstract $abstract" }
read_lef $tech_lef
read_lef $abstract
set master [[ord::get_db] findMaster $design]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# INTERFACES
set interfaces {
  {Input stream}  {^s_axis_}
  {Output stream} {^m_axis_}
  {APB}           {^(apb_|pclk$|presetn$)}
  {Pixel clock and reset} {^(clk|rst_n)$}
  {Test}          {^(scan_|test_mode$)}
}

set rows {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [[lindex [$term getMPins] 0] getBBox]
  set layer [[[lindex [[lindex [$term getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {[$box xMin] == 0} { set side west } elseif {[$box xMax] == $width} { set side east } \
    elseif {[$box yMin] == 0} { set side south } elseif {[$box yMax] == $height} { set side north } \
    else { error "pin_table: $name is on no edge" }
  set group ""
  foreach {title pattern} $interfaces {
    if {[regexp $pattern $name]} { set group $title; break }
  }
  if {$group eq ""} { error "pin_table: $name belongs to no interface" }
  # the pin's centre along its edge, on the edge itself across it
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $side {
    west { set x 0 }
    east { set x $width }
    south { set y 0 }
    north { set y $height }
  }
  dict lappend rows $group [list $name [string tolower [$term getIoType]] $side $layer \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]]
}

# TABLES
set lines {}
foreach {title pattern} $interfaces {
  lappend lines $title [string repeat ~ [string length $title]] ""
  set rule "======================== ====== ====== ===== ========== =========="
  lappend lines $rule [format "%-24s %-6s %-6s %-5s %10s %10s" Pin Dir Side Layer "x (um)" "y (um)"] $rule
  foreach row [lsort -dictionary -index 0 [dict get $rows $title]] {
    lassign $row name direction side layer x y
    lappend lines [format "%-24s %-6s %-6s %-5s %10s %10s" "``$name``" $direction $side $layer $x $y]
  }
  lappend lines $rule ""
}
set channel [open $::env(OUTPUT) w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "pin_table: [tcl::mathop::+ {*}[lmap {title group} $rows {llength $group}]] pins in $::env(OUTPUT)"

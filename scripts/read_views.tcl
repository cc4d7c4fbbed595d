source flow/scripts/platform.tcl
source $::env(OUTLINE)

# Reads one hand-off view as an integrator would, from the hand-off folder
# alone apart from the kit, and writes what it found to handoff_check/.
set view $::env(VIEW)
set handoff $build/handoff
set checks $build/handoff_check
file mkdir $checks
set findings {}

proc found {line} {
  global findings
  lappend findings $line
  puts $line
}

proc finish {name} {
  global checks findings
  set channel [open $checks/$name.txt w]
  puts $channel [join $findings \n]
  close $channel
}

# A database box in microns: x0 y0 x1 y1
proc box_um {box dbu} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

proc require {file} {
  if {![file readable $file]} { error "read_views: no view $file" }
  return $file
}

# Runs a command and fails on any warning or error it prints, since a name
# that the constraints cannot find is only a warning.
proc quietly {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  if {$failed} { error "read_views: $what: $message" }
  set lines [lsearch -all -inline -regexp [split $output \n] {WARNING|ERROR}]
  set lines [lsearch -all -inline -not -regexp $lines {STA-1140|STA-1111|STA-1212}]
  if {[llength $lines]} {
    error "read_views: $what: [llength $lines] warnings, first: [lindex $lines 0]"
  }
}

proc read_kit_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
}

proc read_corner_libraries {corner} {
  global platform_dir macro_libs
  source $platform_dir/liberty_suppressions.tcl
  define_corners $corner
  foreach lib [concat [corner_libraries [dict get {slow SS fast FF typical TT} $corner]] $macro_libs] {
    read_liberty $lib
  }
}

# A made-up top holding only the macro, every macro pin on a top port of the
# same name
proc write_top {master file} {
  set buses {}
  set scalars {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set high [expr {[dict exists $buses $bus] ? max($bit, [lindex [dict get $buses $bus] 1]) : $bit}]
      dict set buses $bus [list $direction $high]
    } else {
      dict set scalars $name $direction
    }
  }
  set ports {}
  set declarations {}
  set connections {}
  dict for {name direction} $scalars {
    lappend ports $name
    lappend declarations "  $direction $name;"
    lappend connections "    .${name}(${name})"
  }
  dict for {name bus} $buses {
    lassign $bus direction high
    lappend ports $name
    lappend declarations "  $direction \[$high:0\] $name;"
    lappend connections "    .${name}(${name})"
  }
  set channel [open $file w]
  puts $channel "module integration_top ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  [$master getName] u_block (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
}

# Representative ports of each interface for the arc table
set sample_inputs {
  {s_axis_tdata[0]} {s_axis_tdata[29]} s_axis_tvalid s_axis_tuser m_axis_tready
  {apb_paddr[0]} {apb_pwdata[31]} apb_psel apb_penable {scan_in[0]} {scan_in[15]} rst_n presetn
}
set sample_outputs {
  s_axis_tready {m_axis_tdata[0]} {m_axis_tdata[19]} m_axis_tvalid m_axis_tlast
  {apb_prdata[0]} {apb_prdata[31]} apb_pready apb_pslverr {scan_out[0]} {scan_out[15]}
}

# For an input, the setup and hold that the port itself must meet against its
# clock pin: the data delay to the register plus the register's own check,
# less the capture clock's insertion delay. For an output, the clock pin to
# port delay. The model's arcs are these figures, so both views give them.
proc port_figures {inputs outputs} {
  set figures {}
  foreach port $inputs {
    foreach {side arc} {max setup min hold} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        if {$arc eq "hold" && $port in {rst_n presetn}} continue
        error "read_views: no $arc path from $port"
      }
      set end [lindex $ends 0]
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      if {$arc eq "setup"} {
        set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
      } else {
        set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
      }
      dict set figures $port $arc [sta::time_sta_ui $value]
    }
  }
  foreach port $outputs {
    foreach {side arc} {max output_max min output_min} {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
      if {![llength $ends]} { error "read_views: no $arc path to $port" }
      dict set figures $port $arc [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    }
  }
  return $figures
}

# ==============================================================================
# ABSTRACT
# ==============================================================================
if {$view eq "lef"} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef [require $handoff/$design.lef]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { error "read_views: the abstract has no macro $design" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  found [format "abstract: %s, class %s, %.3f x %.3f um" $design [$master getType] $width $height]
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    error "read_views: the abstract is not the outline $die_width x $die_height um"
  }

  # obstructions: the L on every layer, nothing in the notch
  set layers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    lassign [box_um $box $dbu] x0 y0 x1 y1
    if {$x1 > $notch_x + 0.0005 && $y1 > $notch_y + 0.0005} {
      error "read_views: obstruction on $layer reaches into the notch ($x0 $y0 $x1 $y1)"
    }
    dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0)
      + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
  set partial {}
  dict for {layer covered} $layers {
    if {abs($covered - $area) > 0.01} { lappend partial "$layer [format %.1f $covered] um2" }
  }
  if {[llength $partial]} { error "read_views: obstructions not the whole L: $partial" }
  found [format "obstructions: %d layers (%s), each the L of %.1f um2, notch %.3f x %.3f um from (%.3f, %.3f) free" \
    [dict size $layers] [join [dict keys $layers] " "] $area \
    [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]

  # pins by side and layer
  set sides {}
  set supplies {}
  set signals 0
  foreach term [$master getMTerms] {
    set name [$term getName]
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lassign [box_um $box $dbu] x0 y0 x1 y1
        if {[$term getSigType] in {POWER GROUND}} {
          dict incr supplies "$name [$term getSigType] $layer"
          continue
        }
        if {$x0 == 0} { set side west } elseif {abs($x1 - $width) < 0.0005} { set side east } \
          elseif {$y0 == 0} { set side south } elseif {abs($y1 - $height) < 0.0005} { set side north } \
          else { error "read_views: pin $name ($x0 $y0 $x1 $y1) is on no edge" }
        dict incr sides "$side $layer"
      }
    }
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  found "signal pins: $signals"
  foreach key [lsort [dict keys $sides]] { found "  [lindex $key 0] [lindex $key 1]: [dict get $sides $key]" }
  foreach rail {VDD VSS} type {POWER GROUND} {
    foreach layer {M8 M9} {
      if {![dict exists $supplies "$rail $type $layer"]} { error "read_views: no $rail pin shape on $layer" }
    }
  }
  dict for {key count} $supplies { found "  supply $key: $count straps" }

  # the block placed in a top of its own
  write_top $master $checks/integration_top.v
  read_verilog $checks/integration_top.v
  link_design integration_top
  initialize_floorplan -die_area {0 0 260 180} -core_area {10 10 250 170} -site asap7sc7p5t
  set block [ord::get_db_block]
  set inst [$block findInst u_block]
  $inst setOrient R0
  $inst setLocation [expr {20 * $dbu}] [expr {20 * $dbu}]
  $inst setPlacementStatus FIRM
  set connected 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$term getNet] eq "NULL"} { error "read_views: [[$term getMTerm] getName] has no net in the top" }
    incr connected
  }
  set box [$inst getBBox]
  found [format "placed in integration_top at (20, 20) um: box (%.3f, %.3f) to (%.3f, %.3f), %d pins on nets of the top" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $connected]
  set clock [[$inst findITerm clk] getBBox]
  found [format "  clk at (%.3f, %.3f) um in the top" [expr {[$clock xMin] / double($dbu)}] [expr {[$clock yMin] / double($dbu)}]]
  finish lef
}

# ==============================================================================
# NETLISTS
# ==============================================================================
# The timing netlist with its SPEF and the constraints of one mode, timed at
# SS; the LVS netlist linked and counted against the final DEF.
if {$view eq "netlist"} {
  set mode $::env(SIGNOFF_MODE)
  read_kit_views
  read_corner_libraries slow
  read_verilog [require $handoff/$design.v]
  quietly "linking $design.v" { link_design $design }
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
  set unmatched {}
  foreach name [dict keys $masters] {
    if {![llength [get_lib_cells -quiet */$name]]} { lappend unmatched $name }
  }
  if {[llength $unmatched]} { error "read_views: cells without Liberty: $unmatched" }
  found "$design.v: [llength [$block getInsts]] instances of [dict size $masters] cells, all with LEF and Liberty,\
[dict get $masters fakeram_256x128] fakeram_256x128 and [dict get $masters fakeram_256x64] fakeram_256x64"

  quietly "reading $design.spef" { read_spef [require $handoff/$design.spef] }
  quietly "reading ${design}_$mode.sdc" { read_sdc [require $handoff/${design}_$mode.sdc] }
  # The SPEF leaves out nets with a driver alone, the unused read bits of the
  # fakerams; any other driver without parasitics fails.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "read_views: report_parasitic_annotation gave no count: [string range $annotation 0 200]"
  }
  set dangling 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      error "read_views: $name drives a load without parasitics"
    }
    incr dangling
  }
  if {$dangling != $unannotated || $partial > 0} {
    error "read_views: $unannotated drivers without parasitics, $dangling of them on a net of their own, $partial partial"
  }
  found "$design.spef: every driver with a load annotated ($unannotated without one, not in the SPEF)"
  found [format "%s with ${design}_$mode.sdc at SS: setup WNS %.1f ps, hold WNS %.1f ps, %d clocks" \
    $design.v [sta::worst_slack -max] [sta::worst_slack -min] [llength [all_clocks]]]
  finish netlist_$mode
}

if {$view eq "lvs"} {
  read_kit_views
  read_verilog [require $handoff/${design}_lvs.v]
  link_design $design
  set block [ord::get_db_block]
  set classes {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict incr classes [expr {[regexp {^(TAPCELL|FILLER|DECAP)} $master -> kind] ? $kind : "logic"}]
  }
  foreach rail {VDD VSS} {
    if {[$block findBTerm $rail] eq "NULL"} { error "read_views: the LVS netlist has no $rail port" }
  }
  set channel [open [require $build/6_final.def]]
  while {[gets $channel line] >= 0 && ![regexp {^COMPONENTS (\d+)} $line -> components]} {}
  close $channel
  if {![info exists components] || $components != [llength [$block getInsts]]} {
    error "read_views: ${design}_lvs.v has [llength [$block getInsts]] instances, the final DEF [expr {[info exists components] ? $components : "none"}]"
  }
  found "${design}_lvs.v: [llength [$block getInsts]] instances as in the final DEF ([join [lmap {kind count} $classes {list $kind $count}] {, }]), VDD and VSS ports"
  finish lvs
}

# ==============================================================================
# TIMING MODELS
# ==============================================================================
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  read_lef $tech_lef
  read_lef [require $handoff/$design.lef]
  read_liberty [require $handoff/${design}_$corner.lib]
  set master [[ord::get_db] findMaster $design]
  write_top $master $checks/integration_top.v
  read_verilog $checks/integration_top.v
  quietly "linking the top with ${design}_$corner.lib" { link_design integration_top }
  create_clock -name clk -period 941 [get_ports clk]
  create_clock -name pclk -period 10000 [get_ports pclk]
  set data_inputs [lsearch -all -inline -not -regexp [get_ports -filter direction==input *] {^(clk|pclk)$}]
  set_input_delay 0 -clock clk $data_inputs
  set_input_delay 0 -clock pclk -add_delay $data_inputs
  set_output_delay 0 -clock clk [all_outputs]
  set_output_delay 0 -clock pclk -add_delay [all_outputs]
  set_load 4 [all_outputs]
  set_clock_groups -asynchronous -group clk -group pclk
  # With an ideal clock the model's own clock tree delay is taken out of its
  # arcs. The SoC times the block with its tree built, so propagated here.
  set_propagated_clock [all_clocks]
  set figures [port_figures $sample_inputs $sample_outputs]
  set cell [get_lib_cells ${design}_$corner/$design]
  found "${design}_$corner.lib: [llength [get_lib_pins ${design}_$corner/$design/*]] pins, area [get_property $cell area] um2"
  foreach clock {clk pclk} {
    found "  $clock pin [get_property [get_lib_pins ${design}_$corner/$design/$clock] capacitance] fF"
  }
  set channel [open $checks/liberty_$corner.dict w]
  puts $channel $figures
  close $channel
  dict for {port arcs} $figures { found "  $port $arcs" }
  finish liberty_$corner
}

# ==============================================================================
# LAYOUT
# ==============================================================================
# The same figures from the final database with its SPEF at one corner, under
# the hand-off constraints without the driving cells, as the models were
# written, set against the model of that corner.
if {$view eq "layout"} {
  set corner $::env(CORNER)
  read_db $build/6_final.odb
  read_corner_libraries $corner
  set channel [open [require $handoff/${design}_func.sdc]]
  set constraints [read $channel]
  close $channel
  regsub -all -line {^set_driving_cell .*$} $constraints "" constraints
  set undriven $checks/undriven_func.sdc
  set channel [open $undriven w]
  puts $channel $constraints
  close $channel
  read_spef $build/6_final.spef
  read_sdc $undriven
  read_spef $build/6_final.spef
  set layout [port_figures $sample_inputs $sample_outputs]
  unset_timing_derate
  set nominal [port_figures $sample_inputs $sample_outputs]

  set channel [open [require $checks/liberty_$corner.dict]]
  set model [read $channel]
  close $channel
  # The model is written without the derates, and its clock-to-output has one
  # table for early and late, so it must match the layout without derates
  # except on the early output paths.
  set limit 2.0
  set misses {}
  found [format "%-18s %-10s %9s %9s %9s" port arc model nominal derated]
  dict for {port arcs} $layout {
    dict for {arc value} $arcs {
      set reference [dict get $model $port $arc]
      set plain [dict get $nominal $port $arc]
      found [format "%-18s %-10s %9.1f %9.1f %9.1f" $port $arc $reference $plain $value]
      if {$arc ne "output_min" && abs($reference - $plain) > $limit} { lappend misses "$port $arc" }
    }
  }
  finish layout_$corner
  if {[llength $misses]} {
    error "read_views: the $corner model is more than $limit ps off the layout without derates at: $misses"
  }
}

if {$view ni {lef netlist lvs liberty layout}} {
  error "read_views: unknown view $view"
}

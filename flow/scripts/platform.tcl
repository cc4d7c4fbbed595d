# KIT FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib]

# Fill and decap cells of every Vt flavour
set fill_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R
  DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL
  DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}

# Liberty of one process corner (SS or FF) in every Vt flavour
proc corner_libraries {process} {
  global platform_dir vt_names
  set libs {}
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
  }
  return [lsort [lsearch -all -inline -not $libs *_250407.*]]
}

proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# The slow corner alone serves placement. With fast, hold repair sees FF.
proc read_kit_libraries {{corners slow}} {
  global macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      set process [dict get {slow SS fast FF} $corner]
      foreach lib [concat [corner_libraries $process] $macro_libs] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    set process [dict get {slow SS fast FF} $corners]
    foreach lib [concat [corner_libraries $process] $macro_libs] {
      read_liberty $lib
    }
  }
}

# Wire parasitics
proc setup_kit_timing {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # M8 and M9 carry only the grid, but the kit leaves them without resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Signals route on M2 to M7 and clocks on M4 to M7. M1 holds the cell pins and
# rails, M8 and M9 only the grid.
proc set_signal_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# The flow alone limits fanout, so that repair_design gives scan_en (about 9,000
# SE pins) a tree instead of a chain of buffers. The SDC sets no limit.
set flow_max_fanout 24

# Cells the resizer may not choose: the kit's list without the scan flops, which
# are sized like any other cell here, plus DFFHQx4
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

set design narooma_vnf
set build $::env(BUILD)
set_thread_count 8

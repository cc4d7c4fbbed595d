source flow/scripts/platform.tcl
source flow/scripts/timing_report.tcl

# LIMIT
# 60 ps at every pin of the clock tree: buffers, clock gates and clock pins
set limit_ps 60.0

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
read_db $::env(DB)
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [corner_libraries [dict get {slow SS fast FF typical TT} $corner]] $macro_libs] {
  read_liberty $lib
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set pins [clock_tree_pins $block]

set worst 0.0
set worst_pin ""
set over 0
foreach name $pins {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit_ps} { incr over }
}
puts [format "clock slew in %s at %s: worst %.1f ps at %s, %d of %d tree pins over %.0f ps" \
  $mode $corner $worst $worst_pin $over [llength $pins] $limit_ps]
if {$over} {
  error "clock_slew: $over clock tree pins over $limit_ps ps in $mode at $corner"
}

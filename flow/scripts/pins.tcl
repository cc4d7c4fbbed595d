# PIN SIDES
# Regions run along the die edges outside the notch. Every port but clk, which
# the floorplan fixes, has one, so place_pins puts nothing on the top edge or on
# the two notch edges.
proc place_io {block} {
  global die_width die_height notch_y core_margin
  set west {}
  set east {}
  set south {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob $name {
      clk {}
      s_axis_* { lappend west $name }
      m_axis_* { lappend east $name }
      default { lappend south $name }
    }
  }

  set low [expr {$core_margin + 2.0}]
  set_io_pin_constraint -pin_names $west \
    -region left:[expr {0.40 * $die_height}]-[expr {$die_height - $low}]
  set_io_pin_constraint -pin_names $east -region right:$low-[expr {$notch_y - $low}]
  set_io_pin_constraint -pin_names $south -region bottom:$low-[expr {$die_width - $low}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}

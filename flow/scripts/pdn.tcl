source flow/scripts/platform.tcl
source $::env(OUTLINE)

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1/M2 rails on the rows, M5/M6 straps as in the kit's grid, then M7 up to an
# M8/M9 mesh that takes the supply from the bumps. Only M8 and M9 carry the pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the kit's cut spacing above M6 (V6 and V8).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The core M5 straps cross every fakeram and reach its M4 supply stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} \
  -cells {fakeram_256x128 fakeram_256x64}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# CHECKS
# Every shape and every supply pin must reach the grid's pins.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb

source flow/scripts/platform.tcl

set handoff $build/handoff
set mode $::env(SIGNOFF_MODE)
file mkdir $handoff
read_db $build/6_final.odb
read_kit_libraries slow
read_spef $build/6_final.spef

# ABSTRACT AND NETLIST
if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$design.v
}

# CONSTRAINTS
# The mode as sign-off reads it, with the port budgets resolved against the
# built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $handoff/${design}_$mode.sdc

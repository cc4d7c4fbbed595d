source flow/scripts/slice_report.tcl

read_db $::env(DB)
report_slices [ord::get_db_block] $::env(REPORT)

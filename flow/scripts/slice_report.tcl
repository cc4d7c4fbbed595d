# SLICE REPORT
# Every scripted register carries its site as properties (slice_x, slice_y,
# slice_group). The report gives the count of each group and the worst distance
# from the site, and fails when a register is more than 1 um away or lost.
proc report_slices {block file {limit_um 1.0}} {
  set dbu [$block getDbUnitsPerMicron]
  set counts {}
  set worst 0.0
  set worst_name ""
  foreach inst [$block getInsts] {
    set group [odb::dbStringProperty_find $inst slice_group]
    if {$group eq "NULL"} continue
    set x [[odb::dbIntProperty_find $inst slice_x] getValue]
    set y [[odb::dbIntProperty_find $inst slice_y] getValue]
    lassign [$inst getLocation] now_x now_y
    set distance [expr {hypot($now_x - $x, $now_y - $y) / $dbu}]
    dict incr counts [$group getValue]
    if {$distance > $worst || $worst_name eq ""} {
      set worst $distance
      set worst_name [$inst getName]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  set channel [open $file w]
  puts $channel [format "%-12s %s" group registers]
  dict for {group count} $counts {
    puts $channel [format "%-12s %d" $group $count]
  }
  puts $channel [format "%-12s %d" total $total]
  puts $channel [format "worst displacement %.3f um (%s)" $worst $worst_name]
  close $channel
  puts [exec cat $file]
  if {$total == 0} {
    error "report_slices: no scripted register in the design"
  }
  if {$worst > $limit_um} {
    error "report_slices: [format %.3f $worst] um exceeds $limit_um um"
  }
}

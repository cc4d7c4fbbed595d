# MACROS
# role, master, instance pattern and orientation. fakeram pins sit on the
# west edge in R0, so MY faces them east.
set macro_table {
  in  fakeram_256x128 *in_stack*  MY
  g1  fakeram_256x64  *g1_stack*  R0
  g2  fakeram_256x64  *g2_stack*  R0
  det fakeram_256x128 *det_stack* MY
}
set macro_halo 1.08

proc find_macro {block role} {
  global macro_table
  foreach {name master pattern orientation} $macro_table {
    if {$name ne $role} continue
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "find_macro: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
  }
  error "find_macro: no role $role"
}

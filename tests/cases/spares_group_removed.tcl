source tests/cases/spares_read.tcl

# Group 01 removed, its tie nets left behind
set removed 0
foreach cell [$block getInsts] {
  if {[string match spare_01_* [$cell getName]]} {
    odb::dbInst_destroy $cell
    incr removed
  }
}
if {$removed == 0} {
  error "no group 01 to remove"
}
puts "removed $removed cells of spare_01"
write_def $::env(OUTPUT)

source tests/cases/spares_read.tcl

# Group 00 left in place but taken out of its mirror region's group
set cell [spare_cell spare_00_inv_0]
set group [$cell getGroup]
if {$group eq "NULL"} {
  error "spare_00 is in no region's group"
}
foreach cell [$block getInsts] {
  if {[string match spare_00_* [$cell getName]]} {
    $group removeInst $cell
  }
}
puts "spare_00 taken out of [$group getName]"
write_def $::env(OUTPUT)

source tests/cases/spares_read.tcl

# Every group stacked on group 00, as a grid that collapsed to one point would leave them
lassign [[spare_cell spare_00_inv_0] getLocation] base_x base_y
set shifts [dict create]
foreach cell [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_inv_0$} [$cell getName] -> number]} {
    lassign [$cell getLocation] x y
    dict set shifts $number [list [expr {$base_x - $x}] [expr {$base_y - $y}]]
  }
}
set moved 0
foreach cell [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$cell getName] -> number] || $number eq "00"} continue
  lassign [dict get $shifts $number] shift_x shift_y
  lassign [$cell getLocation] x y
  set status [$cell getPlacementStatus]
  $cell setPlacementStatus PLACED
  $cell setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  $cell setPlacementStatus $status
  incr moved
}
puts "moved $moved spare cells onto spare_00"
write_def $::env(OUTPUT)

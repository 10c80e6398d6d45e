source tests/cases/spares_read.tcl

# Buffers added outside the spare groups until the function's cells, taps and SRAMs fill 54% of
# the core, above the rule's range at every stage. They are stacked on group 00, since the rule
# counts area alone.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area 0.0
foreach cell [$block getInsts] {
  set master [$cell getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match spare_* [$cell getName]]} continue
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
lassign [[spare_cell spare_00_inv_0] getLocation] x y
set added 0
while {100.0 * $area / $core_area < 54.0} {
  set cell [odb::dbInst_create $block $master added_buffer_$added]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set area [expr {$area + $buffer_area}]
  incr added
}
puts [format "added %d buffers, %.2f%% of the core without the spare groups" $added [expr {100.0 * $area / $core_area}]]
write_def $::env(OUTPUT)

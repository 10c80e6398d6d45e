source flow/libraries.tcl
read_def $::env(DEF)

# ECO PICTURE
# The slice with its grid's top layer hidden, the cells that the ECO added highlighted, and a
# second picture of the rows around them.
set block [ord::get_db_block]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  gui::set_display_controls "Layers/[$layer getName]" visible [expr {[$layer getRoutingLevel] <= 1}]
}
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
set count 0
foreach inst [$block getInsts] {
  if {![string match eco_cell_* [$inst getName]]} continue
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
  incr count
}
if {$count == 0} {
  error "picture: no ECO cell in [$::env(DEF)]"
}
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $width $height] -resolution [expr {max($width, $height) / 1200.0}] \
  [file normalize $::env(IMAGE)]

set margin 5.0
set area [list [expr {[ord::dbu_to_microns $x1] - $margin}] [expr {[ord::dbu_to_microns $y1] - $margin}] \
  [expr {[ord::dbu_to_microns $x2] + $margin}] [expr {[ord::dbu_to_microns $y2] + $margin}]]
save_image -area $area -resolution 0.02 [file normalize $::env(ZOOM_IMAGE)]
puts "picture: $count ECO cells within $area um"
exit

source flow/libraries.tcl
read_def $::env(DEF)

# ECO PICTURE
# The slice with M2, M3 and their vias shown, the layers that the fix may change, the spare
# gates in use and the rerouted nets highlighted, and a second picture of the rows around them.
set block [ord::get_db_block]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  gui::set_display_controls "Layers/[$layer getName]" visible [expr {[$layer getName] in {M2 M3 V1 V2}}]
}
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
set gates 0
foreach line [split [string trim [read [open $::env(USED_SPARES)]]] "\n"] {
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "picture: no cell [lindex $line 0] in $::env(DEF)"
  }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
  incr gates
}
set nets 0
foreach line [split [string trim [read [open $::env(CHANGED_NETS)]]] "\n"] {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    error "picture: no net [lindex $line 0] in $::env(DEF)"
  }
  gui::highlight_net [$net getName] 1
  incr nets
}
if {$gates == 0} {
  error "picture: no spare gate in use in $::env(DEF)"
}
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $width $height] -resolution [expr {max($width, $height) / 1200.0}] \
  [file normalize $::env(IMAGE)]

set margin 6.0
set area [list [expr {[ord::dbu_to_microns $x1] - $margin}] [expr {[ord::dbu_to_microns $y1] - $margin}] \
  [expr {[ord::dbu_to_microns $x2] + $margin}] [expr {[ord::dbu_to_microns $y2] + $margin}]]
save_image -area $area -resolution 0.01 [file normalize $::env(ZOOM_IMAGE)]
puts "picture: $gates spare gates and $nets rerouted nets within $area um"
exit

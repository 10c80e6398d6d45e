source flow/libraries.tcl
read_def $::env(DEF)

# LAYOUT PICTURE
# Only the grid's top layer is drawn over the cells, which the lower layers would cover.
set block [ord::get_db_block]
set top_layer ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && ($top_layer eq "" || [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel])} {
      set top_layer [$box getTechLayer]
    }
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  gui::set_display_controls "Layers/[$layer getName]" visible [expr {$layer eq $top_layer}]
}
# SPARE GROUPS
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 2
    incr spares
  }
}
puts "picture: $spares spare cells highlighted"
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $width $height] -resolution [expr {max($width, $height) / 1200.0}] \
  [file normalize $::env(IMAGE)]
exit

source flow/libraries.tcl
read_def $::env(DEF)

# ROUTED TOP
# The supply nets and the layers above M7 are hidden, and only the routing layers are drawn, so
# the strip's wiring and the row buses stand out. The trunks of both clocks are highlighted.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set visible [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7}]
  gui::set_display_controls "Layers/[$layer getName]" visible $visible
}
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[regexp {^(clk|ring_clk)(_root|_trunk_[0-9]+|_node_[0-9]+_[0-9]+|_leaf_[0-9]+)?$} [$net getName] -> clock]} {
    gui::highlight_net [$net getName] [expr {$clock eq "clk" ? 0 : 1}]
  }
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
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 1200.0}] [file normalize $::env(IMAGE)]

# STRIP WITH ITS SPARE GROUPS
# Cells alone, with the clock trunks and the spare groups highlighted, over the strip's height.
if {[info exists ::env(STRIP_IMAGE)]} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      gui::set_display_controls "Layers/[$layer getName]" visible false
    }
  }
  set strip_top [ord::dbu_to_microns [[[lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] 0] getBBox] yMin]]
  save_image -area [list 0 0 $width $strip_top] -resolution [expr {$width / 2400.0}] [file normalize $::env(STRIP_IMAGE)]
}
exit

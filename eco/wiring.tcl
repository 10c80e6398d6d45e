# WIRING QUERIES
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      lappend shapes [list via [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend shapes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# A via counts by its cut layer. Its M1 landing lies inside the pin that it reaches.
proc via_layers {name} {
  set via [[ord::get_db_tech] findVia $name]
  set layers {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return $layers
}

proc net_layers {net} {
  set layers {}
  foreach shape [wire_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lappend layers {*}[via_layers [lindex $shape 1]]
    } else {
      lappend layers [lindex $shape 1]
    }
  }
  return [lsort -unique $layers]
}

# SHAPE DUMP
# Wires and vias of the changed nets, each via with its boxes on every layer, and the pins.
proc dump_shapes {channel names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach shape [wire_shapes $net] {
      lassign $shape kind layer x1 y1 x2 y2
      if {$kind eq "wire"} {
        puts $channel "$name wire $layer $x1 $y1 $x2 $y2"
        continue
      }
      set via [$tech findVia $layer]
      set box [$via getBBox]
      set x [expr {$x1 - [$box xMin]}]
      set y [expr {$y1 - [$box yMin]}]
      foreach part [$via getBoxes] {
        puts $channel "$name via:$layer [[$part getTechLayer] getName] [expr {$x + [$part xMin]}]\
          [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]"
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set transform [$inst getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $rect
          puts $channel "$name pin [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
        }
      }
    }
  }
}

# STAGE CHECKS

# Any warning while the constraints are read means a line that matched nothing, so the stage stops.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if {$misses > 0} {
    error "constraints: $misses lines of $sdc match nothing or are ignored"
  }
}

proc check_endpoints {} {
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -verbose
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {There (are|is) ([0-9]+) unconstrained endpoint} $messages -> verb count]} {
    error "timing: $count unconstrained endpoints"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "macros: [llength $boxes] placed legally"
}

proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "supplies: $loose pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# Slew, capacitance and fanout limits missed on the current parasitics.
proc limit_misses {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all -line {\(VIOLATED\)} [utl::redirectStringEnd]]
}

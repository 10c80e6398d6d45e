source flow/corners.tcl
source flow/checks.tcl

# START DATABASE
# The release 1.1 slice as signed off, with sign-off's parasitics of each corner.
read_db $::env(START)
read_constraints $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
foreach corner $corners {
  puts [format "eco: before, %s setup %.1f hold %.1f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# CONE COPY
# The edit script creates the changed registers' new cones, moves their data and enable pins
# onto them and removes the gates left without a load. It records every net whose pins change.
set touched [dict create]
foreach name [split [string trim [read [open $::env(TOUCHED)]]] "\n"] {
  dict set touched $name 1
}
source $::env(CONES)
set added {}
foreach inst [$block getInsts] {
  if {[string match eco_cell_* [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added, [expr {$start_cells + [llength $added] - [llength [$block getInsts]]}] removed"

# FREE SITES
# Each new cell starts at the mean of the cells it connects to. The fillers in a small window
# around that point are removed, so the new cells take their sites and nothing else moves.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x 1500
set window_y [expr {2 * $site_height}]
set placed [dict create]
set waiting $added
while {[llength $waiting]} {
  set still {}
  foreach inst $waiting {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        set name [$neighbor getName]
        if {$neighbor eq $inst || ([string match eco_cell_* $name] && ![dict exists $placed $name])} {
          continue
        }
        lassign [$neighbor getLocation] nx ny
        incr x $nx
        incr y $ny
        incr count
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $still] == [llength $waiting]} {
    error "eco: [llength $still] new cells connect to no placed cell"
  }
  set waiting $still
}

set removed_fillers {}
foreach inst $added {
  lassign [$inst getLocation] x y
  set x1 [expr {$x - $window_x}]
  set x2 [expr {$x + $window_x + [[$inst getMaster] getWidth]}]
  set y1 [expr {$y - $window_y}]
  set y2 [expr {$y + $window_y}]
  foreach filler [$block getInsts] {
    if {![string match FILLER* [[$filler getMaster] getName]]} {
      continue
    }
    set box [$filler getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend removed_fillers [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
}
puts "eco: [llength $removed_fillers] fill cells removed"

# PLACEMENT
# Every start cell is locked, so only the new cells move into the freed sites.
set locked {}
foreach inst [$block getInsts] {
  if {[string match eco_cell_* [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# WIRES
# The nets whose pins changed lose their wires and are routed again, every other wire stays.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -end_incremental
global_connect
check_supplies
detailed_route -output_drc $::env(RESULTS)/5_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS)/5_eco_antenna.rpt

# FILL
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement -prefix ECO_FILLER_ $fillers
global_connect
check_placement
set refilled 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr refilled
  }
}
puts "eco: $refilled fill cells added"

# SAVE
# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS)/5_eco.odb
write_def $::env(RESULTS)/5_eco.def
set report [open $::env(RESULTS)/eco_cells.txt w]
puts $report "removed fill cells: [join $removed_fillers { }]"
close $report

# TIMING AFTER
extract_parasitics -for_timing
foreach corner $corners {
  puts [format "eco: after, %s setup %.1f hold %.1f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_tns
report_tns -min
report_checks -path_delay max -through [get_pins eco_cell_*/*] -format full_clock_expanded
report_checks -path_delay min -through [get_pins eco_cell_*/*] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout

source flow/corners.tcl
source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS)/5_route.odb
read_constraints $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* *_SL}

# VIOLATIONS ON EXTRACTED WIRES
extract_parasitics -for_timing
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [limit_misses]
puts [format "eco: before, setup %.1f hold %.1f, %d limit violations" $setup $hold $limits]

# REPAIR
# Only a routed design that misses, or keeps less hold than the margin that flat timing at the
# top eats, is changed. New and resized cells are placed, their nets' wires are removed and
# routed again, and every other wire stays.
set hold_margin 10
if {$setup < 0 || $hold < $hold_margin || $limits > 0} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  set changed 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      incr changed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  check_supplies
  puts "eco: $changed cells added or resized, [dict size $touched] nets routed again"
  detailed_route -output_drc $::env(RESULTS)/5_eco_drc.rpt -verbose 1

  # The database is written before extraction, which drops the router's patches.
  write_db $::env(RESULTS)/5_eco.odb
  write_def $::env(RESULTS)/5_eco.def
  extract_parasitics -for_timing
} else {
  # The copies get the time of this stage, or make would take them as older than its inputs.
  foreach suffix {odb def} {
    file copy -force $::env(RESULTS)/5_route.$suffix $::env(RESULTS)/5_eco.$suffix
    file mtime $::env(RESULTS)/5_eco.$suffix [clock seconds]
  }
}

# TIMING
foreach corner $corners {
  puts [format "eco: after, %s setup %.1f hold %.1f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts "eco: [limit_misses] limit violations"
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout

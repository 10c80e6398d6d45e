source flow/corners.tcl
source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS)/5_route.odb
foreach corner $corners {
  read_liberty -corner $corner [file join $::env(SLICE_VIEWS) evr_slice_$corner.lib]
}
read_constraints $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* *_SL}

# MISSES ON EXTRACTED WIRES
extract_parasitics -for_timing
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [limit_misses]
puts [format "eco: routed, setup %.1f hold %.1f, %d limit misses" $setup $hold $limits]

# REPAIR
# A routed top that meets everything is passed on as it is. Otherwise the repair changes cells,
# and only the nets of new, resized or moved cells lose their wires and are routed again.
set block [ord::get_db_block]
if {$setup < 0 || $hold < 0 || $limits > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin 5
  detailed_placement
  check_placement
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  global_connect
  check_supplies
  puts "eco: $changed cells new, resized or moved, [dict size $nets] nets routed again"
  detailed_route -output_drc $::env(RESULTS)/5_eco_drc.rpt -verbose 1

  # The database is written before extraction, which drops the router's patches.
  write_db $::env(RESULTS)/5_eco.odb
  write_def $::env(RESULTS)/5_eco.def
  extract_parasitics -for_timing
} else {
  # A copy keeps the routed files' dates, which make would take as out of date.
  foreach suffix {odb def} {
    file copy -force $::env(RESULTS)/5_route.$suffix $::env(RESULTS)/5_eco.$suffix
    file mtime $::env(RESULTS)/5_eco.$suffix [clock seconds]
  }
}

# TIMING
foreach corner $corners {
  puts [format "eco: %s setup %.1f hold %.1f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts "eco: [limit_misses] limit misses"

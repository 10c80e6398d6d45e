source flow/corners.tcl
source flow/checks.tcl
source flow/top_clock.tcl

# DESIGN
read_db $::env(RESULTS)/3_cts.odb
foreach corner $corners {
  read_liberty -corner $corner [file join $::env(SLICE_VIEWS) evr_slice_$corner.lib]
}
read_constraints $::env(SDC)

# The constraints are read again behind the tree, so that port budgets count from the registers'
# mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* *_SL}

# GLOBAL ROUTE
# Signals use M2 to M7. Clock nets that reach no register or slice, the trunk and the upper
# levels of the local trees, use M5 to M7, so the trunk runs on M6 and drops on M5 and M7.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $::env(RESULTS)/4_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "timing: global route setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental
global_connect
check_supplies

estimate_parasitics -global_routing
foreach corner $corners {
  puts "timing: $corner setup [format %.1f [worst_slack -max -scene $corner]] hold [format %.1f [worst_slack -min -scene $corner]]"
  report_clock_latency -include_internal_latency -scenes $corner
  report_clock_skew -include_internal_latency -scenes $corner
}
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout
write_db $::env(RESULTS)/4_groute.odb
write_def $::env(RESULTS)/4_groute.def

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(RESULTS)/5_route_antenna.rpt

# SAVE
# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing
foreach clock {clk ring_clk} {
  report_clock_figures $clock
}
foreach corner $corners {
  puts "timing: $corner setup [format %.1f [worst_slack -max -scene $corner]] hold [format %.1f [worst_slack -min -scene $corner]]"
  report_clock_latency -include_internal_latency -scenes $corner
  report_clock_skew -include_internal_latency -scenes $corner
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout

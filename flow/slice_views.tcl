source flow/corners.tcl

# DESIGN
# The session holds one corner, so that each view gets its own corner's delays. The constraints
# leave out their driving cells, which would otherwise count into every arc.
read_db $::env(RESULTS)/6_final.odb
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set corner [lindex $corners 0]

# PARASITICS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
if {$corner eq "slow"} {
  write_spef $::env(RESULTS)/evr_slice.spef
}
extract_parasitics -for_timing
puts [format "views: %s setup %.1f hold %.1f" $corner [worst_slack -max] [worst_slack -min]]
report_clock_latency

# TIMING VIEW
write_timing_model -library_name evr_slice_$corner -corner $corner $::env(RESULTS)/evr_slice_$corner.lib

# ABSTRACT AND NETLIST
# Layers M1 to M5 are closed over the whole slice but for its pins, and the M5 straps are its
# power pins, so the top routes over it on M6 and M7 and joins its grid there. The netlist
# leaves out the fillers and decap.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/evr_slice.lef
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $::env(RESULTS)/evr_slice.v
}

source flow/corners.tcl

# DESIGN
# One corner a session, as for the slice, with the slices' own view of that corner.
read_db $::env(RESULTS)/6_final.odb
set corner [lindex $corners 0]
read_liberty -corner $corner [file join $::env(SLICE_VIEWS) evr_slice_$corner.lib]
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# PARASITICS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
puts [format "views: %s setup %.1f hold %.1f" $corner [worst_slack -max] [worst_slack -min]]

# TIMING VIEW
write_timing_model -library_name evr_top_$corner -corner $corner $::env(RESULTS)/evr_top_$corner.lib

# ABSTRACT AND NETLIST
# The top's signal layers end at M7 and its supplies at M9, so the chip joins it on M9 alone.
if {$corner eq "slow"} {
  extract_parasitics
  write_spef $::env(RESULTS)/evr_top.spef
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS)/evr_top.lef
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $::env(RESULTS)/evr_top.v
}

source flow/corners.tcl
source flow/checks.tcl

# START DATABASE
# The top keeps its release 1.3 netlist, placement and wires. Only the slices inside change,
# through their timing views and GDS.
read_db $::env(START)
foreach corner $corners {
  read_liberty -corner $corner [file join $::env(SLICE_VIEWS) evr_slice_$corner.lib]
}
read_constraints $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TIMING WITH THE NEW SLICE VIEWS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
foreach corner $corners {
  puts [format "eco: top with the new slices, %s setup %.1f hold %.1f" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_tns
report_tns -min
report_checks -path_delay max -through [get_pins u_slice_*/*] -format full_clock_expanded
report_checks -path_delay min -through [get_pins u_slice_*/*] -format full_clock_expanded

# SAVE
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# GDS
# The merge is that of the release 1.3 top, with the new slice GDS in place of the old.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavor $vt_flavors {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef
lappend lef_files $::env(SLICE_LEF)
lappend gds_files $::env(SLICE_GDS)
exec klayout -zz -r flow/gds_merge.py \
  -rd tech_file=$platform/KLayout/asap7.lyt \
  -rd lef_files=$lef_files \
  -rd gds_files=$gds_files \
  -rd def_file=$::env(RESULTS)/6_final.def \
  -rd design=evr_top \
  -rd black_boxes=fakeram.* \
  -rd out_file=$::env(RESULTS)/6_final.gds >@ stdout 2>@ stderr

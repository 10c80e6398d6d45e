lassign $argv top out_dir
set sources [lrange $argv 2 end]
set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# LIBRARIES
# Slow corner, RVT and LVT; the SRAM views come last because the first file sets the units.
set libs {}
foreach vt {RVT LVT} {
  lappend libs $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
}
read_liberty {*}$libs
read_liberty $kit/lib/NLDM/fakeram_256x64.lib $kit/lib/NLDM/fakeram7_128x64.lib

# Small drives crowd the pins, scan flops are swapped in by the layout flow, and
# DFFHQx4 has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/fakeram_256x64.lef $kit/lef/fakeram7_128x64.lef

# SOURCES AND HIERARCHY
# Only the hardened slice stays a block, as a black box at the top. Each level is built flat
# inside, because its latest paths cross unit borders: SRAM to filter to SRAM in the slice, and
# merge node to merge node in the top.
set boxes {}
if {$top eq "evr_top"} {
  set boxes {-blackbox evr_slice}
}
read_rtl -top $top {*}$boxes {*}$sources

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so that sign-off can pair
# them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/$top.v

# REPORTS
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_results > $out_dir/results.rpt

source flow/corners.tcl
source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS)/5_eco.odb

# FILL
# Fillers carry no metal but their rails, so they fill every gap in the rows after routing
# without meeting a wire. Decap cells would, with their own M1. Each gap takes the threshold
# flavor of its neighbours, so every flavor's fillers are offered.
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement
check_supplies
set filled 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr filled
  }
}
puts "fill: $filled filler cells"

# SAVE
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# GDS
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavor $vt_flavors {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef

# The top takes its slices as their own final GDS, which holds their cells and wires.
if {[info exists ::env(SLICE_GDS)]} {
  lappend lef_files $::env(SLICE_LEF)
  lappend gds_files $::env(SLICE_GDS)
}
exec klayout -zz -r flow/gds_merge.py \
  -rd tech_file=$platform/KLayout/asap7.lyt \
  -rd lef_files=$lef_files \
  -rd gds_files=$gds_files \
  -rd def_file=$::env(RESULTS)/6_final.def \
  -rd design=$::env(DESIGN) \
  -rd black_boxes=fakeram.* \
  -rd out_file=$::env(RESULTS)/6_final.gds >@ stdout 2>@ stderr

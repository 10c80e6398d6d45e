source flow/corners.tcl
source $::env(ECO_HOOKS)
source eco/wiring.tcl

# PATCHED SLICE
# The 1.3 DEF with the changed nets' entries spliced in. Fill, decap and every other net are
# those of 1.3.
read_def $::env(RESULTS)/5_eco.def
set block [ord::get_db_block]

# WIRING CHECKS
set opens [wiring_faults]
set markers [routing_violations $::env(RESULTS)/eco_check_drc.rpt]
puts "eco: $opens wiring faults, $markers routing violations in the patched slice"
if {$opens > 0 || $markers > 0} {
  error "eco: the patched slice has $opens wiring faults and $markers routing violations"
}

# SHAPES AFTER
set names {}
foreach line [split [string trim [read [open $::env(RESULTS)/changed_nets.txt]]] "\n"] {
  lappend names [lindex $line 0]
}
set channel [open $::env(RESULTS)/shapes_after.txt w]
dump_shapes $channel $names
close $channel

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
exec klayout -zz -r flow/gds_merge.py \
  -rd tech_file=$platform/KLayout/asap7.lyt \
  -rd lef_files=$lef_files \
  -rd gds_files=$gds_files \
  -rd def_file=$::env(RESULTS)/6_final.def \
  -rd design=evr_slice \
  -rd black_boxes=fakeram.* \
  -rd out_file=$::env(RESULTS)/6_final.gds >@ stdout 2>@ stderr

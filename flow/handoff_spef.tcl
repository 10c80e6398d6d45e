# LAYOUT
# The routed layout is read from its exported DEF with the kit's LEF, as at sign-off.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(RESULTS)/6_final.def

# CUT RESISTANCE
# The tech LEF gives the cut layers no resistance. The platform's via values (kohm) are set in
# ohm, and a cut layer above the highest one listed takes that one's value, as sign-off does.
set tech [ord::get_db_tech]
set vias {}
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    dict set vias $layer [expr {$kohm * 1000.0}]
  }
}
close $rc_file
if {![dict size $vias]} {
  error "no via resistance found in $platform/setRC.tcl"
}
set ohms ""
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} continue
  if {[dict exists $vias [$layer getName]]} {
    set ohms [dict get $vias [$layer getName]]
  }
  if {$ohms ne ""} {
    $layer setResistance $ohms
    puts "handoff: cut [$layer getName] [format %.1f $ohms] ohm"
  }
}

# EXTRACTION
# The kit's rules file holds a single model, index 0, which sign-off uses for every corner.
set rc_corner $::env(RC_CORNER)
set rules $platform/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rc_corner
extract_parasitics -ext_model_file $rules
write_spef $::env(OUTPUT).raw

# CORNER NOTE
set raw [open $::env(OUTPUT).raw]
set spef [open $::env(OUTPUT) w]
puts $spef [gets $raw]
puts $spef "// $rc_corner RC corner: model 0 of [file tail $rules], extracted from the exported DEF"
puts $spef "// The rules file has one model, so the max-RC and min-RC files carry the same values."
fcopy $raw $spef
close $raw
close $spef
file delete $::env(OUTPUT).raw
puts "handoff: $rc_corner RC parasitics written with model 0 of [file tail $rules]"

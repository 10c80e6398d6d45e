set platform $::env(FLOW_HOME)/platforms/asap7

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)

# EXTRACTION
# The kit has one set of rules, so one file serves the slow and the fast corner. The layers'
# resistance must be set first, or the extraction joins only part of some nets to their pins.
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $::env(SPEF)
puts "parasitics: [file size $::env(SPEF)] bytes written from $::env(DEF)"

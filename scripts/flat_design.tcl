# VERDICTS
set failures 0
proc verdict {rule ok text} {
  global failures
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

# LIBRARIES
# Both corners share one session, since ASAP7 has one set of extraction rules and the corners
# differ in their cells alone.
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}
source flow/corners.tcl

# NETLISTS
foreach name {SLICE_NETLIST TOP_NETLIST SLICE_SPEF TOP_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "flat design: $name $::env($name) is missing"
  }
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier evr_top

# PARASITICS
# Each slice copy gets the slice's own extraction under its instance name.
set slice_instances {}
for {set index 0} {$index < 8} {incr index} {
  lappend slice_instances u_slice_$index
}
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_SPEF)
  foreach instance $slice_instances {
    read_spef -corner $corner -path $instance $::env(SLICE_SPEF)
  }
}

# CONSTRAINTS
# The top's constraints, read once the tree exists, so that port budgets count from the mean
# arrival over the registers of every level.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top's constraints hold no SRAM, so the slices' 10% derate of their typical-only views is
# set here as the slice's constraints set it.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# ANNOTATION
# Only outputs that drive nothing may lack parasitics.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  error "flat design: unread parasitic annotation report"
}
set bare {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {$partial > 0 || [llength $bare] > 0} {
  error "flat design: $partial drivers partly and [llength $bare] wholly without parasitics ([lrange $bare 0 4])"
}
puts "flat: parasitics on every driven net, $unannotated unloaded outputs without"

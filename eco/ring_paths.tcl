source flow/corners.tcl

# SLICE
read_db $::env(RESULTS)/6_final.odb
read_sdc $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# PATHS THROUGH THE SPARE GATES IN USE
# Each session holds one corner: setup at the slow one and hold at the fast one.
# On the 1.3 slice, which has no such gates, the paths end at the same two registers.
set outputs {}
if {[file exists $::env(RESULTS)/changed_nets.txt]} {
  foreach line [split [string trim [read [open $::env(RESULTS)/changed_nets.txt]]] "\n"] {
    lassign $line name how
    if {$how eq "new"} {
      lappend outputs [get_nets $name]
    }
  }
  set through [list -through $outputs]
} else {
  set through [list -to [get_pins -hierarchical {u_ring_node.u_node.u_link.g_shadow[1].shadow_word[4]$*/D u_ring_node.u_node.u_link.g_shadow[1].shadow_word[5]$*/D}]]
}
set corner [lindex $corners 0]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set paths [find_timing_paths {*}$through -path_delay $delay -group_path_count 20 -endpoint_path_count 1]
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "ring paths: %s mode, %s corner, %s, %d endpoints, worst slack %.1f ps" $::env(SIGNOFF_MODE) $corner \
  [expr {$delay eq "max" ? "setup" : "hold"}] [llength $paths] $worst]
foreach path $paths {
  puts [format "ring path: %s -> %s, slack %.1f ps" [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
report_checks {*}$through -path_delay $delay -format full_clock_expanded

source scripts/flat_design.tcl

# REGISTERS BY LEVEL
set top_registers {}
set slice_registers {}
set by_slice [dict create]
foreach register [all_registers -cells] {
  if {[regexp {^u_slice_([0-7])/} [get_full_name $register] -> index]} {
    lappend slice_registers $register
    dict lappend by_slice $index $register
  } else {
    lappend top_registers $register
  }
}
puts "flat: [llength $top_registers] top and [llength $slice_registers] slice registers, mode $::env(SIGNOFF_MODE)"

# WORST SLACK
# The worst slack of each path group from the end report, or an error when a line can't be read
# or no path is found, so that a group that was never timed can't pass.
proc worst {corner side arguments} {
  utl::redirectStringBegin
  report_checks -path_delay $side -scene $corner -format end -digits 2 {*}$arguments
  set text [utl::redirectStringEnd]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^-+$|^Endpoint|^\s+Required|^(max|min)_delay/(setup|hold) group|^\s+Delay} $line]} continue
    if {[regexp {\s(-?[0-9]+\.[0-9]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      lappend slacks $slack
    } else {
      error "flat timing: unread line in the report of $corner $side: $line"
    }
  }
  if {![llength $slacks]} {
    error "flat timing: no $side path at $corner for $arguments"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# CHECKS
# Whole design, then the paths that cross between the levels or from one slice to the next
# (ring and scan), which no level's own sign-off times against the other's real clock tree.
set groups [list \
  design {} \
  top_to_slice [list -from $top_registers -to $slice_registers] \
  slice_to_top [list -from $slice_registers -to $top_registers]]
for {set index 0} {$index < 7} {incr index} {
  lappend groups slice_to_slice [list -from [dict get $by_slice $index] -to [dict get $by_slice [expr {$index + 1}]]]
}

# EDGE LINKS
# Each pair of neighbors and each direction on its own, through the sending slice's link pins.
# Shift mode selects the scan inputs of the link registers, so the links are timed in func only.
for {set index 0} {$index < 7 && $::env(SIGNOFF_MODE) eq "func"} {incr index} {
  set next [expr {$index + 1}]
  lappend groups link_${index}_to_${next} [list -through [get_pins u_slice_$index/edge_east_out_*]]
  lappend groups link_${next}_to_${index} [list -through [get_pins u_slice_$next/edge_west_out_*]]
}
foreach corner $corners {
  foreach {side label} {max setup min hold} {
    set results [dict create]
    foreach {group arguments} $groups {
      set slack [worst $corner $side $arguments]
      if {![dict exists $results $group] || $slack < [dict get $results $group]} {
        dict set results $group $slack
      }
    }
    dict for {group slack} $results {
      verdict ${label}_$group [expr {$slack >= 0}] \
        [format "%s %s %s, worst slack %.2f ps" $::env(SIGNOFF_MODE) $corner [string map {_ " "} $group] $slack]
    }
  }
}

if {$failures > 0} {
  puts "FAIL: $failures flat timing checks broken in $::env(SIGNOFF_MODE)"
  exit 1
}
puts "PASS: flat timing met in $::env(SIGNOFF_MODE) at [join $corners { and }]"

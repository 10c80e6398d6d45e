source scripts/flat_design.tcl

# TARGETS
set insertion_limit 595.0
set skew_limit 100.0

# The session holds one corner, and the 5% derates come off, since sign-off times them on every
# path. Early and late arrival still differ by a few percent, so insertion takes the late one and
# skew compares each sink's midpoint.
if {[llength $corners] != 1} {
  error "flat clock: run one corner a session, not $corners"
}
set corner [lindex $corners 0]
unset_timing_derate

# SINKS
# Every register and SRAM that either clock reaches on its rising edge.
set clocked [dict create]
set sinks [dict create clk {} ring_clk {}]
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set instance [get_property $pin instance]
    set name [get_full_name $instance]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6 || $early < -1e6} {
      error "flat clock: no arrival of $clock at [get_full_name $pin]"
    }
    set level [expr {[string match u_slice_* $name] ? "slice" : "top"}]
    set kind [expr {[get_property $instance is_memory] ? "sram" : "flop"}]
    dict lappend sinks $clock [list $late [expr {($early + $late) / 2}] $level $kind [get_full_name $pin]]
    dict set clocked $name 1
  }
}
set unclocked {}
foreach register [all_registers -cells] {
  if {![dict exists $clocked [get_full_name $register]]} {
    lappend unclocked [get_full_name $register]
  }
}
verdict clocked [expr {[llength $unclocked] == 0}] \
  "[dict size $clocked] registers and SRAMs reached by a clock, [llength $unclocked] not[expr {[llength $unclocked] ? ": [join [lrange $unclocked 0 3] {, }]" : ""}]"

# EXTREMES
# {late most, its sink, middle least, its sink, middle most, its sink} over the sinks that match.
proc extremes {clock pattern} {
  global sinks
  set chosen [lsearch -all -inline -glob [dict get $sinks $clock] $pattern]
  if {![llength $chosen]} {
    error "flat clock: no $clock sink matches $pattern"
  }
  set latest [lindex [lsort -real -decreasing -index 0 $chosen] 0]
  set by_middle [lsort -real -index 1 $chosen]
  return [list [lindex $latest 0] [lindex $latest end] \
    [lindex $by_middle 0 1] [lindex $by_middle 0 end] [lindex $by_middle end 1] [lindex $by_middle end end]]
}

# INSERTION AND SKEW
foreach {clock pattern label} {
  clk {* top flop *} "top flops" clk {* slice flop *} "slice flops" clk {* slice sram *} "slice SRAMs"
  ring_clk {* top flop *} "top ring flops" ring_clk {* slice flop *} "slice ring flops"} {
  lassign [extremes $clock $pattern] latest
  lassign [extremes $clock $pattern] - - first - last
  puts [format "flat clock: %s %s, middles %.1f to %.1f ps, late at most %.1f ps" $corner $label $first $last $latest]
}
foreach clock {clk ring_clk} {
  lassign [extremes $clock *] latest latest_sink first first_sink last last_sink
  verdict insertion_$clock [expr {$latest <= $insertion_limit}] \
    [format "%s %s %.1f ps at %s, limit %.0f ps" $corner $clock $latest $latest_sink $insertion_limit]
}
lassign [extremes clk *] - - first first_sink last last_sink
set skew [expr {$last - $first}]
verdict skew_clk [expr {$skew <= $skew_limit}] \
  [format "%s clk %.1f ps over top and slices, from %.1f ps at %s to %.1f ps at %s, limit %.0f ps" \
    $corner $skew $first $first_sink $last $last_sink $skew_limit]

if {$failures > 0} {
  puts "FAIL: $failures flat clock checks broken at $corner"
  exit 1
}
puts "PASS: flat clock tree within its limits at $corner"

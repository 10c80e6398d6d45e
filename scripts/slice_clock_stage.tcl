source scripts/flat_design.tcl
unset_timing_derate

# SLICE STAGE
# From the first cell input on each slice's clk net to the slice's registers and SRAMs, so the
# slice's share of the insertion delay can be set against the plan's stage budget.
set slices {}
foreach cell [get_cells u_slice_*] {
  if {[regexp {^u_slice_[0-9]+$} [get_full_name $cell]]} {
    lappend slices [get_full_name $cell]
  }
}
if {[llength $slices] != 8} {
  error "slice stage: [llength $slices] slices found, 8 expected"
}
foreach slice [lsort $slices] {
  set entry ""
  foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $pin direction] eq "input" && [string is double -strict $arrival]
        && ($entry eq "" || $arrival < $entry)} {
      set entry $arrival
    }
  }
  if {$entry eq ""} {
    error "slice stage: no clock arrival on $slice/clk"
  }
  set first ""
  set last ""
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    if {![string match "$slice/*" [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$first eq "" || $arrival < $first} { set first $arrival }
    if {$last eq "" || $arrival > $last} { set last $arrival; set latest [get_full_name $pin] }
  }
  if {$first eq ""} {
    error "slice stage: no register of $slice on clk"
  }
  puts [format "slice stage: %s %s, entry %.1f ps, sinks %.1f to %.1f ps after it, latest %s" \
    [lindex $corners 0] $slice $entry [expr {$first - $entry}] [expr {$last - $entry}] $latest]
}

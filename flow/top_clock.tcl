# CLOCK FIGURES
# Procedures shared by the top's tree and route stages. A session that sources this file has the
# corners slow and fast loaded, so a pin's latest arrival is its late one at SS and its earliest
# the early one at FF.

# The slice's view gives the delay of its own tree from its clock pin to its earliest and latest
# register, by the slew at the pin.
proc slice_tree {clock corner slew} {
  set file [open [file join $::env(SLICE_VIEWS) evr_slice_$corner.lib]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock\")" $text]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $text $start]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]*)"} $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set index 1
    while {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {
      incr index
    }
    set slew_0 [lindex $slews [expr {$index - 1}]]
    set slew_1 [lindex $slews $index]
    set value_0 [lindex $values [expr {$index - 1}]]
    set value_1 [lindex $values $index]
    lappend delays [expr {$value_0 + ($value_1 - $value_0) * ($slew - $slew_0) / ($slew_1 - $slew_0)}]
  }
  return $delays
}

proc arrivals {iterms corner} {
  set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  return [lmap iterm $iterms {get_property [sta::db_to_sta_pin $iterm] $property}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc span {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Register clock pins below a net, through the tree's buffers and the clock gates.
proc clock_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend registers {*}[clock_registers [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master]} {
      lappend registers {*}[clock_registers [[$inst findITerm Y] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# Clock pin to the slice pins and the taps, the top's registers, and the slices' registers by
# their view, at each corner.
proc report_clock_figures {clock} {
  set block [ord::get_db_block]
  set pins {}
  set taps {}
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "evr_slice"} {
      lappend pins [$inst findITerm $clock]
    } elseif {[regexp "^u_${clock}_tap_\[a-z0-9\]+\$" [$inst getName]]} {
      lappend taps [$inst findITerm Y]
      lappend registers {*}[clock_registers [[$inst findITerm Y] getNet]]
    }
  }
  foreach corner {slow fast} {
    set pin_times [arrivals $pins $corner]
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $pin] slew_max_rise])}]
    }
    lassign [slice_tree $clock $corner $slew] inside_min inside_max
    lassign [span $pin_times] pin_first pin_last
    lassign [span [arrivals $taps $corner]] tap_first tap_last
    lassign [span [arrivals $registers $corner]] top_first top_last
    set slice_first [expr {$pin_first + $inside_min}]
    set slice_last [expr {$pin_last + $inside_max}]
    set first [expr {min($top_first, $slice_first)}]
    set last [expr {max($top_last, $slice_last)}]
    puts [format "clock: %s %s, pins %.1f to %.1f, taps %.1f to %.1f, top registers %.1f to %.1f,\
      slice registers %.1f to %.1f, insertion %.1f, skew %.1f ps" $clock $corner $pin_first $pin_last \
      $tap_first $tap_last $top_first $top_last $slice_first $slice_last $last [expr {$last - $first}]]
  }
}

source flow/corners.tcl
source flow/checks.tcl
source flow/top_clock.tcl

# DESIGN
# The slices were placed with the abstract of the placed slice. They take the final abstract,
# which has the same outline and pins, and a timing view for each corner.
read_db $::env(RESULTS)/2_place.odb
read_lef $::env(SLICE_LEF)
set final_slice [[[ord::get_db] findLib [file rootname [file tail $::env(SLICE_LEF)]]] findMaster evr_slice]
foreach corner $corners {
  read_liberty -corner $corner [file join $::env(SLICE_VIEWS) evr_slice_$corner.lib]
}
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF*}

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# FLOORPLAN BY QUERY
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set slice [$block findInst u_slice_$index]
  set placed_slice [$slice getMaster]
  if {[$placed_slice getWidth] != [$final_slice getWidth] || [$placed_slice getHeight] != [$final_slice getHeight]} {
    error "clock: the final slice abstract has another outline than the placed one; place the top again"
  }
  $slice swapMaster $final_slice
  lappend slices $slice
}
set first_box [[lindex $slices 0] getBBox]
set second_box [[lindex $slices 1] getBBox]
set slice_pitch [um [expr {[$second_box xMin] - [$first_box xMin]}]]
set slice_width [um [$first_box dx]]
set slice_left [um [$first_box xMin]]
set strip_bottom [um [[$block getCoreArea] yMin]]
set strip_top [um [$first_box yMin]]
set row_height [um [[[lindex [$block getRows] 0] getBBox] dy]]

# TRUNK RULE
# The trunk keeps twice the spacing on M6 and M7 at the minimum width. M6 takes no width between
# 0.032 and 0.16 um, and the router writes a double-width rule there as the minimum width.
create_ndr -name clock_trunk -spacing {M6 *2 M7 *2}

# TREE PROCEDURES
# A clock cell that stands in a merge node's fence joins it, so the legalizer keeps it where the
# tree needs it and every branch gets the same wire.
proc place_clock_cell {name x y} {
  global block
  place_inst -name $name -location [list $x $y]
  set point [list [dbu $x] [dbu $y]]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[lindex $point 0] >= [$box xMin] && [lindex $point 0] < [$box xMax] \
          && [lindex $point 1] >= [$box yMin] && [lindex $point 1] < [$box yMax]} {
        [$block findGroup [$region getName]] addInst [$block findInst $name]
      }
    }
  }
}

# A clock buffer is kept from repair and drives a net of its own.
proc clock_buffer {name cell x y input} {
  make_instance u_$name $cell
  place_clock_cell u_$name $x $y
  make_net $name
  connect_pin $input u_$name/A
  connect_pin $name u_$name/Y
  set_dont_touch u_$name
  return $name
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Each node of the balanced tree stands halfway between the outer slice pins of its half, one
# buffer level for each halving, so every slice pin sees the same wire and the same cells.
proc branch {clock input first last cell} {
  global slices node_y leaf_y branch_nets
  set left [lindex [pin_center [[lindex $slices $first] findITerm $clock]] 0]
  set right [lindex [pin_center [[lindex $slices $last] findITerm $clock]] 0]
  set x [expr {($left + $right) / 2}]
  if {$first == $last} {
    set net [clock_buffer ${clock}_leaf_$first $cell $x $leaf_y $input]
    set pin [[lindex $slices $first] findITerm $clock]
    $pin disconnect
    $pin connect [[ord::get_db_block] findNet $net]
    return
  }
  set net [clock_buffer ${clock}_node_${first}_$last $cell $x $node_y $input]
  dict set branch_nets $clock ${first}_$last $net
  set middle [expr {($first + $last) / 2}]
  branch $clock $net $first $middle $cell
  branch $clock $net [expr {$middle + 1}] $last $cell
}

# The top's registers of a clock are grouped by the slice above them, and the event port's
# registers form a group of their own at the corner. Each group hangs from a tap buffer beside
# the leaf buffer of its slice, or at the corner for the event port, so its tree starts at the
# depth of the slice pins.
proc tap_groups {clock} {
  global block slice_left slice_pitch slice_width
  set groups [dict create]
  foreach iterm [[$block findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match u_event_port.* [$inst getName]]} {
      set group port
    } else {
      lassign [pin_center $iterm] x
      set group [expr {max(0, min(7, int(floor(($x - $slice_left + ($slice_pitch - $slice_width) / 2) / $slice_pitch))))}]
    }
    dict lappend groups $group $iterm
  }
  return $groups
}

proc hang_taps {clock groups cell span} {
  global block slices leaf_y branch_nets tap_nets
  dict for {group iterms} $groups {
    set count [llength $iterms]
    if {$group eq "port"} {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        lassign [pin_center $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / $count}]
      set y [expr {$sum_y / $count}]
      set first 0
    } else {
      set x [expr {[lindex [pin_center [[lindex $slices $group] findITerm $clock]] 0] + 2.0}]
      set y $leaf_y
      set first [expr {$group / $span * $span}]
    }
    set input [dict get $branch_nets $clock ${first}_[expr {$first + $span - 1}]]
    set net [clock_buffer ${clock}_tap_$group $cell $x $y $input]
    set tap [$block findNet $net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap
    }
    dict set tap_nets $clock $group $net
    puts "clock: $clock tap $group drives $count pins"
  }
}

# The trunk runs from the clock pin at the lower-left corner along the middle of the strip to
# the centre of the slice row, with a buffer every 135 um or less.
proc trunk {clock cell} {
  global block slices node_y trunk_step
  lassign [pin_center [$block findBTerm $clock]] x
  set centre [expr {([lindex [pin_center [[lindex $slices 0] findITerm $clock]] 0] \
    + [lindex [pin_center [[lindex $slices 7] findITerm $clock]] 0]) / 2}]
  set net [clock_buffer ${clock}_root $cell $x $node_y $clock]
  set steps [expr {int(ceil(($centre - $x) / $trunk_step))}]
  for {set step 1} {$step < $steps} {incr step} {
    set net [clock_buffer ${clock}_trunk_$step $cell [expr {$x + $step * ($centre - $x) / $steps}] $node_y $net]
  }
  return $net
}

# CORE CLOCK TREE
# The tree's nodes sit in the middle of the strip and its leaves right under the slice pins.
set node_y [expr {($strip_bottom + $strip_top) / 2}]
set rows_top 0
foreach row [$block getRows] {
  set row_top [um [[$row getBBox] yMax]]
  if {$row_top <= $strip_top} {
    set rows_top [expr {max($rows_top, $row_top)}]
  }
}
set leaf_y [expr {$rows_top - 2 * $row_height}]
set branch_nets [dict create]
set tap_nets [dict create]
set trunk_step 135.0

set core_buffer BUFx16f_ASAP7_75t_SL
set core_groups [tap_groups clk]
branch clk [trunk clk $core_buffer] 0 7 $core_buffer
hang_taps clk $core_groups BUFx8_ASAP7_75t_SL 2

# RING CLOCK TREE
# The ring clock follows the same path with smaller cells and the default wire. The ring node's
# registers sit behind clock gates that take longer than the slice's own ring tree, so its taps
# hang one level higher, beside the nodes over four slices.
set ring_buffer BUFx8_ASAP7_75t_SL
set ring_groups [tap_groups ring_clk]
branch ring_clk [trunk ring_clk $ring_buffer] 0 7 $ring_buffer
hang_taps ring_clk $ring_groups BUFx4_ASAP7_75t_SL 4

# TRUNK WIRES
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clk_(root|trunk_[0-9]+|node_[0-9]+_[0-9]+)$} $name]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  }
}
assign_ndr -ndr clock_trunk -net clk

detailed_placement
set placed 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(clk|ring_clk)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr placed
  }
}
puts "clock: $placed trunk, node, leaf and tap buffers placed"

# LEAF TREES
# The nets behind the clock gates get their trees first. The tap nets' trees then know the delay
# behind each gate and balance its registers against those that the tap net drives.
set tap_tree_nets {}
set gated_tree_nets {}
dict for {clock groups} $tap_nets {
  dict for {group net} $groups {
    lappend tap_tree_nets $net
    foreach iterm [[$block findNet $net] getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gated_tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
      }
    }
  }
}

# Register clock pins of each group, as the tree builder will leave them.
set group_registers [dict create]
dict for {clock groups} $tap_nets {
  dict for {group net} $groups {
    dict set group_registers $clock $group [clock_registers [$block findNet $net]]
  }
}

# The tap delays set each group's depth, so no tree waits for another to spare hold cells.
set_wire_rc -clock -layers {M6 M5}
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
foreach nets [list $gated_tree_nets $tap_tree_nets] {
  clock_tree_synthesis -clk_nets $nets -buf_list $clock_buffers -root_buf BUFx8_ASAP7_75t_SL \
    -max_skew 20 -max_slew 60 -apply_ndr none -no_tree_balance
}
set_propagated_clock [all_clocks]

# TAP DELAYS
# Each group of top registers is matched at SS to the middle of the slice's earliest and latest
# register, with delay buffers between its tap buffer and its tree. Wire estimates from the
# placement put the local trees 20 to 30 ps early against the trunk, so the groups are matched on
# a trial global route, which the route stage makes again.
global_route -congestion_iterations 100
estimate_parasitics -global_routing
set delay_buffer BUFx4_ASAP7_75t_SL
dict for {clock groups} $group_registers {
  set slice_pins [lmap slice $slices {$slice findITerm $clock}]
  set slew 0.0
  foreach pin $slice_pins {
    set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $pin] slew_max_rise])}]
  }
  set inside [mean [slice_tree $clock slow $slew]]
  set target [expr {[mean [arrivals $slice_pins slow]] + $inside}]
  dict for {group registers} $groups {
    set tap [$block findInst u_${clock}_tap_$group]
    lassign [pin_center [$tap findITerm Y]] x y
    set step 15.0
    set count 0
    set gap [expr {$target - [mean [arrivals $registers slow]]}]
    while {$gap > $step / 2 && $count < 20} {
      incr count
      global_route -start_incremental
      set tree [[$tap findITerm Y] getNet]
      set name ${clock}_tap_${group}_delay_$count
      make_net $name
      make_instance u_$name $delay_buffer
      place_clock_cell u_$name $x $y
      unset_dont_touch [$tap getName]
      [$tap findITerm Y] disconnect
      connect_pin $name [$tap getName]/Y
      connect_pin $name u_$name/A
      [[$block findInst u_$name] findITerm Y] connect $tree
      set_dont_touch [$tap getName]
      set_dont_touch u_$name
      global_route -end_incremental
      estimate_parasitics -global_routing
      set last $gap
      set gap [expr {$target - [mean [arrivals $registers slow]]}]
      set step [expr {max(5.0, $last - $gap)}]
    }
    puts [format "clock: %s tap %s, %d delay buffers, %.1f ps from the slices' registers at SS" \
      $clock $group $count [expr {-$gap}]]
  }
  puts [format "clock: %s slice tree %.1f ps at SS by its view, slew %.1f ps at the pins" $clock $inside $slew]
}

detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^u_(clk|ring_clk)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_connect
check_placement

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival, which the constraints find only
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# INSERTION AND SKEW
# On a trial global route, with the slices' own trees from their views.
global_route -congestion_iterations 100
estimate_parasitics -global_routing
foreach clock {clk ring_clk} {
  report_clock_figures $clock
}
foreach corner $corners {
  report_clock_latency -include_internal_latency -scenes $corner
  report_clock_skew -include_internal_latency -scenes $corner
}

# TIMING REPAIR
# Hold gets 10 ps beyond the constraints, because flat timing reads it a few ps worse.
estimate_parasitics -placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* *_SL}
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_placement
check_macros
check_supplies
check_endpoints

# TIMING
estimate_parasitics -placement
foreach corner $corners {
  puts [format "timing: %s setup %.1f hold %.1f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout

# SAVE
write_db $::env(RESULTS)/3_cts.odb
write_def $::env(RESULTS)/3_cts.def
write_verilog $::env(RESULTS)/3_cts.v

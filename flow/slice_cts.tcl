source flow/corners.tcl
source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS)/2_place.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF*}

# PORT BUFFERS
# Every port that switches meets a buffer of its own, which also drives the port's wire to the edge.
# Timing repair once took out the buffer of ring_rst_n, so the port buffers are kept from it.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [$block getBTerms] {
  if {[$port getName] in $clock_ports || [$port getSigType] ne "SIGNAL"} continue
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# CLOCK WIRES
# The tree is routed on M4 and M5, at well under the platform's clock estimate of 51 ohm/um.
set_wire_rc -clock -layers {M4 M5}
estimate_parasitics -placement

# CLOCK TREE
# The slice gets 220 ps of insertion from its pin to any register or SRAM and 60 ps of skew,
# and its farthest registers sit 300 um above the pin. SLVT buffers take a level off the tree,
# and each clock gate is sized and copied to drive its own cluster of registers, so no buffer
# level follows a gate.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -max_skew 40 -max_slew 60 -clone_clock_gates
set_propagated_clock [all_clocks]

# TREE CELLS OF THE MIRRORS
# The tree's buffers and copied gates join no group, so those that feed one mirror alone were
# legalized at its region's edge. Above the mirror band the rails there end at the SRAM halo,
# 4.2 um short of their first via stack, and two leaf buffers on them dropped 4.8 mV, against
# the slice's 3.5 mV. Joined to the region, four of them stood side by side on its top row and
# dropped as much. Each tree cell whose loads all lie in one group joins that group and moves to
# the centre of its loads, and the last legalization below places it there.
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    set groups {}
    set clock_output 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set clock_output 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set group [[$load getInst] getGroup]
          set name [expr {$group eq "NULL" ? "" : [$group getName]}]
          lappend groups $name
          set group_of($name) $group
        }
      }
    }
    set groups [lsort -unique $groups]
    if {$clock_output && [llength $groups] == 1 && [lindex $groups 0] ne ""} {
      $group_of([lindex $groups 0]) addInst $inst
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set box [[$load getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
          }
        }
      }
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      incr joined
      set changed 1
    }
  }
}
puts "clock: $joined tree cells joined the group of their loads"

# CONSTRAINTS BEHIND THE TREE
# Port budgets count from the registers' mean clock arrival, which the constraints find only
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -scenes $corner
  report_clock_skew -scenes $corner
}

# TIMING REPAIR
# Hold gets 15 ps beyond the constraints, because flat timing at the top reads it a few ps worse
# and the extracted wires take a few more.
set_dont_use {ICG* *_SL}
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
check_macros
check_supplies
check_endpoints

# TIMING
estimate_parasitics -placement
foreach corner $corners {
  puts "timing: $corner setup [format %.1f [worst_slack -max -scene $corner]] hold [format %.1f [worst_slack -min -scene $corner]]"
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

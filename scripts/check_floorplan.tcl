set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {$::env(LEVEL) eq "evr_top"} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)

set block [ord::get_db_block]
set failures 0
proc um {dbu} { ord::dbu_to_microns $dbu }

proc verdict {rule ok text} {
  global failures
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
set function_cells [lmap cell $cells {expr {[string match spare_* [$cell getName]] ? [continue] : $cell}}]

# TARGETS
set utilization_range {52.5 53.5}
# The target holds for the routed slice. The clock tree, timing repair and hold buffers add about
# 0.9 points after placement, so a placed slice is held to a range that much lower at its bottom.
if {[info exists ::env(STAGE)] && $::env(STAGE) eq "placed"} {
  set utilization_range {51.5 53.5}
}
set sram_halo {2.0 1.08}
set slice_channel {28.0 29.0}
set top_channel_max 10.0
set corner_reach 60.0

# SCAN TRACE
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Follows a net through buffers and inverters to the scan inputs and block pins that it reaches.
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] || $pin eq "SI"} {
      lappend sinks $iterm
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[scan_sinks [$output getNet]]
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend sinks $port
    }
  }
  return $sinks
}

proc trace_chain {start} {
  global block
  set flops {}
  set net [[$block findBTerm $start] getNet]
  while 1 {
    set sinks [scan_sinks $net]
    set next {}
    foreach sink $sinks {
      if {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
        lappend next $sink
      }
    }
    if {[llength $next] > 1} {
      return [list $flops "forks at [[[lindex $next 0] getInst] getName]"]
    }
    if {[llength $next] == 0} {
      set ends {}
      foreach sink $sinks {
        if {[string match *dbBTerm* $sink]} {
          lappend ends [$sink getName]
        } else {
          lappend ends [[$sink getInst] getName]/[[$sink getMTerm] getName]
        }
      }
      return [list $flops $ends]
    }
    set flop [[lindex $next 0] getInst]
    if {[lsearch -exact $flops $flop] >= 0} {
      return [list $flops "loops at [$flop getName]"]
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $flops "stops at [$flop getName]"]
    }
  }
}

proc check_chains {targets} {
  global block
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }
  set seen {}
  set lengths {}
  foreach {start clock end} $targets {
    lassign [trace_chain $start] flops ends
    set clocks [lsort -unique [lmap flop $flops {clock_root [[$flop findITerm CLK] getNet]}]]
    set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
    verdict chain [expr {[llength $flops] > 0 && $clocks eq $clock && [lsearch -exact $ends $end] >= 0
        && ![string match *stage_first* $last]}] \
      "$start: [llength $flops] flops on [join $clocks ,], ends at [join $ends ,], last $last"
    lappend seen {*}$flops
    if {$clock eq "clk"} {
      lappend lengths [llength $flops]
    }
  }
  set lengths [lsort -integer $lengths]
  verdict chain_balance [expr {[lindex $lengths end] - [lindex $lengths 0] <= 2}] \
    "core chains of [lindex $lengths 0] to [lindex $lengths end] flops"
  verdict chain_cover [expr {[llength [lsort -unique $seen]] == [llength $scan_flops] && [llength $seen] == [llength $scan_flops]}] \
    "[llength $seen] of [llength $scan_flops] scan flops on the chains, each once"
}

# Layer rules read the grid from the layout and the routing layers from the flow's placement script.
proc check_layers {top_signal power_layers} {
  global block
  set highest 99
  regexp {^M[0-9]-M([0-9])$} [expr {[info exists ::env(ROUTING_LAYERS)] ? $::env(ROUTING_LAYERS) : ""}] all highest
  verdict routing_layers [expr {$highest <= $top_signal}] \
    "the flow routes signals up to M$highest, the level's limit is M$top_signal"
  set drawn {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      # Via landings are short, so only rails and straps longer than 1 um count.
      foreach box [$swire getWires] {
        if {![$box isVia] && max([$box getDX], [$box getDY]) > [ord::microns_to_dbu 1.0]} {
          lappend drawn [[$box getTechLayer] getName]
        }
      }
    }
  }
  set drawn [lsort -unique $drawn]
  verdict power_layers [expr {$drawn eq [lsort $power_layers]}] "grid on [join $drawn ,], planned [join $power_layers ,]"
  set pin_layers {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend pin_layers [string range [[$box getTechLayer] getName] 1 end]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  verdict pin_layers [expr {[tcl::mathfunc::max {*}$pin_layers] <= $top_signal}] "pins on M[join $pin_layers ,M]"
}

proc utilization {cells} {
  global macros core
  set area 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
}

# SPARE GROUPS
# Group NN holds the cells spare_NN_<role>, and its gate inputs take the group's own ties.
source flow/spare_sites.tcl
set spare_roles {
  inv_0 INVx1 low inv_1 INVx1 low buf BUFx2 low nand2 NAND2xp5 high nor2 NOR2xp33 low
  and2 AND2x2 low or2 OR2x2 low xor2 XOR2xp5 low aoi21 AOI21xp5 low oai21 OAI21xp5 high
  ao22 AO22x1 low oa22 OA22x2 low flop SDFHx1 low tiehi TIEHIx1 high tielo TIELOx1 low
}
set spare_masters [dict create]
set spare_ties [dict create]
foreach {role master tie} $spare_roles {
  dict set spare_masters $role ${master}_ASAP7_75t_R
  dict set spare_ties $role $tie
}
set spare_limit 25.0
set spare_step 0.54

set spare_groups [dict create]
set spare_strays {}
foreach cell $cells {
  if {[regexp {^spare_([0-9]{2})_(.+)$} [$cell getName] -> number role]} {
    dict set spare_groups $number $role $cell
  } elseif {[string match spare_* [$cell getName]]} {
    lappend spare_strays [$cell getName]
  }
}

proc faults_text {faults} {
  switch [llength $faults] {
    0 { return "no faults" }
    1 { return "1 fault: [lindex $faults 0]" }
    default { return "[llength $faults] faults: [join [lrange $faults 0 3] {, }]" }
  }
}

proc spare_centre {members} {
  set boxes [lmap cell [dict values $members] {$cell getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
}

# Groups are numbered from 00 without a gap. A pair of tie nets without its cells counts as a
# group, so that a group removed whole still shows.
proc check_spares {} {
  global block cells spare_groups spare_strays spare_masters
  set numbers [dict keys $spare_groups]
  foreach net [$block getNets] {
    if {[regexp {^spare_([0-9]{2})_(low|high)$} [$net getName] -> number]} {
      lappend numbers $number
    }
  }
  set count [expr {[llength $numbers] ? [scan [lindex [lsort $numbers] end] %d] + 1 : 0}]
  set faults [lmap name $spare_strays {string cat "$name is in no group"}]
  set spare_count 0
  for {set index 0} {$index < $count} {incr index} {
    set number [format %02d $index]
    set members [expr {[dict exists $spare_groups $number] ? [dict get $spare_groups $number] : {}}]
    set missing {}
    dict for {role master} $spare_masters {
      if {![dict exists $members $role]} {
        lappend missing $role
      } elseif {[[[dict get $members $role] getMaster] getName] ne $master} {
        lappend faults "spare_${number}_$role is [[[dict get $members $role] getMaster] getName]"
      }
    }
    if {[dict size $members] == 0} {
      lappend faults "spare_$number has no cells"
    } elseif {[llength $missing]} {
      lappend faults "spare_$number lacks [join $missing {, }]"
    }
    foreach role [dict keys $members] {
      if {![dict exists $spare_masters $role]} {
        lappend faults "spare_${number}_$role has no role"
      }
    }
    incr spare_count [dict size $members]
  }
  incr spare_count [llength $spare_strays]
  verdict spares [expr {$count > 0 && [llength $faults] == 0}] \
    [format "%d groups, %d spare cells, %.2f%% of the level's %d cells, %s" \
      $count $spare_count [expr {100.0 * $spare_count / [llength $cells]}] [llength $cells] [faults_text $faults]]
}

proc check_spare_spread {} {
  global spare_groups spare_limit spare_step
  set centres [dict create]
  dict for {number members} $spare_groups {
    dict set centres spare_$number [spare_centre $members]
  }
  set samples [spare_sample_points $spare_step]
  set worst -1.0
  set where {}
  foreach sample $samples {
    lassign $sample x y
    set nearest 1e30
    set group ""
    dict for {name centre} $centres {
      set distance [expr {([lindex $centre 0] - $x) ** 2 + ([lindex $centre 1] - $y) ** 2}]
      if {$distance < $nearest} {
        set nearest $distance
        set group $name
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where [list $x $y $group]
    }
  }
  if {[dict size $centres] == 0 || [llength $samples] == 0} {
    verdict spare_spread 0 "[dict size $centres] groups and [llength $samples] sites, nothing to measure"
    return
  }
  lassign $where x y group
  set worst [expr {sqrt($worst)}]
  verdict spare_spread [expr {$worst <= $spare_limit}] \
    [format "%d sites every %.2f um, the farthest at (%.2f, %.2f) um lies %.2f um from %s, limit %.1f um" \
      [llength $samples] $spare_step $x $y $worst $group $spare_limit]
}

# A tie net holds its own tie cell and the group's gate inputs and flop data input alone. An
# output counts as open on no net or on a net with no other pin.
# A metal fix lists the spare gates that it uses, each with the inputs that it took off the ties.
# Those inputs and the gate's output are on nets of the function, and its other inputs stay tied.
set spares_used [dict create]
if {[info exists ::env(USED_SPARES)]} {
  foreach line [split [string trim [read [open $::env(USED_SPARES)]]] "\n"] {
    dict set spares_used [lindex $line 0] [lrange $line 1 end]
  }
}

proc check_spare_ties {} {
  global block spare_groups spare_ties spares_used
  set faults {}
  set inputs 0
  set outputs 0
  set flops 0
  set used 0
  dict for {number members} $spare_groups {
    set prefix spare_$number
    dict for {role cell} $members {
      if {![dict exists $spare_ties $role]} continue
      set tie_net ${prefix}_[dict get $spare_ties $role]
      if {[dict exists $spares_used [$cell getName]]} {
        incr used
        set taken [dict get $spares_used [$cell getName]]
        foreach iterm [$cell getITerms] {
          set net [$iterm getNet]
          set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
          set name [$cell getName]/[[$iterm getMTerm] getName]
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $taken} {
            if {$net eq "NULL" || [string match ${prefix}_* $net_name]} {
              lappend faults "$name is in use but on [expr {$net eq "NULL" ? "no net" : $net_name}]"
            }
          } elseif {[$iterm isInputSignal] && $net_name ne $tie_net} {
            lappend faults "$name is not in use but on [expr {$net eq "NULL" ? "no net" : $net_name}]"
          } elseif {[$iterm isOutputSignal] && ($net eq "NULL" || [llength [$net getITerms]] < 2)} {
            lappend faults "$name is in use but drives nothing"
          }
        }
        continue
      }
      if {$role eq "flop"} {
        incr flops
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set name [$cell getName]/$pin
        if {$role eq "flop" && $pin in {CLK SE}} {
          set port [dict get {CLK clk SE scan_en} $pin]
          if {$net eq "NULL" || [clock_root $net] ne $port} {
            lappend faults "$name does not reach port $port"
          }
        } elseif {$role in {tiehi tielo} || ($role eq "flop" && $pin eq "D") || ($role ne "flop" && [$iterm isInputSignal])} {
          if {$role ni {tiehi tielo}} {
            incr inputs
          }
          if {$net_name ne $tie_net} {
            lappend faults "$name is on [expr {$net eq "NULL" ? "no net" : $net_name}]"
          }
        } elseif {$role ne "flop" && [$iterm isOutputSignal]} {
          incr outputs
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend faults "$name drives $net_name with [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] other pins"
          }
        }
      }
    }
    foreach tie {low high} {
      set net [$block findNet ${prefix}_$tie]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![string match ${prefix}_* $name]} {
          lappend faults "${prefix}_$tie reaches $name/[[$iterm getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend faults "${prefix}_$tie reaches a port"
      }
    }
  }
  if {[dict size $spares_used] && $used != [dict size $spares_used]} {
    lappend faults "[dict size $spares_used] gates listed in use, $used found"
  }
  verdict spare_ties [expr {[dict size $spare_groups] > 0 && [llength $faults] == 0}] \
    "$inputs gate and flop data inputs, $outputs gate outputs, $flops flop clocks and scan enables, $used gates in use by a fix, [faults_text $faults]"
}

# Two groups stand in each mirror region, and every cell of theirs is a member of the region's group.
proc check_spare_regions {} {
  global block spare_groups
  set faults {}
  set held {}
  set mirrors [spare_seed_regions]
  foreach name [lsort -unique [lmap region $mirrors {lindex $region 0}]] {
    set boxes [lmap region [lsearch -all -inline -index 0 $mirrors $name] {lrange $region 1 end}]
    set inside {}
    dict for {number members} $spare_groups {
      if {[spare_inside {*}[spare_centre $members] $boxes]} {
        lappend inside spare_$number
        foreach cell [dict values $members] {
          set group [$cell getGroup]
          if {$group eq "NULL" || [$group getName] ne $name} {
            lappend faults "[$cell getName] is no member of $name"
          }
        }
      }
    }
    if {[llength $inside] != 2} {
      lappend faults "$name holds [llength $inside] groups"
    }
    lappend held "$name holds [expr {[llength $inside] ? [join $inside { and }] : {no group}}]"
  }
  verdict spare_regions [expr {[llength $mirrors] > 0 && [llength $faults] == 0}] \
    "[join $held {, }], [faults_text $faults]"
}

proc check_spare_groups {} {
  check_spares
  check_spare_spread
  check_spare_ties
}

# SLICE
proc check_slice {} {
  global block macros cells function_cells core die utilization_range sram_halo slice_channel
  set value [utilization $function_cells]
  lassign $utilization_range low high
  verdict utilization [expr {$value >= $low && $value <= $high}] \
    [format "%.2f%% of the core for cells, taps and SRAMs without the spare groups, %.2f%% with them, target %s to %s%%" \
      $value [utilization $cells] $low $high]
  check_spare_groups
  check_spare_regions

  set counts [dict create fakeram_256x64 0 fakeram7_128x64 0]
  foreach macro $macros {
    dict incr counts [[$macro getMaster] getName]
  }
  verdict srams [expr {[dict get $counts fakeram_256x64] == 8 && [dict get $counts fakeram7_128x64] == 4 && [llength $macros] == 12}] \
    "[dict get $counts fakeram_256x64] fakeram_256x64 and [dict get $counts fakeram7_128x64] fakeram7_128x64"

  # Every SRAM has its pins on one edge, which must face the channel in the middle of the core.
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set facing 0
  set left_edge {}
  set right_edge {}
  foreach macro $macros {
    set box [$macro getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin [[$macro findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {($pin_x - $center) * ($middle - $center) > 0} {
      incr facing
    } else {
      puts "  [$macro getName] ([$macro getOrient]) has its pins away from the channel"
    }
    if {$center < $middle} {
      lappend left_edge [$box xMax]
    } else {
      lappend right_edge [$box xMin]
    }
  }
  verdict sram_orientation [expr {$facing == [llength $macros]}] "$facing of [llength $macros] SRAMs face the channel with their pins"
  set channel [expr {[um [tcl::mathfunc::min {*}$right_edge]] - [um [tcl::mathfunc::max {*}$left_edge]]}]
  lassign $slice_channel low high
  verdict channel [expr {$channel >= $low && $channel <= $high}] [format "%.3f um between the SRAM columns, target %s to %s um" $channel $low $high]

  lassign $sram_halo halo_x halo_y
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
        incr intruders
      }
    }
  }
  verdict sram_halo [expr {$intruders == 0}] "$intruders cells within [lindex $sram_halo 0] x [lindex $sram_halo 1] um of an SRAM"

  # Pin order file: the top and bottom edges list their pins from left to right, the left and
  # right edges from bottom to top, and clk sits at the middle.
  set file [open $::env(PIN_ORDER)]
  set lines [split [read $file] "\n"]
  close $file
  set previous [dict create top -1 bottom -1 left -1 right -1]
  set misplaced {}
  set listed 0
  set link_faults {}
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge name
    incr listed
    set link_side [expr {[regexp {^edge_(west|east)_} $name -> side] ? [dict get {west left east right} $side] : ""}]
    if {($link_side ne "" || $edge in {left right}) && $edge ne $link_side} {
      lappend link_faults "$name is listed on the $edge edge"
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL" || ![dict exists $previous $edge]} {
      lappend misplaced [expr {$port eq "NULL" ? "$name is no port" : "$edge is no edge"}]
      continue
    }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      top { set on_edge [expr {[$box yMax] == [$die yMax]}]; set position $x }
      bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position $x }
      left { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position $y }
      right { set on_edge [expr {[$box xMax] == [$die xMax]}]; set position $y }
    }
    if {!$on_edge} {
      lappend misplaced "$name is off the $edge edge"
    }
    if {$position <= [dict get $previous $edge]} {
      lappend misplaced "$name is out of order on the $edge edge"
    }
    dict set previous $edge $position
  }
  set signal_ports 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  verdict pin_order [expr {[llength $misplaced] == 0 && $listed == $signal_ports}] \
    "$listed of $signal_ports signal ports listed, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 3] {, }]" : ""}]"

  # Link pins: every edge_west port on the left edge and every edge_east port on the right, on an
  # M4 track, level with its partner, and no other port on either edge.
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set links 0
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set box [$port getBBox]
    set side [expr {[$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" : ""}]
    if {![regexp {^edge_(west|east)_(in|out)(_.*)$} $name -> direction way field]} {
      if {$side ne ""} {
        lappend link_faults "$name stands on the $side edge"
      }
      continue
    }
    incr links
    set layers [lsort -unique [lmap shape [concat {*}[lmap pin [$port getBPins] {$pin getBoxes}]] {[$shape getTechLayer] getName}]]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$side ne [dict get {west left east right} $direction]} {
      lappend link_faults "$name is off the [dict get {west left east right} $direction] edge"
    }
    if {$layers ne "M4" || [lsearch -exact -integer $tracks $y] < 0} {
      lappend link_faults "$name is on [join $layers ,], off the M4 tracks"
    }
    if {$direction eq "west"} {
      set partner [$block findBTerm edge_east_[expr {$way eq "in" ? "out" : "in"}]$field]
      if {$partner eq "NULL"} {
        lappend link_faults "$name has no partner"
        continue
      }
      set partner_box [$partner getBBox]
      set offset [expr {abs(([$partner_box yMin] + [$partner_box yMax]) / 2 - $y)}]
      if {$offset != 0} {
        lappend link_faults [format "%s stands %.3f um from its partner %s" $name [um $offset] [$partner getName]]
      }
    }
  }
  verdict link_pins [expr {$links > 0 && [llength $link_faults] == 0}] \
    "$links link pins, [llength $link_faults] misplaced[expr {[llength $link_faults] ? ": [join [lrange $link_faults 0 3] {, }]" : ""}]"

  set clock [[$block findBTerm clk] getBBox]
  set offset [um [expr {abs(([$clock xMin] + [$clock xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
  verdict clock_pin [expr {$offset < 0.5 && [$clock yMin] == [$die yMin]}] [format "clk %.3f um from the middle of the bottom edge" $offset]

  set targets {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend targets scan_in\[$chain\] clk scan_out\[$chain\]
  }
  lappend targets scan_ring_in ring_clk scan_ring_out
  check_chains $targets
  check_layers 5 {M1 M2 M5}
}

# TOP
# A buffer on a row port's path: following single-fanout buffers from it in either direction
# reaches a row port's own buffer.
proc row_port_path {cell} {
  if {![string match BUF* [[$cell getMaster] getName]]} {
    return 0
  }
  foreach direction {output input} {
    set current $cell
    for {set step 0} {$step < 8} {incr step} {
      set next ""
      foreach iterm [$current getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {($direction eq "output") != [$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set others [lmap other [$net getITerms] {expr {[$other getInst] eq $current ? [continue] : [$other getInst]}}]
        if {[llength $others] == 1} {
          set next [lindex $others 0]
        }
      }
      if {$next eq ""} break
      if {[string match row_port_buffer* [$next getName]]} {
        return 1
      }
      if {![string match BUF* [[$next getMaster] getName]]} break
      set current $next
    }
  }
  return 0
}

proc span {slices first last} {
  return [list [um [[[lindex $slices $first] getBBox] xMin]] [um [[[lindex $slices $last] getBBox] xMax]]]
}

proc check_top {} {
  global block macros cells die top_channel_max corner_reach
  set slices {}
  for {set index 0} {$index < 8} {incr index} {
    lappend slices [$block findInst u_slice_$index]
  }
  set row_ok [expr {[lsearch $slices NULL] < 0 && [llength $macros] == 8}]
  set widest 0.0
  if {$row_ok} {
    set bottom [[[lindex $slices 0] getBBox] yMin]
    for {set index 0} {$index < 8} {incr index} {
      set box [[lindex $slices $index] getBBox]
      if {[$box yMin] != $bottom || [[lindex $slices $index] getOrient] ne "R0"} {
        set row_ok 0
      }
      if {$index > 0} {
        set gap [um [expr {[$box xMin] - [[[lindex $slices [expr {$index - 1}]] getBBox] xMax]}]]
        if {$gap <= 0} {
          set row_ok 0
        }
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  verdict slice_row $row_ok "u_slice_0 to u_slice_7 in one row, left to right, unrotated"
  verdict channel [expr {$row_ok && $widest <= $top_channel_max}] [format "widest channel between slices %.3f um, limit %.1f um" $widest $top_channel_max]
  check_spare_groups
  if {!$row_ok} return

  # Top cells stay in the strip under the slices. Only the row ports' buffers, the repair buffers
  # between a row port's buffer and its slice pin, and the taps of their rows may stand in the
  # band above the slices.
  set strip_top [[[lindex $slices 0] getBBox] yMin]
  set band_bottom [[[lindex $slices 0] getBBox] yMax]
  set outside 0
  set band_buffers 0
  set path_buffers 0
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box yMax] <= $strip_top} {
      continue
    }
    set in_band [expr {[$box yMin] >= $band_bottom}]
    if {$in_band && [string match row_port_buffer* [$cell getName]]} {
      incr band_buffers
    } elseif {$in_band && [row_port_path $cell]} {
      incr path_buffers
    } elseif {!$in_band || [[$cell getMaster] getType] ni {CORE_WELLTAP ENDCAP}} {
      incr outside
    }
  }
  verdict strip [expr {$outside == 0}] "$outside of [llength $cells] cells outside the strip and the row-port band, strip [format %.2f [um $strip_top]] um tall, $band_buffers row-port buffers and $path_buffers repair buffers on their paths in the band"

  # Merge tree parts, each by the mean x of its cells against the slices that it serves.
  set half [expr {[um [[[lindex $slices 0] getBBox] getDX]] / 2}]
  set spans [dict create leaf_0 [span $slices 0 1] leaf_1 [span $slices 2 3] leaf_2 [span $slices 4 5] \
    leaf_3 [span $slices 6 7] middle_0 [span $slices 1 2] middle_1 [span $slices 5 6] root [list [expr {[lindex [span $slices 2 2] 0] + $half}] [expr {[lindex [span $slices 3 3] 0] + $half}]] \
    event_port [list 0.0 $corner_reach]]
  set sums [dict create]
  foreach cell $cells {
    set name [$cell getName]
    set part ""
    if {[regexp {leaf_?([0-3])\M} $name -> index]} {
      set part leaf_$index
    } elseif {[regexp {(?:middle|level2)_?([01])\M} $name -> index]} {
      set part middle_$index
    } elseif {[regexp {\mu_root\M} $name]} {
      set part root
    } elseif {[regexp {\mu_(?:event_port|output_buffer)\M} $name]} {
      set part event_port
    }
    if {$part eq ""} continue
    set box [$cell getBBox]
    dict lappend sums $part [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  dict for {part bounds} $spans {
    lassign $bounds low high
    if {![dict exists $sums $part]} {
      verdict merge_tree 0 "$part has no cells"
      continue
    }
    set xs [dict get $sums $part]
    set mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    verdict merge_tree [expr {$mean >= $low && $mean <= $high}] [format "%s centred at x = %.1f um, planned %.1f to %.1f um" $part $mean $low $high]
  }
  set middle_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
  if {[dict exists $sums root]} {
    set xs [dict get $sums root]
    verdict root_left [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] < $middle_x}] "root left of the die's middle"
  }

  # Row pins stand on the top edge over their slice, every other pin near the lower-left corner.
  set far {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set box [$port getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[regexp {^(row_req|row_grant|row_data|row_sel|row_strobe)(?:\[([0-9]+)\])?$} $name -> bus bit]} {
      set width [dict get {row_req 64 row_grant 64 row_data 128 row_sel 3 row_strobe 1} $bus]
      set slice [lindex $slices [expr {$bit / $width}]]
      set slice_box [$slice getBBox]
      if {[$box yMax] != [$die yMax] || $x < [um [$slice_box xMin]] || $x > [um [$slice_box xMax]]} {
        lappend far $name
      }
    } else {
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$x > $corner_reach || $y > $corner_reach} {
        lappend far $name
      }
    }
  }
  verdict pins [expr {[llength $far] == 0}] "[llength $far] pins off their place[expr {[llength $far] ? ": [join [lrange $far 0 3] {, }]" : ""}]"

  set targets {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend targets scan_in\[$chain\] clk u_slice_0/scan_in\[$chain\]
  }
  lappend targets scan_ring_in ring_clk u_slice_0/scan_ring_in
  check_chains $targets

  # The slices follow the top's segment in order, slice 7 ending at the scan output ports.
  set broken {}
  foreach {out in} {scan_out scan_in scan_ring_out scan_ring_in} {
    set bits [expr {$out eq "scan_out" ? 8 : 1}]
    for {set bit 0} {$bit < $bits} {incr bit} {
      set suffix [expr {$bits > 1 ? "\[$bit\]" : ""}]
      for {set index 0} {$index < 8} {incr index} {
        set net [[[lindex $slices $index] findITerm $out$suffix] getNet]
        set reached {}
        foreach sink [scan_sinks $net] {
          if {[string match *dbBTerm* $sink]} {
            lappend reached [$sink getName]
          } else {
            lappend reached [[$sink getInst] getName]/[[$sink getMTerm] getName]
          }
        }
        set expected [expr {$index < 7 ? "u_slice_[expr {$index + 1}]/$in$suffix" : "$out$suffix"}]
        if {$reached ne [list $expected]} {
          lappend broken "u_slice_$index/$out$suffix"
        }
      }
    }
  }
  verdict slice_chain [expr {[llength $broken] == 0}] "[llength $broken] slice scan outputs off their next stop[expr {[llength $broken] ? ": [join [lrange $broken 0 3] {, }]" : ""}]"
  check_layers 7 {M1 M2 M5 M6 M7 M8 M9}
}

if {$::env(LEVEL) eq "evr_slice"} {
  check_slice
} else {
  check_top
}
if {$failures > 0} {
  puts "FAIL: $failures rules broken"
  exit 1
}
puts "PASS: every rule holds"

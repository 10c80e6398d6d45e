source flow/corners.tcl
source $::env(ECO_HOOKS)

# START
# The released 1.3 slice, routed and filled, with sign-off's parasitics of it.
read_db $::env(START)
read_sdc $::env(SDC)
source $platform/setRC.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $::env(RESULTS)/eco_report.txt w]
proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
}

source eco/wiring.tcl

# Layers that a wire may change on, and those held as the 1.3 masks.
set free_layers {M2 M3 V1 V2}
set held_layers {M1 M4 V4 M5}
proc only_free {layers} {
  global free_layers
  foreach layer $layers {
    if {$layer ni $free_layers} {
      return 0
    }
  }
  return 1
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# CHANGED REGISTERS
# REFRACTORY is register 1 of the slice node. Its bits 5 and 4 are coarse_shift[1:0], the two bits
# that a write of 13 to 15 clears.
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}
set register_pattern {^u_ring_node\.u_node\.u_link\.g_shadow\\?\[1\\?\]\.shadow_word\\?\[%d\\?\]\$}
set shadow5 [find_register [format $register_pattern 5]]
set shadow4 [find_register [format $register_pattern 4]]
set shadow0 [find_register [format $register_pattern 0]]
note "registers: [$shadow5 getName], [$shadow4 getName]"

# RING DATA BITS
# Each ring data bit is the port's net or a buffer of it. A net counts as a bit's copy when a
# chain of buffers leads to it from the port.
proc data_copies {bit} {
  set port [[ord::get_db_block] findBTerm "ring_in_data\[$bit\]"]
  set copies {}
  set front [list [$port getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend copies $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend front [$out getNet]
          }
        }
      }
    }
  }
  return $copies
}

# STORE AND RESET TERMS
# Bit 5's next state is an OR of the reset term and ring data bit 5. The reset term is the OR's
# other input.
set next5 [[$shadow5 findITerm D] getNet]
set next4 [[$shadow4 findITerm D] getNet]
set gate5 [[driver_of $next5] getInst]
set reset_term NULL
foreach iterm [$gate5 getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[$iterm getNet] ni [data_copies 5]} {
    set reset_term [$iterm getNet]
  }
}
if {[[$gate5 getMaster] getName] ne "OR2x2_ASAP7_75t_R" || $reset_term eq "NULL"} {
  error "eco: bit 5's next state is not an OR of the reset term and ring data bit 5"
}
note "next state: bit 5 [$next5 getName] ([$gate5 getName]), bit 4 [$next4 getName], reset term [$reset_term getName]"

# ADDRESS DECODE
# The period rule already decodes address[5:0] == 0x01 in bit 0's cone. The decode is the net
# there whose support is exactly the six packet_address registers.
proc support {net depth} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [list port:[$net getName]]
  }
  set inst [$driver getInst]
  if {[$inst isBlock] || [[$inst getMaster] isSequential] || $depth == 0} {
    return [list [$inst getName]]
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[support [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}
set address_registers {}
foreach bit {0 1 2 3 4 5} {
  lappend address_registers [[find_register [format {^u_ring_node\.u_node\.u_link\.packet_address\\?\[%d\\?\]\$} $bit]] getName]
}
set address_registers [lsort $address_registers]
set decode NULL
set front [list [[$shadow0 findITerm D] getNet]]
set seen [dict create]
while {[llength $front] && $decode eq "NULL"} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  if {[support $net 6] eq $address_registers} {
    set decode $net
    break
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} continue
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
}
if {$decode eq "NULL"} {
  error "eco: no net in the period rule's cone decodes address\[5:0\] alone"
}
note "address decode: [$decode getName]"

# PATCH
# The RTL difference as gates: keep = !(address == 0x01 && d7 && d6) clears bits 5 and 4 of the
# stored word, and the reset term still sets both. Each line gives a function, its output net and
# its inputs; names in capitals are nets of the 1.3 slice.
set taps [dict create D7 [data_copies 7] D6 [data_copies 6] D5 [data_copies 5] D4 [data_copies 4] \
  DECODE [list $decode] RESET [list $reset_term]]
set patch {
  AND2  eco_shift_high          {D7 D6}
  NAND2 eco_shift_keep          {DECODE eco_shift_high}
  AND2  eco_shift_bit5          {D5 eco_shift_keep}
  AND2  eco_shift_bit4          {D4 eco_shift_keep}
  OR2   eco_shadow_next5        {RESET eco_shift_bit5}
  NOR2  eco_shadow_next4_n      {RESET eco_shift_bit4}
  INV   eco_shadow_next4        {eco_shadow_next4_n}
}
set sinks [list eco_shadow_next5 [$shadow5 findITerm D] eco_shadow_next4 [$shadow4 findITerm D]]

# Spare gates that give each function, with the inputs used and the ties that stay.
set forms {
  AND2  {{and2 {A B} {}} {ao22 {A1 A2} {B1 low B2 low}} {oa22 {A1 B1} {A2 low B2 low}}}
  NAND2 {{nand2 {A B} {}} {aoi21 {A1 A2} {B low}}}
  OR2   {{or2 {A B} {}}}
  NOR2  {{nor2 {A B} {}} {oai21 {A1 A2} {B high}}}
  INV   {{inv_0 {A} {}} {inv_1 {A} {}} {nand2 {A} {B high}} {nor2 {A} {B low}} {aoi21 {B} {A1 low A2 low}}}
}

# CONE PINS
# The nearest pin of each tapped net, and the two register inputs, place the cone.
set cone_points {}
foreach sink [dict values $sinks] {
  lappend cone_points [pin_center $sink]
}
set center_x [expr {([lindex $cone_points 0 0] + [lindex $cone_points 1 0]) / 2}]
set center_y [expr {([lindex $cone_points 0 1] + [lindex $cone_points 1 1]) / 2}]
proc nearest_pin {nets x y} {
  set best ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [pin_center $iterm] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $iterm $distance]
      }
    }
  }
  return [lindex $best 0]
}
dict for {name nets} $taps {
  lappend cone_points [pin_center [nearest_pin $nets $center_x $center_y]]
}

# SPARE GROUPS
# Groups in order of their summed distance from the cone's pins.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
set ranked {}
dict for {group members} $groups {
  set box [[dict get $members nand2] getBBox]
  set gx [expr {([$box xMin] + [$box xMax]) / 2}]
  set gy [expr {([$box yMin] + [$box yMax]) / 2}]
  set sum 0
  foreach point $cone_points {
    set sum [expr {$sum + hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy)}]
  }
  lappend ranked [list $group [expr {$sum / [llength $cone_points] / [$block getDbUnitsPerMicron]}]]
}
set ranked [lsort -real -index 1 $ranked]

# TIES THAT CAN BE CUT
# A gate input qualifies when its tie net's wiring lies on V1 to M3 alone, so that the tie can be
# routed again without the input, and the input is reached by a V1 of that net.
proc tie_cut_layers {iterm} {
  set net [$iterm getNet]
  set layers [net_layers $net]
  set pin [$iterm getBBox]
  set reached 0
  foreach shape [wire_shapes $net] {
    lassign $shape kind name x1 y1 x2 y2
    if {$kind eq "via" && [string match VIA12* $name] && $x1 < [$pin xMax] && $x2 > [$pin xMin] \
        && $y1 < [$pin yMax] && $y2 > [$pin yMin]} {
      set reached 1
    }
  }
  return [list $layers $reached]
}

proc usable_form {members role used ties} {
  if {![dict exists $members $role]} {
    return ""
  }
  set inst [dict get $members $role]
  set group [regsub {_[^_]+$} [regsub {_[a-z]+[0-9]*$} [$inst getName] ""] ""]
  set group [lindex [regexp -inline {^spare_[0-9]+} [$inst getName]] 0]
  foreach pin $used {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match ${group}_* [$net getName]]} {
      return "$pin is not on a tie of $group"
    }
    lassign [tie_cut_layers $iterm] layers reached
    if {![only_free $layers]} {
      return "$pin's tie [$net getName] has wiring on [join $layers {, }]"
    }
    if {!$reached} {
      return "$pin is reached by no V1 of [$net getName]"
    }
  }
  foreach {pin level} $ties {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_$level"} {
      return "$pin is not on ${group}_$level"
    }
  }
  return ok
}

# TAPS THAT CAN BE REACHED
# A tapped net is joined by a branch on M2 and M3, so it needs wiring there, or a pin that a V1
# reaches.
dict for {name nets} $taps {
  set layers {}
  foreach net $nets {
    lappend layers {*}[net_layers $net]
  }
  set layers [lsort -unique $layers]
  if {"M2" ni $layers && "M3" ni $layers} {
    error "eco: tap $name has no wiring on M2 or M3 ([join $layers {, }])"
  }
  note "tap $name: [join [lmap net $nets {$net getName}] {, }], wiring on [join $layers {, }]"
}

# GATE CHOICE
# Each function takes the first usable form in the nearest group that still has one.
set taken [dict create]
set choice {}
set candidates 0
set usable 0
foreach {function output inputs} $patch {
  set found ""
  foreach entry $ranked {
    lassign $entry group distance
    set members [dict get $groups $group]
    foreach form [dict get $forms $function] {
      lassign $form role used ties
      if {[dict exists $taken $group $role]} continue
      set verdict [usable_form $members $role $used $ties]
      if {$verdict eq ""} continue
      if {$verdict ne "ok"} {
        note "rejected ${group}_$role as $function: $verdict"
        continue
      }
      set found [list $group $role $used $ties $distance]
      break
    }
    if {$found ne ""} break
  }
  if {$found eq ""} {
    error "eco: no usable spare gate for $function ($output); fewer gates qualify than the fix needs"
  }
  lassign $found group role used ties distance
  dict set taken $group $role 1
  lappend choice [list $function $output $inputs $group $role $used $ties]
  note [format "gate %s: %s_%s (%s), inputs %s, ties kept %s, group %.1f um from the cone" $output \
    $group $role [[[dict get $groups $group $role] getMaster] getName] [join $used {, }] \
    [expr {[llength $ties] ? [join $ties { }] : "none"}] $distance]
}

set channel [open $::env(RESULTS)/spares_used.txt w]
foreach entry $choice {
  lassign $entry function output inputs group role used ties
  puts $channel "${group}_$role $used"
}
close $channel

# Candidates by group, in the order searched.
set used_groups [lsort -unique [lmap entry $choice {lindex $entry 3}]]
foreach entry [lrange $ranked 0 2] {
  lassign $entry group distance
  set count 0
  set good 0
  dict for {role inst} [dict get $groups $group] {
    if {$role in {tiehi tielo flop}} continue
    incr count
    set ok 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [tie_cut_layers $iterm] layers reached
      if {![only_free $layers] || !$reached} {
        set ok 0
      }
    }
    incr good $ok
  }
  note [format "group %s at %.1f um: %d gates, %d with every tie on V1 to M3" $group $distance $count $good]
}

# CHANGED NETS
# The nets whose pins change: ties that lose inputs, taps that gain them, register inputs that
# move to new nets, and the new nets. Their shapes are recorded before the edit.
set changed [dict create]
set edits {}
foreach entry $choice {
  lassign $entry function output inputs group role used ties
  dict set changed $output new
  set inst [dict get $groups $group $role]
  foreach pin $used name $inputs {
    set iterm [$inst findITerm $pin]
    dict set changed [[$iterm getNet] getName] cut
    if {[dict exists $taps $name]} {
      set name [[[nearest_pin [dict get $taps $name] {*}[pin_center $iterm]] getNet] getName]
      dict set changed $name tap
    }
    lappend edits [list $iterm $name]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend edits [list $iterm $output]
    }
  }
}
dict for {output iterm} $sinks {
  dict set changed [[$iterm getNet] getName] moved
  lappend edits [list $iterm $output]
}
set channel [open $::env(RESULTS)/shapes_before.txt w]
dump_shapes $channel [dict keys $changed]
close $channel

# GATE-LEVEL PATCH
# Spare gates and their ties are dont_touch, which is lifted for the edit alone.
foreach entry $choice {
  odb::dbNet_create $block [lindex $entry 1]
}
set touched {}
foreach edit $edits {
  lassign $edit iterm name
  foreach object [list [$iterm getInst] [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend touched $object
    }
  }
  $iterm disconnect
  $iterm connect [$block findNet $name]
}
foreach object [lsort -unique $touched] {
  $object setDoNotTouch 1
}
dict for {name how} $changed {
  set net [$block findNet $name]
  set layers [join [net_layers $net] {, }]
  note "net $name: $how, [llength [$net getITerms]] pins, 1.3 wiring on [expr {$layers eq "" ? "no layer" : $layers}]"
}

# WIRES TO ROUTE AGAIN
# A net that loses pins is routed again whole, which V1 to M3 allow only if all its wiring lies
# there. A tapped net keeps its wiring, held layers included, and the router joins the new pins
# to it as branches.
set rerouted {}
dict for {name how} $changed {
  set net [$block findNet $name]
  if {$how in {cut moved}} {
    set layers [net_layers $net]
    if {![only_free $layers]} {
      error "eco: $name loses pins but has wiring on [join $layers {, }], which the fix may not change"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}

# HELD WIRING
# Every other net keeps its wires as fixed special wiring, since the router otherwise moves
# routed neighbours to make way, clock nets included.
proc hold_wiring {net owner {keep {}}} {
  set tech [ord::get_db_tech]
  set shapes [wire_shapes $net]
  set swire [odb::dbSWire_create $owner ROUTED]
  foreach shape $shapes {
    lassign $shape kind layer x1 y1 x2 y2
    if {$shape in $keep} continue
    if {$kind eq "via"} {
      set via [$tech findVia $layer]
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  return [llength $shapes]
}
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} continue
  incr held_shapes [hold_wiring $net $net]
  $net setSpecial
  incr held
}
note "held: $held nets with $held_shapes shapes as fixed wiring"

# BRANCHES
# A tapped net with wiring on a held layer keeps all of it. Its new pins are routed here to its
# nearest old pin as a branch, with the old wiring held under another name so that the branch
# keeps clear of it, and the branch is added to the old wiring afterwards.
set branches [dict create]
dict for {name how} $changed {
  set net [$block findNet $name]
  if {$how ne "tap" || [only_free [net_layers $net]]} continue
  set new_pins {}
  foreach edit $edits {
    lassign $edit iterm target
    if {$target eq $name} {
      lappend new_pins $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $new_pins {
    lassign [pin_center $iterm] px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $new_pins]}]
  set y [expr {$y / [llength $new_pins]}]
  # The join is an old input pin reached by a V1, which stays a wire of the net itself.
  set best ""
  foreach iterm [$net getITerms] {
    if {$iterm in $new_pins || ![$iterm isInputSignal]} continue
    set pin [$iterm getBBox]
    set landing {}
    foreach shape [wire_shapes $net] {
      lassign $shape kind layer x1 y1 x2 y2
      if {$kind eq "via" && [string match VIA12* $layer] && $x1 < [$pin xMax] && $x2 > [$pin xMin] \
          && $y1 < [$pin yMax] && $y2 > [$pin yMin]} {
        set landing [list $shape]
      }
    }
    if {![llength $landing]} continue
    lassign [pin_center $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $iterm $distance $landing]
    }
  }
  if {$best eq ""} {
    error "eco: $name has no input pin reached by a V1 to join"
  }
  lassign $best join distance landing
  set owner [odb::dbNet_create $block eco_held_$name]
  hold_wiring $net $owner $landing
  $owner setSpecial
  lassign [lindex $landing 0] kind via_name x1 y1
  set via [$tech findVia $via_name]
  set box [$via getBBox]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M1] FIXED
  $encoder addPoint [expr {$x1 - [$box xMin]}] [expr {$y1 - [$box yMin]}]
  $encoder addTechVia $via
  $encoder end
  foreach iterm [$net getITerms] {
    if {$iterm ni $new_pins && $iterm ne $join} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $owner
    }
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $owner
  }
  dict set branches $name [list [[$join getInst] getName] [[$join getMTerm] getName]]
  note [format "branch %s: %d new pins join at %s/%s, %.1f um away" $name [llength $new_pins] \
    [[$join getInst] getName] [[$join getMTerm] getName] [expr {$distance / 1000.0}]]
}
set channel [open $::env(RESULTS)/branches.txt w]
dict for {name join} $branches {
  puts $channel "$name [join $join /]"
}
close $channel

# ROUTE
# The changed nets route on M2 and M3. The new pins of a tapped net join its wiring there.
set_routing_layers -signal M2-M5 -clock M4-M5
route_on_layers [lmap name [dict keys $changed] {get_nets $name}] M2-M3
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $::env(RESULTS)/eco_route_drc.rpt -verbose 1

foreach name [dict keys $changed] {
  set layers [join [net_layers [$block findNet $name]] {, }]
  set what [expr {[dict exists $branches $name] ? "new branch" : "wiring"}]
  note "routed $name: [dict get $changed $name], $what on [expr {$layers eq "" ? "no layer" : $layers}]"
}
note "rerouted whole: [join $rerouted {, }]"
set channel [open $::env(RESULTS)/changed_nets.txt w]
dict for {name how} $changed {
  puts $channel "$name $how"
}
close $channel
write_def $::env(RESULTS)/eco_scratch.def
close $report

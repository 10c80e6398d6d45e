# SCAN CHAINS
# Eight core chains and one ring chain, each within one clock, stitched in placement order. A chain
# is put in front of whatever its scan input port fed, or else drives its scan output port.
set block [ord::get_db_block]

proc clock_root {net} {
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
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

# A flop behind a clock gate of a few registers is known by its gated clock net, any other by its
# own name.
proc gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] <= 129} {
    return [$net getName]
  }
  return [$flop getName]
}

proc location_order {flops count} {
  set points {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend points [list $flop [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set long 2
  set short 1
  if {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0]} {
    set long 1
    set short 2
  }
  set points [lsort -real -index $long $points]
  set chains {}
  set total [llength $points]
  for {set chain 0} {$chain < $count} {incr chain} {
    set group [lrange $points [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    # Serpentine over 5.4 um strips keeps every hop short. The flops behind one clock gate follow
    # each other, ordered at their centre, because a hop between two gated clocks needs hold
    # buffers for their skew, and a hop within one does not.
    set members [dict create]
    foreach point $group {
      dict lappend members [gate_of [lindex $point 0]] $point
    }
    set keyed {}
    dict for {gate cluster} $members {
      set centre_long [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point $long}]] / [llength $cluster]}]
      set centre_short [expr {[tcl::mathop::+ {*}[lmap point $cluster {lindex $point $short}]] / [llength $cluster]}]
      set strip [expr {int(floor($centre_long / 5.4))}]
      set sign [expr {$strip % 2 ? -1 : 1}]
      foreach point $cluster {
        lappend keyed [list [lindex $point 0] $strip [expr {$sign * $centre_short}] $gate [expr {$sign * [lindex $point $short]}]]
      }
    }
    set keyed [lsort -real -index 4 $keyed]
    set keyed [lsort -index 3 $keyed]
    set keyed [lsort -real -index 2 $keyed]
    set ordered [lmap point [lsort -integer -index 1 $keyed] {lindex $point 0}]
    # No chain ends on a synchronizer's first stage, whose output may be metastable.
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *stage_first* [[lindex $ordered $index] getName]]} break
    }
    if {$index >= 0} {
      set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]
    }
    lappend chains $ordered
  }
  return $chains
}

proc remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    remove_dead $input_net
  }
}

proc stitch {flops head tail_port} {
  global block
  set head_net [[$block findBTerm $head] getNet]
  set tails {}
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tails $iterm
    }
  }
  if {[llength $tails] == 0} {
    set tails [list [$block findBTerm $tail_port]]
  }
  set previous $head_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }
  foreach tail $tails {
    set old [$tail getNet]
    $tail disconnect
    remove_dead $old
    if {[string match *dbBTerm* $tail]} {
      # A scan output port gets a buffer of its own, so that no port hangs on a functional net.
      set port_net [odb::dbNet_create $block [$tail getName]]
      $tail connect $port_net
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
        [regsub -all {\W+} [$tail getName] _]_buffer]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
    } else {
      $tail connect $previous
    }
  }
  set ends [lmap tail $tails {expr {[string match *dbBTerm* $tail] ? [$tail getName] : "[[$tail getInst] getName]/[[$tail getMTerm] getName]"}}]
  puts "scan: chain $head -> [join $ends ,], [llength $flops] flops"
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  switch [clock_root [[$inst findITerm CLK] getNet]] {
    clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default { error "scan: [$inst getName] is clocked from neither clk nor ring_clk" }
  }
}

set chain 0
foreach flops [location_order $core_flops 8] {
  stitch $flops scan_in\[$chain\] scan_out\[$chain\]
  incr chain
}
stitch [lindex [location_order $ring_flops 1] 0] scan_ring_in scan_ring_out

source flow/libraries.tcl
source flow/checks.tcl

# DESIGN
read_verilog $::env(NETLIST)
link_design evr_slice
read_constraints $::env(SDC)
check_endpoints

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }

# SRAMS BY NAME
# The refractory pair's index and half and the activity bank's index are read from the instance path.
set pairs [dict create]
set banks [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {
      if {![regexp {pair_?([0-3])\D(?:.*\D)?(low|high)\M} $name -> pair half]} {
        error "floorplan: $name names no refractory pair and half"
      }
      dict lappend pairs $pair,$half $inst
    }
    fakeram7_128x64 {
      if {![regexp {bank_?([0-3])\M} $name -> bank]} {
        error "floorplan: $name names no activity bank"
      }
      dict lappend banks $bank $inst
    }
  }
}
foreach pair {0 1 2 3} {
  foreach half {low high} {
    if {![dict exists $pairs $pair,$half] || [llength [dict get $pairs $pair,$half]] != 1} {
      error "floorplan: expected one fakeram_256x64 for refractory pair $pair $half"
    }
  }
}
foreach bank {0 1 2 3} {
  if {![dict exists $banks $bank] || [llength [dict get $banks $bank]] != 1} {
    error "floorplan: expected one fakeram7_128x64 for activity bank $bank"
  }
}
if {[dict size $pairs] != 8 || [dict size $banks] != 4} {
  error "floorplan: found [dict size $pairs] fakeram_256x64 and [dict size $banks] fakeram7_128x64, expected 8 and 4"
}

# AREA
# Flops are counted as the scan flops that replace them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set row_area 0.0
set event_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN?x([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge drive suffix]} {
    set master [$db findMaster SDF${edge}x${drive}_$suffix]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Synthesis names registers by their hierarchy but not the gates between them, so the split
  # between the row interface above the SRAMs and the event side below them goes by registers.
  if {[regexp {^u_row_} [$inst getName]]} {
    set row_area [expr {$row_area + $area}]
  } elseif {[regexp {^u_(event_fifo|decision|ring_node)} [$inst getName]]} {
    set event_area [expr {$event_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2 as synthesized and scanned, macros %.1f um2" $cell_area $macro_area]

# OUTLINE
# Two macro columns with a 28 um channel between them give the width: 2 x 16.72 + 28 = 61.44 um,
# rounded up to whole sites. The height then sets the utilization, 53% of the core for cells,
# taps and macros: (3,300 + 7,060 + taps) / (0.53 x 61.45) is about 315 um at the planned cell
# area, and the measured area gives the height in each run.
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set sram_width [um [[[dict get $pairs 0,low] getMaster] getWidth]]
set pair_height [um [[[dict get $pairs 0,low] getMaster] getHeight]]
set bank_height [um [[[dict get $banks 0] getMaster] getHeight]]
set channel 28.0
set utilization 0.53
set margin 1.08
set core_width [expr {ceil((2 * $sram_width + $channel) / $site_width) * $site_width}]

# Heights snap to 2.16 um, a whole number of rows and of M4 tracks, so that the SRAM pins stay on
# track. A refractory SRAM then takes 43.2 um of its column, 1.2 um more than its height.
# An SRAM's lowest pin (rd_out[0]) lies 48 nm above its edge, within spacing of an SRAM that
# abuts it below, so every SRAM keeps at least 1 um free beneath it: an activity SRAM, 21.6 um
# tall, takes 23.76 um.
set step 2.16
set gap 1.0
set pair_pitch [expr {ceil(($pair_height + $gap) / $step) * $step}]
set bank_pitch [expr {ceil(($bank_height + $gap) / $step) * $step}]
set stack_height [expr {4 * $pair_pitch + 2 * $bank_pitch}]
set row_share [expr {$row_area + $event_area > 0 ? max(0.25, min(0.6, $row_area / ($row_area + $event_area))) : 0.35}]
puts [format "floorplan: row interface takes %.0f%% of the logic outside the channel" [expr {100 * $row_share}]]

proc build_outline {core_height} {
  global block margin core_width step stack_height row_share pairs banks sram_width pair_pitch bank_pitch
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
  source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

  # MACRO COLUMNS
  # The left column is mirrored, so every SRAM pin faces the channel.
  set left $margin
  set right [expr {$margin + $core_width - $sram_width}]
  set free [expr {$core_height - $stack_height}]
  set top [expr {$margin + $core_height - floor($free * $row_share / $step) * $step}]
  set y $top
  foreach pair {0 1 2 3} {
    set y [expr {$y - $pair_pitch}]
    place_macro -macro_name [[dict get $pairs $pair,low] getName] -location [list $left $y] -orientation MY
    place_macro -macro_name [[dict get $pairs $pair,high] getName] -location [list $right $y] -orientation R0
  }
  foreach {bank_left bank_right} {0 1 2 3} {
    set y [expr {$y - $bank_pitch}]
    place_macro -macro_name [[dict get $banks $bank_left] getName] -location [list $left $y] -orientation MY
    place_macro -macro_name [[dict get $banks $bank_right] getName] -location [list $right $y] -orientation R0
  }

  # TAPS AND HALOS
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 \
    -halo_width_y 1.08
}

proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# The routed slice holds 12% more cell area than the scanned netlist: placement buffers for the
# wide fanouts that synthesis leaves to the layout, port buffers, the clock tree with its copied
# gates, and hold buffers (2,328 to 2,611 um2 in the first routed run). The outline is sized for
# the routed design.
set cell_area [expr {1.12 * $cell_area}]

# Taps grow with the height, so a first outline measures them per micron and the second one is final.
set core_height [expr {ceil(($cell_area + $macro_area) / ($utilization * $core_width) / $step) * $step}]
build_outline $core_height
set taps_per_um [expr {[tap_area] / $core_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  } elseif {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
set core_height [expr {round(($cell_area + $macro_area) / ($utilization * $core_width - $taps_per_um) / $step) * $step}]
if {$core_height < $stack_height + 20.0} {
  error "floorplan: a core of $core_height um leaves no room above and below the SRAM columns"
}
build_outline $core_height
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%% with the routed allowance" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area + [tap_area]) / ($core_width * $core_height)}]]
check_macros

source flow/scan_swap.tcl

# PINS
# Pins follow the committed order file, on M3 tracks along the top and bottom edges.
set pin_layer M3
set track_offset 0.009
set track_pitch 0.036
set die [$block getDieArea]
set die_top [um [$die yMax]]
set edge_pins [dict create top {} bottom {}]
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge pin
  if {[$block findBTerm $pin] eq "NULL"} {
    error "pins: $pin of the order file is no port of evr_slice"
  }
  dict lappend edge_pins $edge $pin
}
close $file
if {[llength [concat {*}[dict values $edge_pins]]] != [llength [$block getBTerms]]} {
  error "pins: the order file lists [llength [concat {*}[dict values $edge_pins]]] pins, evr_slice has [llength [$block getBTerms]]"
}

proc spread {pins from to y} {
  global pin_layer track_offset track_pitch
  set count [llength $pins]
  set index 0
  foreach pin $pins {
    set x [expr {$from + ($index + 0.5) * ($to - $from) / $count}]
    set x [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $y] -pin_size {0.018 0.216} -force_to_die_boundary
    incr index
  }
}

set left $margin
set right [expr {$margin + $core_width}]
set middle [expr {round(($left + $right) / 2 / $track_pitch) * $track_pitch + $track_offset}]
spread [dict get $edge_pins top] $left $right $die_top
set bottom [dict get $edge_pins bottom]
set clock_index [lsearch -exact $bottom clk]
spread [lrange $bottom 0 [expr {$clock_index - 1}]] $left [expr {$middle - $track_pitch}] 0
place_pin -pin_name clk -layer $pin_layer -location [list $middle 0] -pin_size {0.018 0.216} -force_to_die_boundary
spread [lrange $bottom [expr {$clock_index + 1}] end] [expr {$middle + $track_pitch}] $right 0

# POWER GRID
# M1 and M2 follow the rails, and M5 straps every 5.4 um carry the supply and are the block's
# power pins. Nothing is drawn above M5, which belongs to the top. Of the slice's 50 mW (72 mA
# at 0.7 V), 47 mW goes to the twelve SRAMs through their own M4 pins, which join every M5 strap
# that crosses them, and only 3 mW to the cells along the rails. The straps sized for the first
# estimate of 33 mW therefore stay: the slice drops about 0.3% of its 0.5% share (3.5 mV).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name slice -pins M5
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2 -extend_to_boundary
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}
pdngen
check_supplies

# ROUTING LAYERS
set_routing_layers -signal M2-M5 -clock M2-M5

# SAVE
write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
write_verilog $::env(RESULTS)/1_floorplan.v

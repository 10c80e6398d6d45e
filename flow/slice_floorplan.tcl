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
set mirror_area 0.0
set mirrors [dict create west {} east {}]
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
  } elseif {[regexp {^u_(west|east)_mirror\.} [$inst getName] -> side]} {
    set mirror_area [expr {$mirror_area + $area}]
    dict lappend mirrors $side $inst
  }
}
puts [format "floorplan: cells %.1f um2 as synthesized and scanned, macros %.1f um2" $cell_area $macro_area]

# EDGE MIRROR CELLS
# Synthesis names the mirrors' registers and clock gates but not the read multiplexers and write
# decode between them. A gate joins the mirrors when every load that it drives is a mirror cell,
# which takes those in and leaves logic shared with the rest of the slice outside. Read decode
# that serves both mirrors goes with the side that holds most of its loads.
set named_area $mirror_area
set members [dict create]
foreach side {west east} {
  foreach inst [dict get $mirrors $side] {
    dict set members $inst $side
  }
}
set front [dict keys $members]
while {[llength $front] > 0} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        set gate [$driver getInst]
        set master [$gate getMaster]
        if {![$driver isOutputSignal] || [dict exists $members $gate] || [$master isBlock] || [$master isSequential]} continue
        set loads [dict create west 0 east 0 other 0]
        foreach output [$gate getITerms] {
          set output_net [$output getNet]
          if {![$output isOutputSignal] || $output_net eq "NULL"} continue
          dict incr loads other [llength [$output_net getBTerms]]
          foreach load [$output_net getITerms] {
            if {[$load isInputSignal]} {
              dict incr loads [expr {[dict exists $members [$load getInst]] ? [dict get $members [$load getInst]] : "other"}]
            }
          }
        }
        if {[dict get $loads other] > 0} continue
        dict set members $gate [expr {[dict get $loads east] > [dict get $loads west] ? "east" : "west"}]
        lappend next $gate
        set mirror_area [expr {$mirror_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  set front $next
}

# The scan swap replaces the flops, so the members are kept by name.
set mirrors [dict create west {} east {}]
dict for {inst side} $members {
  dict lappend mirrors $side [$inst getName]
}
puts [format "floorplan: edge mirrors %d cells, %.1f um2, %.1f um2 of it named registers and clock gates" \
  [dict size $members] $mirror_area $named_area]

# OUTLINE
# Two macro columns with a 28 um channel between them give the width: 2 x 16.72 + 28 = 61.44 um,
# rounded up to whole sites. The height then sets the utilization, 53% of the core for cells,
# taps and macros: (1.11 x 4,260 + 7,060 + taps) / (0.53 x 61.45) is about 365 um with the edge
# mirrors, and the measured area gives the height in each run.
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
puts [format "floorplan: row interface takes %.0f%% of the logic outside the channel and the mirrors" [expr {100 * $row_share}]]
set halo_x 2.0
set halo_y 1.08

# The mirror band lies under the activity banks, clear of their halo, and the bottom band under it.
proc build_outline {core_height mirror_height} {
  global block margin core_width step stack_height row_share pairs banks sram_width pair_pitch bank_pitch
  global halo_x halo_y mirror_top mirror_bottom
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
  set free [expr {$core_height - $stack_height - $halo_y - $mirror_height}]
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
  set mirror_top [expr {$y - $halo_y}]
  set mirror_bottom [expr {$mirror_top - $mirror_height}]

  # TAPS AND HALOS
  tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x \
    -halo_width_y $halo_y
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

# The routed slice holds about 11% more cell area than the scanned netlist: placement buffers for
# the wide fanouts that synthesis leaves to the layout, port buffers, the clock tree with its
# copied gates, and hold buffers. Placement adds 5% with the edge mirrors (4,259 to 4,457 um2),
# and the steps after it added 6% in release 1.0 (2,409 to 2,554 um2), so 1.05 x 1.06 = 1.11.
# The 12% of release 1.0's first routed run would leave the placed slice under its range.
# The outline is sized for the routed design.
set allowance 1.11
set cell_area [expr {$allowance * $cell_area}]
set mirror_area [expr {$allowance * $mirror_area}]

# The placer keeps every cell outside a group out of a region, inclusive or not, and repair puts
# most of its buffers in no group. A free column of 4.32 um (80 sites) between the mirror regions,
# under the middle of the SRAM channel, takes the buffers on the read select lines and the scan
# enable that reach into both mirrors. Without it they stood on the band's edges, up to 50 um
# from their loads, and the read path from the activity address kept 16 ps of slack at placement.
set spine 4.32

# The mirror band is filled to the core's utilization too: 1.11 x 1,920 um2 of mirror cells over
# 0.53 x (61.45 - 4.32) um, less the taps, is 71.3 um (33 steps).
# Taps grow with the height, so a first outline measures them per micron and the second one is final.
set core_height [expr {ceil(($cell_area + $macro_area) / ($utilization * $core_width) / $step) * $step}]
set mirror_height [expr {ceil($mirror_area / ($utilization * ($core_width - $spine)) / $step) * $step}]
build_outline $core_height $mirror_height
set taps_per_um [expr {[tap_area] / $core_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  } elseif {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
set core_height [expr {round(($cell_area + $macro_area) / ($utilization * $core_width - $taps_per_um) / $step) * $step}]
set mirror_height [expr {ceil($mirror_area / ($utilization * ($core_width - $spine) - $taps_per_um) / $step) * $step}]
if {$core_height < $stack_height + $halo_y + $mirror_height + 20.0} {
  error "floorplan: a core of $core_height um leaves no room above and below the SRAM columns and the mirrors"
}
build_outline $core_height $mirror_height
puts [format "floorplan: core %.3f x %.3f um, utilization %.2f%% with the routed allowance" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area + [tap_area]) / ($core_width * $core_height)}]]
check_macros

source flow/scan_swap.tcl

# MIRROR REGIONS
# Groups are made after the scan swap, which replaces every flop. Each mirror takes its half of
# the band beside its link pins, less the free column in the middle.
set middle_x [expr {$margin + round($core_width / 2 / $site_width) * $site_width}]
set mirror_boxes [dict create west [list $margin [expr {$middle_x - $spine / 2}]] \
  east [list [expr {$middle_x + $spine / 2}] [expr {$margin + $core_width}]]]
foreach side {west east} {
  lassign [dict get $mirror_boxes $side] x0 x1
  set region [odb::dbRegion_create $block ${side}_mirror]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $mirror_bottom] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $mirror_top]
  set group [odb::dbGroup_create $region ${side}_mirror]
  foreach name [dict get $mirrors $side] {
    $group addInst [$block findInst $name]
  }
  puts [format "floorplan: %s mirror region %.3f %.3f %.3f %.3f um, %d cells" $side $x0 $mirror_bottom $x1 $mirror_top \
    [llength [$group getInsts]]]
}

# PINS
# Pins follow the committed order file, on M3 tracks along the top and bottom edges and on M4
# tracks along the left and right edges.
set pin_layer M3
set track_offset 0.009
set track_pitch 0.036
set die [$block getDieArea]
set die_top [um [$die yMax]]
set edge_pins [dict create top {} bottom {} left {} right {}]
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge pin
  if {![dict exists $edge_pins $edge]} {
    error "pins: $edge of the order file is no edge"
  }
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

# LINK PINS
# The n-th pins of the left and right edges stand level, so that a link between two slices
# crosses the channel as one straight M4 wire. They close up under the mirror regions, at the top
# of the bottom band, on every third M4 track: the two free tracks between pins let each wire
# step down to M3 beside its neighbor's and leave the band's own routes a way past the pins.
set left_pins [dict get $edge_pins left]
set right_pins [dict get $edge_pins right]
if {[llength $left_pins] != [llength $right_pins]} {
  error "pins: the order file lists [llength $left_pins] pins on the left edge and [llength $right_pins] on the right"
}
foreach west $left_pins east $right_pins {
  if {![regexp {^edge_west_(in|out)(_.*)$} $west -> direction field]
      || $east ne "edge_east_[expr {$direction eq "in" ? "out" : "in"}]$field"} {
    error "pins: $west on the left edge and $east on the right are no link pair"
  }
}
set tracks [lmap y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {um $y}]
foreach y $tracks {
  if {$y <= $mirror_bottom} {
    set last $y
  }
}
set link_pitch [expr {3 * ([lindex $tracks 1] - [lindex $tracks 0])}]
set first [expr {$last - ([llength $left_pins] - 1) * $link_pitch}]
if {$first < $margin} {
  error "pins: the link pins reach below the core"
}
set die_right [um [$die xMax]]
set y $first
foreach west $left_pins east $right_pins {
  place_pin -pin_name $west -layer M4 -location [list 0 $y] -pin_size {0.216 0.024} -force_to_die_boundary
  place_pin -pin_name $east -layer M4 -location [list $die_right $y] -pin_size {0.216 0.024} -force_to_die_boundary
  set y [expr {$y + $link_pitch}]
}
puts [format "pins: %d link pairs on M4 from y = %.3f to %.3f um" [llength $left_pins] $first $last]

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

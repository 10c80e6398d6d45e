source flow/libraries.tcl
source flow/checks.tcl

# DESIGN
read_verilog $::env(NETLIST)
link_design evr_top
read_constraints $::env(SDC)
check_endpoints

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# SLICES BY NAME
set slices {}
for {set index 0} {$index < 8} {incr index} {
  set slice [$block findInst u_slice_$index]
  if {$slice eq "NULL" || [[$slice getMaster] getName] ne "evr_slice"} {
    error "floorplan: no evr_slice named u_slice_$index"
  }
  lappend slices $slice
}
set slice_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "evr_slice"} {
    incr slice_count
  }
}
if {$slice_count != 8} {
  error "floorplan: $slice_count evr_slice instances, expected 8"
}

# OUTLINE
# Eight slices in one row with 5 um channels, a strip of about 25 um along the bottom for the
# top's own logic, and a band of 2.16 um above the slices for the row ports' buffers:
# 2 x 1.296 + 7 x 68.688 + 63.612 = 547 um wide. A slice's origin stays on a 0.432 um grid in x,
# common to the sites and the M3 and M5 tracks, and on 2.16 um in y.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set channel 5.0
set grid_x 0.432
set grid_y 2.16
set margin_x 1.296
set margin_y 1.08
set pitch [expr {ceil(($slice_width + $channel) / $grid_x) * $grid_x}]
set strip_top [expr {round(25.0 / $grid_y) * $grid_y}]
set die_width [expr {2 * $margin_x + 7 * $pitch + $slice_width}]
set port_band $grid_y
set die_height [expr {$strip_top + $slice_height + $grid_y + $port_band}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, strip %.2f um, cells %.0f um2" \
  $die_width $die_height [expr {$pitch - $slice_width}] [expr {$strip_top - $margin_y}] $cell_area]

# SLICE ROW
set index 0
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list [expr {$margin_x + $index * $pitch}] $strip_top] -orientation R0
  incr index
}
check_macros

# Rows between the slices are narrower than 14 um, too narrow for taps, so the halo takes them
# out. The strip and the band above the slices keep theirs.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$channel / 2 + 0.2}] \
  -halo_width_y $margin_y

source flow/scan_swap.tcl

# MERGE TREE BY NAME
# Synthesis names registers and clock gates by their hierarchy but not the gates between them,
# so the registers stand for their node and pull its logic along.
set parts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {leaf_?([0-3])\M} $name -> index]} {
    dict lappend parts leaf_$index $inst
  } elseif {[regexp {(?:middle|level2)_?([01])\M} $name -> index]} {
    dict lappend parts middle_$index $inst
  } elseif {[regexp {\mu_root\M} $name]} {
    dict lappend parts root $inst
  } elseif {[regexp {\mu_(?:event_port|output_buffer)\M} $name]} {
    dict lappend parts event_port $inst
  }
}
foreach part {leaf_0 leaf_1 leaf_2 leaf_3 middle_0 middle_1 root event_port} {
  if {![dict exists $parts $part]} {
    error "floorplan: no cells of merge tree part $part"
  }
  puts "floorplan: $part holds [llength [dict get $parts $part]] cells"
}

# MERGE TREE REGIONS
# Each node sits under the slices that feed it: leaf i under slices 2i and 2i+1, the level-two
# nodes under slices 1-2 and 5-6, the root from the middle of slice 2 to that of slice 3, on the
# way to the port buffer at the corner. Events flow down the strip in three bands, the leaves
# next to the slices' pins, then the level-two nodes, then the root and the port buffer. The
# regions are fences, so the rest of the strip stays free for the time base, the ring node and
# repairs.
proc slice_span {first last} {
  global margin_x pitch slice_width
  return [list [expr {$margin_x + $first * $pitch}] [expr {$margin_x + $last * $pitch + $slice_width}]]
}
set band [expr {4 * $grid_y}]
set leaf_band [list [expr {$strip_top - $margin_y - $band}] [expr {$strip_top - $margin_y}]]
set middle_band [list [expr {$strip_top - $margin_y - 2 * $band}] [expr {$strip_top - $margin_y - $band}]]
set root_band [list $margin_y [expr {$strip_top - $margin_y - 2 * $band}]]
set regions [dict create \
  leaf_0 [concat [slice_span 0 1] $leaf_band] leaf_1 [concat [slice_span 2 3] $leaf_band] \
  leaf_2 [concat [slice_span 4 5] $leaf_band] leaf_3 [concat [slice_span 6 7] $leaf_band] \
  middle_0 [concat [slice_span 1 2] $middle_band] middle_1 [concat [slice_span 5 6] $middle_band] \
  root [concat [expr {[lindex [slice_span 2 2] 0] + $slice_width / 2}] [expr {[lindex [slice_span 3 3] 0] + $slice_width / 2}] $root_band] \
  event_port [concat $margin_x [expr {$margin_x + 40.0}] $root_band]]
dict for {part box} $regions {
  lassign $box x0 x1 y0 y1
  set region [odb::dbRegion_create $block $part]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $part]
  foreach inst [dict get $parts $part] {
    $group addInst $inst
  }
}

# PINS
# Each row bus pin stands on the top edge straight above the slice pin that it feeds.
set die_top [um [[$block getDieArea] yMax]]
set row_pins 0
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
    set box [$iterm getBBox]
    if {[$box yMax] < [[$slice getBBox] yMax]} continue
    set port [lindex [$net getBTerms] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$port getName] -layer M3 -location [list $x $die_top] -pin_size {0.018 0.216} -force_to_die_boundary
    incr row_pins
  }
}
puts "pins: $row_pins row pins above their slices"

# ROW PORT BUFFERS
# Every row port meets a buffer of its own straight below its pin, in the band above the slices.
# A fence keeps the buffers in the band through placement.
set band_bottom [expr {$strip_top + $slice_height + $margin_y}]
set band_top [expr {$die_height - $margin_y}]
set region [odb::dbRegion_create $block row_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $band_bottom] \
  [ord::microns_to_dbu [expr {$die_width - $margin_x}]] [ord::microns_to_dbu $band_top]
set group [odb::dbGroup_create $region row_ports]
set port_buffers 0
foreach port [$block getBTerms] {
  set box [$port getBBox]
  if {[um [$box yMax]] < $die_top} continue
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$port getNet] getName] \
    -location [list $x $band_bottom] -buffer_name row_port_buffer -net_name row_port]]
  $group addInst $buffer
  $buffer setDoNotTouch 1
  incr port_buffers
}
puts "pins: $port_buffers row ports buffered in the band above the slices"


# The clock enters at the lower-left corner, next to the PLL, and the rest follows along the bottom edge.
set corner_pins {clk ring_clk rst_n ring_rst_n test_mode scan_en scan_ring_in}
foreach pattern {scan_in* ring_in* evt_ready evt_valid evt_data* ring_out* scan_out* scan_ring_out} {
  foreach port [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
    if {[string match $pattern $port] && $port ni $corner_pins} {
      lappend corner_pins $port
    }
  }
}
set x [expr {$margin_x + 0.6}]
foreach name $corner_pins {
  set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.216} -force_to_die_boundary
  set x [expr {$x + 0.288}]
}
puts [format "pins: %d pins within %.1f um of the lower-left corner" [llength $corner_pins] $x]

# The ring's inputs and evt_ready reach registers alone, so each gets a kept buffer beside its pin.
foreach port [$block getBTerms] {
  if {![regexp {^(ring_in_data|ring_in_frame|evt_ready)} [$port getName]]} continue
  set box [$port getBBox]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$port getNet] getName] \
    -location [list [um [$box xMin]] [expr {$margin_y + 4 * [um [[[lindex [$block getRows] 0] getSite] getHeight]]}]] \
    -buffer_name ring_port_buffer -net_name ring_port]]
  $buffer setDoNotTouch 1
}

# POWER GRID
# The strip's cells take rails on M1 and M2 and straps on M5 like a slice. M6 and M7 cross the
# whole die and pick up every slice's M5 straps, and M8 and M9 carry the supply to the bumps. Each
# rail has an M8 and an M9 strap every 12.5 um, so its bumps can stand 50 um apart at the crossings.
# The die draws 407 mW (0.58 A at 0.7 V, 2.2 W/mm2, 8.8 mA a bump), 403 mW of it in the slices.
# The straps are 2 um wide, the layers' widest, at half the first pitch of 25 um, because the
# spread from a bump along 1.6 um straps every 25 um gave most of the drop at that current.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
# A slice strap beyond its last M6 crossing is fed from one end only, so the M6 offset is set to
# put a pair of straps 1.08 um below the slices' top edge.
set m6_pitch 10.8
set m6_offset [expr {round(fmod($strip_top + $slice_height - 1.08 - $margin_y, $m6_pitch) * 1000) / 1000.0}]
if {$m6_offset >= $m6_pitch} {
  set m6_offset 0.0
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.5 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 12.5 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Wider cut pitches between M6 and M7 and between M8 and M9 keep the via arrays within spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name slices -macro -cells evr_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M5 M6}
pdngen
check_supplies

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M2-M7

# SAVE
write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
write_verilog $::env(RESULTS)/1_floorplan.v

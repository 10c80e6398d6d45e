source flow/corners.tcl
source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS)/5_eco.odb

# DECAP AND FILL
# The kit's decap cells go first, widest first, and fillers close what is left of each gap. One
# call takes both, since a call must fill every gap whole. Each gap takes the threshold flavor of
# its neighbours, so every flavor is offered. Decap has M1 of its
# own, which is clear of the routes because signals start on M2 and the only M1 of a route is a
# via's landing inside its own cell's pin.
set decaps {}
set fillers {}
foreach width {10 6 4 2 1} {
  foreach flavor $vt_flavors {
    lappend decaps DECAPx${width}_ASAP7_75t_$flavor
  }
}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement [concat $decaps $fillers]
global_connect
check_placement
check_supplies
set filled 0
set decapped 0
set decap_area 0.0
set fill_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr filled
    set fill_area [expr {$fill_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  } elseif {[string match DECAP* [$master getName]]} {
    incr decapped
    set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "fill: %d decap cells of %.1f um2, %d filler cells of %.1f um2, decap in %.1f%% of the free sites" \
  $decapped $decap_area $filled $fill_area [expr {100.0 * $decap_area / ($decap_area + $fill_area)}]]

# ROWS BESIDE THE SLICES
# A placement legality check whose grid keeps one entry per row height and a single entry for a
# gap of any size, yet finds a cell's entry from its height above the lowest row, reads past its
# grid at the port band. Rows under hard blockages in the channels and beside the slices give
# every height a row. They come after the last repair and the fill, which never see them.
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "evr_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices]} {
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set pitch [$site getHeight]
  set step [$site getWidth]
  set core [$block getCoreArea]
  set heights {}
  foreach row $rows {
    dict set heights [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set bottom [tcl::mathfunc::min {*}[dict keys $heights]]
  set top [tcl::mathfunc::max {*}[dict keys $heights]]
  set flipped [expr {[dict get $heights $bottom] eq "R0" ? "MX" : "R0"}]
  set added 0
  set spans_used {}
  for {set y $bottom} {$y <= $top} {incr y $pitch} {
    if {[dict exists $heights $y]} {
      continue
    }

    # Free spans of the core at this height
    set spans [list [list [$core xMin] [$core xMax]]]
    foreach inst $slices {
      set box [$inst getBBox]
      if {[$box yMin] >= $y + $pitch || [$box yMax] <= $y} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span x1 x2
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2} {
          lappend cut $span
          continue
        }
        if {[$box xMin] > $x1} {
          lappend cut [list $x1 [$box xMin]]
        }
        if {[$box xMax] < $x2} {
          lappend cut [list [$box xMax] $x2]
        }
      }
      set spans $cut
    }

    set index [expr {($y - $bottom) / $pitch}]
    set orient [expr {$index % 2 ? $flipped : [dict get $heights $bottom]}]
    foreach span $spans {
      lassign $span x1 x2
      set x1 [expr {[$core xMin] + ($x1 - [$core xMin] + $step - 1) / $step * $step}]
      set count [expr {($x2 - $x1) / $step}]
      if {$count < 1} {
        continue
      }
      set x2 [expr {$x1 + $count * $step}]
      odb::dbRow_create $block ROW_${index}_$added $site $x1 $y $orient HORIZONTAL $count $step
      incr added
      set key [list $x1 $x2]
      set ranges [expr {[dict exists $spans_used $key] ? [dict get $spans_used $key] : {}}]
      if {[llength $ranges] && [lindex $ranges end 1] == $y} {
        lset ranges end 1 [expr {$y + $pitch}]
      } else {
        lappend ranges [list $y [expr {$y + $pitch}]]
      }
      dict set spans_used $key $ranges
    }
  }
  set blockages 0
  dict for {key ranges} $spans_used {
    lassign $key x1 x2
    foreach range $ranges {
      lassign $range y1 y2
      odb::dbBlockage_create $block $x1 $y1 $x2 $y2
      incr blockages
    }
  }
  check_placement
  puts "rows: $added rows under $blockages placement blockages beside the slices,\
    [llength [$block getRows]] rows in all"
}

# SAVE
write_db $::env(RESULTS)/6_final.odb
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

# GDS
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavor $vt_flavors {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef

# The top takes its slices as their own final GDS, which holds their cells and wires.
if {[info exists ::env(SLICE_GDS)]} {
  lappend lef_files $::env(SLICE_LEF)
  lappend gds_files $::env(SLICE_GDS)
}
exec klayout -zz -r flow/gds_merge.py \
  -rd tech_file=$platform/KLayout/asap7.lyt \
  -rd lef_files=$lef_files \
  -rd gds_files=$gds_files \
  -rd def_file=$::env(RESULTS)/6_final.def \
  -rd design=$::env(DESIGN) \
  -rd black_boxes=fakeram.* \
  -rd out_file=$::env(RESULTS)/6_final.gds >@ stdout 2>@ stderr

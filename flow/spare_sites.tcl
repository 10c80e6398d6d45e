# SPARE SITES
# Sites where the level's logic may stand: the rows, less the SRAM halos, the row-port band and
# the rows under placement blockages that the finish stage adds beside the slices.
# Groups keep clear of the fences, whose cells belong to them alone, except the mirror regions,
# which take two groups each. The bands along the core's edges hold the pins and their buffers.
set spare_halo {2.0 1.08}
set spare_pin_band 2.16
set spare_group_size {1.4 0.54}

proc spare_boxes {} {
  global block spare_halo
  lassign $spare_halo halo_x halo_y
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]]
  }
  return $boxes
}

proc spare_regions {} {
  global block
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list [$region getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $regions
}

proc spare_seed_regions {} {
  return [lsearch -all -inline -glob [spare_regions] *_mirror*]
}

proc spare_inside {x y boxes {grow_x 0} {grow_y 0}} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $grow_x && $x < $x1 + $grow_x && $y > $y0 - $grow_y && $y < $y1 + $grow_y} {
      return 1
    }
  }
  return 0
}

# Sites on every row whose height is a multiple of the step, every step along the row.
proc spare_sample_points {step} {
  global block
  set core [$block getCoreArea]
  set bottom [ord::dbu_to_microns [$core yMin]]
  set height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set every [expr {max(1, round($step / $height))}]
  set halos [spare_boxes]
  set bands [lmap region [lsearch -all -inline -glob [spare_regions] row_ports*] {lrange $region 1 end}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  set points {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [ord::dbu_to_microns [$box yMin]]
    if {round(($y0 - $bottom) / $height) % $every != 0} continue
    set y [expr {$y0 + $height / 2}]
    set x1 [ord::dbu_to_microns [$box xMax]]
    for {set x [expr {[ord::dbu_to_microns [$box xMin]] + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
      if {![spare_inside $x $y $halos] && ![spare_inside $x $y $bands]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Grid points that hold a whole group on rows, clear of halos, fences and pin bands.
proc spare_candidate_points {step} {
  global block spare_pin_band spare_group_size
  lassign $spare_group_size grow_x grow_y
  set core [$block getCoreArea]
  set x0 [expr {[ord::dbu_to_microns [$core xMin]] + $spare_pin_band + $grow_x}]
  set x1 [expr {[ord::dbu_to_microns [$core xMax]] - $spare_pin_band - $grow_x}]
  set y0 [expr {[ord::dbu_to_microns [$core yMin]] + $spare_pin_band + $grow_y}]
  set y1 [expr {[ord::dbu_to_microns [$core yMax]] - $spare_pin_band - $grow_y}]
  set halos [spare_boxes]
  set fences [lmap region [spare_regions] {lrange $region 1 end}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  set points {}
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {set y [expr {$y + $step}]} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {set x [expr {$x + $step}]} {
      if {[spare_inside $x $y $halos $grow_x $grow_y] || [spare_inside $x $y $fences $grow_x $grow_y]} continue
      if {![spare_inside $x [expr {$y - $grow_y + 0.05}] $rows -$grow_x] || ![spare_inside $x [expr {$y + $grow_y - 0.05}] $rows -$grow_x]} continue
      lappend points [list $x $y]
    }
  }
  return $points
}

# SPARE GROUPS
# Groups of spare cells on a grid found from the rows, so that a later fix can be made in metal
# alone. They come before the scan stitching, which chains each group's flop like any other.
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
source flow/spare_sites.tcl

# Gate inputs of NAND2 and OAI21 go to the high tie and all others to the low one, so that both
# ties have loads and every output settles.
set spare_cells {
  inv_0 INVx1 low inv_1 INVx1 low buf BUFx2 low nand2 NAND2xp5 high nor2 NOR2xp33 low
  and2 AND2x2 low or2 OR2x2 low xor2 XOR2xp5 low aoi21 AOI21xp5 low oai21 OAI21xp5 high
  ao22 AO22x1 low oa22 OA22x2 low flop SDFHx1 low tiehi TIEHIx1 high tielo TIELOx1 low
}
set spare_row_width 2.8

# GRID
# Every site where logic may stand lies within the radius of a group's centre. The search works
# on samples 1.08 um apart, so it aims 0.8 um inside the limit.
set spare_limit 25.0
set search_radius [expr {$spare_limit - 0.8}]
set sample_step 1.08
set candidate_step 2.16
set samples [spare_sample_points $sample_step]
set seeds {}
foreach region [spare_seed_regions] {
  lassign $region name x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  foreach share {0.25 0.75} {
    lappend seeds [list $middle [expr {$y0 + $share * ($y1 - $y0)}] $name]
  }
}
set candidates [spare_candidate_points $candidate_step]
set radius2 [expr {$search_radius * $search_radius}]
set covered [dict create]
foreach seed $seeds {
  lassign $seed x y
  set index 0
  foreach sample $samples {
    lassign $sample sx sy
    if {($sx - $x) ** 2 + ($sy - $y) ** 2 <= $radius2} {
      dict set covered $index 1
    }
    incr index
  }
}
set reach {}
foreach candidate $candidates {
  lassign $candidate x y
  set list {}
  set index 0
  foreach sample $samples {
    lassign $sample sx sy
    if {($sx - $x) ** 2 + ($sy - $y) ** 2 <= $radius2 && ![dict exists $covered $index]} {
      lappend list $index
    }
    incr index
  }
  lappend reach $list
}
set points $seeds
while {[dict size $covered] < [llength $samples]} {
  set best -1
  set best_gain 0
  set index 0
  foreach list $reach {
    set gain 0
    foreach sample $list {
      if {![dict exists $covered $sample]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $index
      set best_gain $gain
    }
    incr index
  }
  if {$best < 0} {
    break
  }
  foreach sample [lindex $reach $best] {
    dict set covered $sample 1
  }
  lappend points [concat [lindex $candidates $best] {{}}]
}

# A group whose every site another group also reaches is dropped, the latest first.
set counts [dict create]
set reaches {}
foreach point $points {
  lassign $point x y
  set list {}
  set index 0
  foreach sample $samples {
    lassign $sample sx sy
    if {($sx - $x) ** 2 + ($sy - $y) ** 2 <= $radius2} {
      lappend list $index
      dict incr counts $index
    }
    incr index
  }
  lappend reaches $list
}
for {set index [expr {[llength $points] - 1}]} {$index >= [llength $seeds]} {incr index -1} {
  set needed 0
  foreach sample [lindex $reaches $index] {
    if {[dict get $counts $sample] < 2} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    foreach sample [lindex $reaches $index] {
      dict incr counts $sample -1
    }
    set points [lreplace $points $index $index]
  }
}

# Sites that no grid point reaches within the search radius must still lie within the limit.
set index 0
foreach sample $samples {
  if {![dict exists $covered $index]} {
    lassign $sample sx sy
    set nearest [tcl::mathfunc::min {*}[lmap point $points {expr {hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy)}}]]
    if {$nearest > $spare_limit - 0.5} {
      error [format "spares: site %.2f %.2f lies %.2f um from the nearest group" $sx $sy $nearest]
    }
  }
  incr index
}

# GROUPS
# Each group takes two rows at its point, clear of the taps, and stays locked in place. The gates
# are dont_touch so that no repair sizes or removes them. The flop is a clock tree sink and is
# left free, since the tree builder stops at a dont_touch flop.
proc spare_row_at {x y} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [ord::dbu_to_microns [$box xMin]] || $x > [ord::dbu_to_microns [$box xMax]]} continue
    set row_y [ord::dbu_to_microns [$box yMin]]
    if {$best eq "" || abs($row_y - $y) < abs([lindex $best 1] - $y)} {
      set best [list $row $row_y]
    }
  }
  return [lindex $best 0]
}

proc spare_fixed_spans {row} {
  global block
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend spans [list [ord::dbu_to_microns [$cell xMin]] [ord::dbu_to_microns [$cell xMax]]]
    }
  }
  return $spans
}

proc spare_free_x {rows x width} {
  global site_width
  set spans {}
  foreach row $rows {
    lappend spans {*}[spare_fixed_spans $row]
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set start [expr {$x + $sign * $step * $site_width}]
      set clear 1
      foreach span $spans {
        lassign $span x0 x1
        if {$start < $x1 && $start + $width > $x0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $start
      }
    }
  }
  error "spares: no free span of $width um near x $x"
}

set groups 0
set cells 0
set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach point $points {
  lassign $point x y region_name
  set name [format spare_%02d $groups]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]

  set first [spare_row_at $x [expr {$y - $row_height}]]
  set first_y [ord::dbu_to_microns [[$first getBBox] yMin]]
  set second [spare_row_at $x [expr {$first_y + $row_height}]]
  set origin_x [[$first getBBox] xMin]
  set left [expr {[ord::dbu_to_microns $origin_x] + round(($x - $spare_row_width / 2 - [ord::dbu_to_microns $origin_x]) / $site_width) * $site_width}]
  set start [spare_free_x [list $first $second] $left $spare_row_width]

  set row $first
  set cursor $start
  foreach {role master tie} $spare_cells {
    set cell [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] ${name}_$role]
    set width [ord::dbu_to_microns [[$cell getMaster] getWidth]]
    if {$cursor + $width > $start + $spare_row_width + 1e-6} {
      set row $second
      set cursor $start
    }
    $cell setOrient [$row getOrient]
    $cell setLocation [ord::microns_to_dbu $cursor] [[$row getBBox] yMin]
    $cell setPlacementStatus LOCKED
    set cursor [expr {$cursor + $width}]
    incr cells

    set tie_net [expr {$tie eq "high" ? $high : $low}]
    switch $role {
      tiehi { [$cell findITerm H] connect $high }
      tielo { [$cell findITerm L] connect $low }
      flop {
        [$cell findITerm CLK] connect $clock
        [$cell findITerm SE] connect $scan_enable
        [$cell findITerm D] connect $low
      }
      default {
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $cell setDoNotTouch 1
      }
    }
    if {$role in {tiehi tielo}} {
      $cell setDoNotTouch 1
    }
    if {$region_name ne ""} {
      [$block findGroup $region_name] addInst $cell
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr groups
}
puts [format "spares: %d groups, %d cells, %d sites sampled" $groups $cells [llength $samples]]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $::env(SLICE_LEF)

# TARGETS
set slvt_limit 25.0

set failures 0
proc verdict {rule ok text} {
  global failures
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    incr failures
  }
}

# COUNT
# Standard cells by threshold flavor, from the suffix of the master's name. Fill and tap cells
# are physical only and count as no cell. A master of no known flavor stops the check.
proc count_flavors {def} {
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} {
    odb::dbChip_destroy $chip
  }
  read_def $def
  set counts [dict create R 0 L 0 SL 0 macros 0 physical 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match {FILLER*} $name] || [string match {TAPCELL*} $name]} {
      dict incr counts physical
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
      dict incr counts $flavor
    } else {
      error "slvt share: $name in $def has no known threshold flavor"
    }
  }
  return $counts
}

proc share {counts} {
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$cells == 0} {
    error "slvt share: no standard cells counted"
  }
  return [list $cells [expr {100.0 * [dict get $counts SL] / $cells}]]
}

# LEVELS
set slice [count_flavors $::env(SLICE_DEF)]
set top [count_flavors $::env(TOP_DEF)]
set slices [dict get $top macros]
if {$slices != 8} {
  error "slvt share: the top holds $slices blocks, not the eight slices"
}
set whole [dict create]
foreach flavor {R L SL} {
  dict set whole $flavor [expr {[dict get $top $flavor] + $slices * [dict get $slice $flavor]}]
}
foreach {level counts} [list evr_slice $slice evr_top $top flat $whole] {
  lassign [share $counts] cells percent
  verdict slvt_$level [expr {$percent <= $slvt_limit}] \
    [format "%s: %d of %d cells SLVT (%.2f%%), %d LVT, %d RVT, limit %.0f%%" $level \
      [dict get $counts SL] $cells $percent [dict get $counts L] [dict get $counts R] $slvt_limit]
}

if {$failures > 0} {
  puts "FAIL: $failures levels over the SLVT share"
  exit 1
}
puts "PASS: SLVT share within its limit at every level"

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(DEF)
set block [ord::get_db_block]

# CELLS IN USE
# A metal fix lists the spare gates that it uses, with the inputs that it took off the ties.
set in_use [dict create]
set release [expr {[info exists ::env(FIX_RELEASE)] ? $::env(FIX_RELEASE) : ""}]
if {[info exists ::env(USED_SPARES)]} {
  foreach line [split [string trim [read [open $::env(USED_SPARES)]]] "\n"] {
    dict set in_use [lindex $line 0] "used by $release ([join [lrange $line 1 end] {, }])"
  }
}

# SPARE CELLS
# One line a cell, by group and name, with the placed origin of the cell, its DEF orientation
# and its use.
set orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set lines {}
set used 0
foreach cell [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$cell getName] -> group]} continue
  lassign [$cell getLocation] x y
  set use free
  if {[dict exists $in_use [$cell getName]]} {
    set use [dict get $in_use [$cell getName]]
    incr used
  }
  lappend lines [format "%-9s %-16s %-20s %10.3f %10.3f %-5s %s" $group [$cell getName] [[$cell getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [dict get $orientations [$cell getOrient]] $use]
}
if {$used != [dict size $in_use]} {
  error "spares: [dict size $in_use] cells listed in use, $used found"
}
if {[llength $lines] == 0} {
  error "spares: no spare cells in [$block getName]"
}
set lines [lsort $lines]
set groups [llength [lsort -unique [lmap line $lines {lindex $line 0}]]]

set file [open $::env(OUTPUT) w]
puts $file "# Spare cells of [$block getName]: $groups groups, [llength $lines] cells, $used in use"
puts $file "# x and y in um are the lower-left corner of the placed cell, orientations as in DEF"
puts $file [format "# %-7s %-16s %-20s %10s %10s %-5s %s" group cell master x y orient use]
foreach line $lines {
  puts $file $line
}
close $file
puts "spares: $groups groups, [llength $lines] cells of [$block getName] listed, $used in use"

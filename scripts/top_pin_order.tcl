set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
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

# SLICE ORDER
# The top edge of the slice's pin order file, as names of slice pins from left to right.
set file [open $::env(PIN_ORDER)]
set order {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge name
  if {$edge eq "top"} {
    lappend order $name
  }
}
close $file
if {[llength $order] == 0} {
  error "top pin order: no top edge in $::env(PIN_ORDER)"
}

# TOP PINS
# Slice k takes bits from 64k of the request and grant buses, from 128k of row_data, from 3k of
# row_sel and bit k of row_strobe. Its pins must keep the slice's order on the die's top edge,
# over that slice.
set widths {row_req 64 row_grant 64 row_data 128 row_sel 3 row_strobe 1}
set misplaced {}
set checked 0
for {set index 0} {$index < 8} {incr index} {
  set slice [$block findInst u_slice_$index]
  if {$slice eq "NULL"} {
    error "top pin order: no instance u_slice_$index"
  }
  set slice_box [$slice getBBox]
  set previous -1
  foreach name $order {
    if {![regexp {^(\w+)(?:\[([0-9]+)\])?$} $name -> bus bit]} {
      error "top pin order: unread pin name $name"
    }
    if {![dict exists $widths $bus]} {
      error "top pin order: $name is no row pin"
    }
    set top_bit [expr {($bit eq "" ? 0 : $bit) + [dict get $widths $bus] * $index}]
    set port [$block findBTerm "$bus\[$top_bit\]"]
    if {$port eq "NULL"} {
      lappend misplaced "$bus\[$top_bit\] is no port"
      continue
    }
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] != [$die yMax]} {
      lappend misplaced "[$port getName] is off the top edge"
    } elseif {$x < [$slice_box xMin] || $x > [$slice_box xMax]} {
      lappend misplaced "[$port getName] is not over u_slice_$index"
    } elseif {$x <= $previous} {
      lappend misplaced "[$port getName] is out of order"
    }
    set previous $x
    incr checked
  }
}
verdict top_pin_order [expr {[llength $misplaced] == 0 && $checked == 8 * [llength $order]}] \
  "$checked row pins over eight slices in the slice's order, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 3] {, }]" : ""}]"

if {$failures > 0} {
  puts "FAIL: the top's row pins break the pixel die's order"
  exit 1
}
puts "PASS: the top's row pins keep the pixel die's order"

# SCAN FLOP SWAP
# Every edge flop takes its scan twin in place, under the same name. The kit's scan flops have no
# reset pin, so the reset synchronizers' flops keep their cells and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])Q(N?)x([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> edge inverted drive flavor]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} [list CLK $clock D $data] {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$output ne "NULL" && $inverted eq "N"} {
    [$flop findITerm QN] connect $output
  } elseif {$output ne "NULL"} {
    # A Q-only flop keeps its output polarity through an inverter.
    set inverse [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverse
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] ${name}_q]
    [$inverter findITerm A] connect $inverse
    [$inverter findITerm Y] connect $output
  }
  incr swapped
}
puts "scan: $swapped flops swapped"

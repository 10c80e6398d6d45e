source flow/libraries.tcl
read_def $::env(DEF)
source [file join $::env(OUT) inputs.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# LAYER RESISTANCE
# The kit gives ohms per um of a minimum-width wire and ohms per cut. A square is that figure
# times the minimum width. M8 and M9 have no figure in the kit and take M7's.
set file [open $platform/setRC.tcl]
set kit_rc [read $file]
close $file
foreach {line layer kilohms} [regexp -all -inline -line {set_layer_rc -layer (M\d) -resistance (\S+)} $kit_rc] {
  set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
  set square($layer) [expr {$kilohms * 1000.0 * $width}]
}
set square(M8) $square(M7)
set square(M9) $square(M7)
foreach {line via kilohms} [regexp -all -inline -line {set_layer_rc -via (V\d) -resistance (\S+)} $kit_rc] {
  set square($via) [expr {$kilohms * 1000.0}]
}
foreach layer [array names square] {
  [$tech findLayer $layer] setResistance $square($layer)
}

# CURRENTS
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach {name watts} $powers {
  set_pdnsim_inst_power -inst $name -power $watts
}

# FEED POINTS
# The M9 pins become plain straps, and a new pin holds a small square at every feed point.
set net [$block findNet $::env(NET)]
set straps [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set feed [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set half [expr {round([$tech getDbUnitsPerMicron] * $feed_size_um / 2)}]
foreach point $feed_points($::env(NET)) {
  lassign $point layer x y
  set x [expr {round($x * [$tech getDbUnitsPerMicron])}]
  set y [expr {round($y * [$tech getDbUnitsPerMicron])}]
  odb::dbBox_create $feed [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$feed setPlacementStatus FIRM

# ANALYSIS
analyze_power_grid -net $::env(NET) -voltage_file [file join $::env(OUT) $::env(NET).voltage.csv]
puts "ir_top: $::env(NET) analysed"

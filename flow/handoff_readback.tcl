# KIT VIEWS
# Only the hand-off files and the kit's own views of one corner are read, as at the chip. The
# kit's combinational libraries hold timing groups on output pins, which the timer skips with a
# warning each.
suppress_msg 1212
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavor $::env(FLOW_VTS) {
  dict for {group release} $releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
if {[info exists ::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
}

# HAND-OFF VIEWS
# The constraints go in before the parasitics, because a load set after read_spef is timed
# without the wires until they are read again.
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
report_parasitic_annotation

# TIMING
# Sign-off also times recovery, removal and clock gating checks, which are the timer's settings
# and not the constraints'.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# COMPARISON
# Both figures are given in ps, whatever the time unit of the first library read.
set side [dict get {setup max hold min} $::env(CHECK)]
set slack [expr {[sta::time_ui_sta [worst_slack -$side]] * 1e12}]
set signoff [expr {$::env(SIGNOFF_NS) * 1e3}]
set difference [expr {round(($slack - $signoff) * 10) / 10.0}]
puts [format "readback: %s %s %s %s %s RC %+.1f ps, sign-off %s %+.1f ps, difference %+.1f ps" \
  $::env(LEVEL) $::env(MODE) $::env(CHECK) $process $::env(RC) $slack $::env(SIGNOFF_ITEM) $signoff \
  $difference]

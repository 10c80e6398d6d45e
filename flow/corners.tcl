# CORNERS
# Clock tree, routing and ECO repair at the slow and fast corners together. A timing view is
# written from a session that holds its own corner alone.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners

# KIT VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_flavors [expr {[info exists ::env(FLOW_VTS)] ? $::env(FLOW_VTS) : "R L SL"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# The kit holds a second fast SIMPLE library of a later release, so each group's release is named.
set processes {slow SS typical TT fast FF}
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
  set process [dict get $processes $corner]
  foreach flavor $vt_flavors {
    dict for {group release} $releases {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_${release}.lib*]
    }
  }
  # The SRAMs ship a typical view alone, which the constraints derate.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
}

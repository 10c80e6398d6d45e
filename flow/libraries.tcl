# KIT VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set vt_flavors [expr {[info exists ::env(FLOW_VTS)] ? $::env(FLOW_VTS) : "R L SL"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# SLOW CORNER
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_2*] {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# HARDENED SLICE
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
if {[info exists ::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
}

# CORNER
# The session holds one corner, as a sign-off session does. With two, the reference pin is the
# register nearest the mean at both, which is not the one that sign-off times against. The kit's
# timing groups on output pins are skipped with a warning each, which is left out of the log.
suppress_message STA 1212
source flow/corners.tcl
if {[llength $corners] != 1} {
  error "handoff: the constraints need a session with one corner, not $corners"
}
source flow/checks.tcl

# DESIGN
# OpenROAD can't read the router's database, so the exported DEF is read. Sign-off's parasitics
# of the session's corner give every register the clock arrival that sign-off measures.
if {[info exists ::env(SLICE_VIEWS)]} {
  read_lef [file join $::env(SLICE_VIEWS) evr_slice.lef]
  foreach corner $corners {
    read_liberty -corner $corner [file join $::env(SLICE_VIEWS) evr_slice_$corner.lib]
  }
}
read_def $::env(RESULTS)/6_final.def
read_spef $::env(SPEF)

# CONSTRAINTS BEHIND THE TREE
# The mode comes from SIGNOFF_MODE, as at sign-off. Port delays resolve against the registers'
# mean clock arrival only once the tree is marked built, so the constraints are read again then.
read_constraints $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# WRITTEN CONSTRAINTS
# write_sdc names the session's library on every driving cell, which a session at another
# corner doesn't hold, so the library is taken off and the cell is found by name, as in the
# source constraints.
write_sdc -no_timestamp $::env(OUTPUT)
set file [open $::env(OUTPUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(OUTPUT) w]
puts -nonewline $file $text
close $file
puts "handoff: $::env(SIGNOFF_MODE) constraints written at the $corners corner"

source flow/corners.tcl
source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS)/6_final.odb
if {[info exists ::env(SLICE_VIEWS)]} {
  foreach corner $corners {
    read_liberty -corner $corner [file join $::env(SLICE_VIEWS) evr_slice_$corner.lib]
  }
}

# CONSTRAINTS BEHIND THE TREE
# The mode comes from SIGNOFF_MODE, as at sign-off. Port delays resolve against the registers'
# mean clock arrival only once the tree is marked built, so the constraints are read again then.
read_constraints $::env(SDC)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# WRITTEN CONSTRAINTS
# write_sdc names the slow corner's library on every driving cell, which a session at another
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
puts "handoff: $::env(SIGNOFF_MODE) constraints written"

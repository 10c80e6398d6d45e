source tests/cases/spares_read.tcl

# One NAND2 input cut from the high tie
[[spare_cell spare_00_nand2] findITerm A] disconnect
puts "spare_00_nand2/A disconnected"
write_def $::env(OUTPUT)

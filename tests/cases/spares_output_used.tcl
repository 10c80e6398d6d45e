source tests/cases/spares_read.tcl

# An inverter output joined to the first net of the function with a driver and loads
set output [[spare_cell spare_00_inv_0] findITerm Y]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]] || [llength [$net getBTerms]]} continue
  if {[llength [$net getITerms]] >= 3} {
    $output connect $net
    puts "spare_00_inv_0/Y joined to [$net getName]"
    break
  }
}
if {[$output getNet] eq "NULL"} {
  error "no net with loads found"
}
write_def $::env(OUTPUT)

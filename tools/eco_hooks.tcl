# ROUTER HOOKS OF THE METAL FIX
# The router's own commands that the ECO scripts call by these names.

# Layers for the nets that the fix routes; a net with wire outside them is routed anew.
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Opens, dead ends, rings and joints by metal alone
proc wiring_faults {} {
  return [check_wiring]
}

# Rule violations of the routed design, counted from the router's report, which it writes even
# when it finds none. A missing report is an error, never a count of zero.
proc routing_violations {report} {
  file delete $report
  detailed_route -check_only -output_drc $report -verbose 0
  if {![file exists $report]} {
    error "no routing report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

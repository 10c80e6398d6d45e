source flow/libraries.tcl
source flow/checks.tcl

# DESIGN
read_db $::env(RESULTS)/1_floorplan.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Repairs use neither scan flops, clock gates nor the kit's weak cells, and leave SLVT to synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_SL}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

source flow/spares.tcl
source flow/scan_stitch.tcl
global_connect
global_placement -incremental -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
check_macros
check_supplies
check_endpoints

# TIMING AT SS
# Ideal clocks, with the constraints' 5% on-chip variation and 35 ps of setup uncertainty.
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout

# SAVE
write_db $::env(RESULTS)/2_place.odb
write_def $::env(RESULTS)/2_place.def
write_verilog $::env(RESULTS)/2_place.v

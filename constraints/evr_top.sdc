# MODE
# Sign-off names the mode; synthesis and the layout flow leave it unset.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CORE CLOCK
set core_period [expr {$mode eq "shift" ? 10000 : 1176}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# RING CLOCK
set ring_period [expr {$mode eq "shift" ? 10000 : 20000}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# RING TO CORE CROSSINGS
# The two clocks are unrelated. Every path between them ends in a synchronizer or on held data
# that a synchronized request qualifies, so it keeps a bound of one core period and no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1176
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1176
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# TEST MODES
if {$mode eq "func"} {
  # Functional mode holds the scan enable and the test mode off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Shift mode holds the scan enable and the test mode on.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}
if {$mode eq "flow"} {
  # The layout flow leaves both free, so that shift paths get hold repair. test_mode changes
  # only while the clocks are stopped, for at least one shift period, so that period bounds its
  # paths and it needs no hold check.
  set_max_delay 10000 -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}

# DRIVERS AND LOADS
set data_inputs [get_ports {row_req[*] row_sel[*] row_data[*] row_strobe[*] evt_ready
  ring_in_data[*] ring_in_frame rst_n ring_rst_n scan_en test_mode scan_in[*] scan_ring_in}]
# Timing views are written without drivers, which would otherwise be counted into every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ROW REQUESTS AND STROBE
# The row buses run from the die's top edge straight to each slice's top edge, where the slices
# synchronize the requests and strobe. 1000 ps keep the strobe within a cycle of the data bus.
# The slices' timing views count each pin up to its first flop less the slice's own clock
# insertion, which is at most 260 ps, so the bound here is 1000 - 260 = 740 ps.
set row_async [get_ports {row_req[*] row_strobe[*]}]
set_input_delay -clock clk 0 $row_async
set_max_delay -ignore_clock_latency -from $row_async 740
set_false_path -hold -from $row_async

# ROW DATA
# Bundled data: the die holds row_data and row_sel three cycles past the strobe, and each
# slice's capture register samples them one to two cycles after it, so the pins need no hold
# check.
set row_bundle [get_ports {row_data[*] row_sel[*]}]
set_input_delay -clock clk 0 $row_bundle
set_max_delay -ignore_clock_latency -from $row_bundle 740
set_false_path -hold -from $row_bundle

# ROW GRANT
set_output_delay {*}$core_clock -max 470 [get_ports {row_grant[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {row_grant[*]}]

# EVENT PORT
set_input_delay {*}$core_clock -max 530 [get_ports evt_ready]
set_input_delay {*}$core_clock -min 0 [get_ports evt_ready]
set evt_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$core_clock -max 590 $evt_outputs
set_output_delay {*}$core_clock -min 0 $evt_outputs

# REGISTER RING
set ring_delay [expr {$mode eq "shift" ? 2000 : 10000}]
set_input_delay {*}$ring_clock -max $ring_delay [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_clock -max $ring_delay [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# RESETS
# Both resets assert without a clock and release through reset synchronizers at each level.
# A slice's timing view counts the raw reset on to its farthest register, for which the slice
# has its own bound of one core period, so the top's bound adds one period for its wires.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency -from $resets 2352
set_false_path -hold -from $resets

# SCAN
set_input_delay {*}$core_clock -max 200 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
# test_mode changes only while the clocks are stopped, so it takes no share of the cycle.
set_input_delay {*}$core_clock 0 [get_ports test_mode]
set_output_delay {*}$core_clock -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$ring_clock -max 200 [get_ports scan_ring_in]
set_input_delay {*}$ring_clock -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring_clock -max 200 [get_ports scan_ring_out]
set_output_delay {*}$ring_clock -min 0 [get_ports scan_ring_out]

# The chains carry data only in test, where the core clock runs at the 10 ns shift period for
# capture too. Outside the shift mode that period bounds the chain ends, which keep their hold
# checks, and in the flow, which leaves scan_en free, it bounds scan_en as well.
if {$mode ne "shift"} {
  # chain inputs at the shift period
  set_max_delay 10000 -from [get_ports {scan_in[*]}]
  # chain outputs at the shift period
  set_max_delay 10000 -to [get_ports {scan_out[*]}]
}
if {$mode eq "flow"} {
  # scan enable at the shift period
  set_max_delay 10000 -from [get_ports scan_en]
}

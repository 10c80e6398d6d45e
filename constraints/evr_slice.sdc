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

# DRIVERS AND LOADS
set data_inputs [get_ports {row_req[*] row_sel[*] row_data[*] row_strobe time_now[*] sev_ready
  ring_in_data[*] ring_in_frame rst_n ring_rst_n scan_en test_mode scan_in[*] scan_ring_in
  edge_west_in_* edge_east_in_*}]
# Timing views are written without drivers, which would otherwise be counted into every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros ship a typical view only, so their delays get 10% each way.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ROW REQUESTS AND STROBE
# Both come from the pixel die without a clock and enter two-flop synchronizers. The zero input
# delay only gives the timer a start, and the bound replaces the cycle check. Of the 1000 ps that
# keep the strobe within a cycle of the data bus below, the slice takes 800.
set row_async [get_ports {row_req[*] row_strobe}]
set_input_delay -clock clk 0 $row_async
set_max_delay -ignore_clock_latency -from $row_async 800
set_false_path -hold -from $row_async

# ROW DATA
# Bundled data: the die holds row_data and row_sel three cycles past the strobe, and the capture
# register samples them one to two cycles after it. A bound below one period on both the data and
# the strobe keeps the sample inside that window, so the pins need no hold check.
set row_bundle [get_ports {row_data[*] row_sel[*]}]
set_input_delay -clock clk 0 $row_bundle
set_max_delay -ignore_clock_latency -from $row_bundle 800
set_false_path -hold -from $row_bundle

# ROW GRANT
# 470 ps at the die, less 30 ps for the top's wire from the slice's top edge.
set_output_delay {*}$core_clock -max 500 [get_ports {row_grant[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {row_grant[*]}]

# TIME BASE
# The top's last time stage can sit up to one 300 um hop away, so it takes 800 ps and the slice
# keeps the rest for its input register at the bottom edge.
set_input_delay {*}$core_clock -max 800 [get_ports {time_now[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {time_now[*]}]

# SLICE EVENT PORT
# sev_ready comes straight from a flop of the leaf merge node, within 70 um of the slice's bottom
# edge, so the top needs 300 ps of the cycle. The sev_* outputs leave flops at that edge, and the
# leaf node's input buffer keeps 700 ps for the wire and its write.
set_input_delay {*}$core_clock -max 300 [get_ports sev_ready]
set_input_delay {*}$core_clock -min 0 [get_ports sev_ready]
set sev_outputs [get_ports {sev_valid sev_data[*] sev_wm[*]}]
set_output_delay {*}$core_clock -max 700 $sev_outputs
set_output_delay {*}$core_clock -min 0 $sev_outputs

# EDGE LINKS
# Each link runs register to register between two slices in one cycle, across a 5 um channel.
# Every side keeps 476 ps of the period, which leaves 224 ps for the channel, the 30 ps skew
# between slice clock pins and the on-chip variation of their unshared clock paths. The hold
# budget at the receiving register is that skew, plus 24 ps for the variation that the slice's
# own run does not already derate (5% of about 335 ps a side at SS, less the 10 ps counted here).
# The receiving side needs that much, because the delay that meets hold at FF costs about
# three times as much at SS.
set link_inputs [get_ports {edge_west_in_* edge_east_in_*}]
set link_outputs [get_ports {edge_west_out_* edge_east_out_*}]
set_input_delay {*}$core_clock -max 700 $link_inputs
set_input_delay {*}$core_clock -min -54 $link_inputs
set_output_delay {*}$core_clock -max 700 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# REGISTER RING
set ring_delay [expr {$mode eq "shift" ? 2000 : 10000}]
set_input_delay {*}$ring_clock -max $ring_delay [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_clock -max $ring_delay [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# RESETS
# Both resets assert without a clock and release through reset synchronizers.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency -from $resets 1176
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

source constraints/evr_top.sdc

# A hold uncertainty of 300 ps, which no path between the levels meets.
set_clock_uncertainty -hold 300 [get_clocks {clk ring_clk}]

# oleron_lane, scan shift mode

# The top's clock mux hands the lane scan_clk on its clk pin in this mode.
set lane_clock scan_clk
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode holds the enable high, so only chain paths reach the flops.
set_case_analysis 1 [get_ports scan_en]

source flow/lane/oleron_lane.ports.sdc

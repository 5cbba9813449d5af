# oleron_lane, functional mode

set lane_clock clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode never shifts, so the scan multiplexers and clock gate test enables hold still.
set_case_analysis 0 [get_ports scan_en]

source flow/lane/oleron_lane.ports.sdc

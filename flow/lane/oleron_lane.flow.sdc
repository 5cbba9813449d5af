# oleron_lane, for implementation: functional clock with scan_en free

# scan_en is left without case analysis so that shift paths get hold repair.
set lane_clock clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source flow/lane/oleron_lane.ports.sdc

# scan_en only changes in shift mode, where the clock period is 8 times
# the functional one, so its setup check gets 8 cycles. Its hold check
# stays on the same edge.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]

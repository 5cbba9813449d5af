# oleron_vpu, for the hand-off timing views: the functional clock alone

# No driving cell or load, because write_timing_model would count them into
# every arc. The views describe functional mode.
create_clock -name clk -period 1250 [get_ports clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

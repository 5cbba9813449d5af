# oleron_lane, for the top's timing views: the clock alone

# No driving cell or load is set, because write_timing_model would count the
# clock port's driver into every arc. Derates are left to the top, which
# applies its own to the lane as to any other cell. scan_en stays free, so
# that the views carry both the functional and the scan arcs.
create_clock -name clk -period 1250 [get_ports clk]

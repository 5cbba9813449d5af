# oleron_vpu clock tree, port budgets from the built tree, and repair

source flow/common/setup.tcl
read_db [stage_path place.odb]
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# The tree starts behind the clock mux (u_clock_mux), so clk and scan_clk
# share one tree down to the lanes' clock pins and the top's flops. The tree
# builder makes the register tree; the lane clock pins get a branch of their
# own (lane_clock.tcl), whose latency is reported beside the registers'.
set clock_buffer [regsub {^BUFx2} $::env(BUFFER_CELL) BUFx12]
estimate_parasitics -placement
repair_clock_inverters
# The lane clock pins get a branch of their own after the tree (lane_clock.tcl).
source flow/top/lane_clock.tcl
lassign [lane_clock_detach] lane_clock_driver lane_clock_pins
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -repair_clock_nets
lane_clock_build $lane_clock_driver $lane_clock_pins $clock_buffer
set_propagated_clock [all_clocks]
lane_clock_lead [$lane_clock_driver getNet] $::env(TOP_LANE_CLOCK_LEAD)

# port registers' clock stages
source flow/top/port_clock.tcl
port_clock_balance $::env(TOP_PORT_CLOCK_WINDOW)

detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# latency with the lanes' own insertion delay
report_clock_latency -include_internal_latency -scenes slow
report_clock_skew -setup -scenes slow -include_internal_latency

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
detailed_placement
estimate_parasitics -placement
report_stage_timing cts_before_repair

repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 40
detailed_placement
check_placement -verbose
optimize_mirroring

global_connect
check_supplies {VDD VSS}
check_macros
save_stage cts

estimate_parasitics -placement
report_stage_timing cts

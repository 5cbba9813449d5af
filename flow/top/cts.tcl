# oleron_vpu clock tree, port budgets from the built tree, and repair

source flow/common/setup.tcl
read_db [stage_path place.odb]
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# The tree starts behind the clock mux (u_clock_mux), so clk and scan_clk
# share one tree down to the lanes' clock pins and the top's flops.
estimate_parasitics -placement
clock_tree_synthesis -root_buf [regsub {^BUFx2} $::env(BUFFER_CELL) BUFx12] \
  -buf_list [regsub {^BUFx2} $::env(BUFFER_CELL) BUFx12] -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement -verbose

global_connect
save_stage cts

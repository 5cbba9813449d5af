# oleron_vpu global route, with repair on its parasitics

source flow/common/setup.tcl
read_db [stage_path cts.odb]
finish_setup
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)

# global route, M2 to M7
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file [stage_path congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# Repair on the routed estimate, then one incremental route. With the
# incremental route opened first, repair_design moved every cell of the top
# and had not finished after 40 minutes.
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 40
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [stage_path congestion_repair.rpt]

global_connect
check_supplies {VDD VSS}
save_stage global_route

estimate_parasitics -global_routing
report_stage_timing global_route

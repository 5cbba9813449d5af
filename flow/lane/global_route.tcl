# oleron_lane global route, with repair on its parasitics

source flow/common/setup.tcl
read_db [stage_path cts.odb]
finish_setup
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)

# global route
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(LANE_LAYER_ADJUSTMENT)
pin_access
global_route -congestion_report_file [stage_path congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# repair on the routed estimate
repair_design
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN) -max_buffer_percent 40
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [stage_path congestion_repair.rpt]

global_connect
check_supplies {VDD VSS}
save_stage global_route

estimate_parasitics -global_routing
report_stage_timing global_route

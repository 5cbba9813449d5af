# oleron_lane global route, with repair on its parasitics

source flow/common/setup.tcl
read_db [stage_path cts.odb]
finish_setup
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)

# global route
foreach {layer adjustment} $::env(LANE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# With the banks' denser M5 straps, nine edges in one pin channel stay one
# track over (M3 and M5). They are left to the detailed router.
global_route -congestion_report_file [stage_path congestion.rpt] -verbose -allow_congestion
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair

# repair on the routed estimate
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN) -max_buffer_percent 40

# Hold buffers load nets that repair_design has already sized.
repair_design
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [stage_path congestion_repair.rpt] \
  -allow_congestion

# The routes of the repaired nets can still leave long nets on weak
# drivers (a BUFx2 on a write-data select at 722 ps), so slew is repaired
# once more on the new routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin $::env(LANE_ROUTE_HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [stage_path congestion_slew.rpt] \
  -allow_congestion

# Hold buffers, placed after that repair, load nets again: one write-data
# select (a BUFx2 across the bank row, 55 fF) read 640 ps at the slow corner
# in sign-off, and this estimate gave it 636. Slew is repaired last, on the
# routes that the hold buffers leave.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [stage_path congestion_last.rpt] \
  -allow_congestion

global_connect
check_supplies {VDD VSS}
save_stage global_route

estimate_parasitics -global_routing
report_stage_timing global_route

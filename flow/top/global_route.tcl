# oleron_vpu global route, with repair on its parasitics

source flow/common/setup.tcl
read_db [stage_path cts.odb]
finish_setup
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)

# Count of pins over their slew or capacitance limit, written beside the
# stage's timing summary
proc report_slew_count {stage} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set report [utl::redirectStringEnd]
  set file [open [stage_path ${stage}_electrical.rpt] w]
  puts $file $report
  close $file
  set count [regexp -all -line {\(VIOLATED\)$} $report]
  puts "$stage: $count pins over their slew or capacitance limit"
}

# global route, M2 to M7. Layer assignment by resistance keeps the
# critical nets off M2 and M3: without it the router put the lane command
# nets that cross a lane channel on M2 and M3 (setup -426 ps on the routed
# estimate, +22 ps after the tree on the placement estimate).
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Extraction of the routed top gave 1.42 to 1.50 times the estimated wire
# capacitance on the lane command nets that cross the lanes on M6 and M7, and
# 211 of their repeaters broke the slew limit at sign-off. The estimate for
# those layers is raised by half to match.
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.64219E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.20545E-01

set_propagated_clock [all_clocks]
estimate_parasitics -placement
pin_access
global_route -congestion_report_file [stage_path congestion.rpt] -verbose -resistance_aware
estimate_parasitics -global_routing
report_stage_timing global_route_before_repair
report_slew_count global_route_before_repair

# Repair on the routed estimate, then one incremental route. Every repeater
# that repair_design places reroutes its nets through the global router, so
# the top reaches this stage with the tree stage's margin and the repair has
# only what the routes add.
# TOP_ROUTE_REPAIR = 0 leaves the routed estimate's misses to the ECO stage.
if {$::env(TOP_ROUTE_REPAIR)} {
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_last_gasp
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 20
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file [stage_path congestion_repair.rpt]
}

global_connect
check_supplies {VDD VSS}
save_stage global_route

estimate_parasitics -global_routing
report_stage_timing global_route
report_slew_count global_route

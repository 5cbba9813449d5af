# oleron_lane buffering, legal placement and placed timing

source flow/common/setup.tcl
read_db [stage_path global_place.odb]
finish_setup
read_checked_sdc $::env(FLOW_SDC)
check_constraints

# buffering and legal placement
estimate_parasitics -placement
# The chains are stitched to scan_out in global placement, so the outputs
# are buffered here with the inputs.
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 1 $::env(TIELO_CELL)/L
repair_tie_fanout -separation 1 $::env(TIEHI_CELL)/H
detailed_placement
check_placement -verbose
optimize_mirroring

global_connect
check_supplies {VDD VSS}
check_macros
save_stage place
write_def [stage_path place.def]

# placed timing, setup at SS and hold at FF
estimate_parasitics -placement
set report [stage_path place_timing.rpt]
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set utilization [rsz::utilization]
set area [rsz::design_area]
set summary [format "placed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cell area %.1f um2, utilization %.1f%%" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns] \
  [expr {$area * 1e12}] [expr {$utilization * 100}]]
puts $summary
set file [open [stage_path place_summary.txt] w]
puts $file $summary
close $file

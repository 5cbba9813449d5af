# oleron_vpu placed timing in one sign-off mode: setup at SS, hold at FF

source flow/common/setup.tcl
read_db [stage_path place.odb]
finish_setup
set mode $::env(TIMING_MODE)
read_checked_sdc flow/top/oleron_vpu.$mode.sdc

estimate_parasitics -placement
set report [stage_path timing_$mode.rpt]
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $report
set summary [format "placed %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cell area %.1f um2, utilization %.1f%%" \
  $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[rsz::design_area] * 1e12}] \
  [expr {[rsz::utilization] * 100}]]
puts $summary
set file [open [stage_path timing_$mode.txt] w]
puts $file $summary
close $file

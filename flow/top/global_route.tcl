# oleron_vpu global route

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

# global route, M2 to M7
source flow/top/groute.tcl
# Extraction of the routed top gave 1.42 to 1.50 times the estimated wire
# capacitance on the lane command nets that cross the lanes on M6 and M7, and
# 211 of their repeaters broke the slew limit at sign-off. The estimate for
# those layers is raised by half to match.
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.64219E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 2.20545E-01

set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_global_route [stage_path congestion.rpt]

# Nets between a lower-row lane pin and its repeater that the router sent out
# of their straight column, most of them from a pin under an M7 strap. Guides
# for straight columns for all of them did not converge in the detailed route
# (sixth build, 181 nets: 306 violations after six passes), so the ECO round
# straightens only those that miss the slew limit.
set columns 0
set leaving 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || ![is_column_net $net]} continue
  incr columns
  if {[leaves_column $net]} {
    incr leaving
  }
}
puts "global route: $leaving of $columns column nets leave their column"

# No repair on the routed estimate: every repeater that repair_design places
# reroutes its nets through the global router, so on the third build the slew
# repair took 35 minutes and the setup repair had not finished after another
# 35. The ECO rounds repair on the extracted parasitics instead.
global_connect
check_supplies {VDD VSS}
save_stage global_route

estimate_parasitics -global_routing
report_stage_timing global_route
report_slew_count global_route

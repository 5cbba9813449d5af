# Flat timing of oleron_vpu with every lane's own netlist and parasitics, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_DIR)
set lanes 8

# Any missing input stops the run, since a partial read would still time.
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: $::env($name) is missing or empty"
  }
}

# libraries of the corner, the register file's typical view at each
set corner_libs [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
set macro_libs [dict get {slow MACRO_LIBS fast FAST_MACRO_LIBS typical MACRO_LIBS} $corner]
# Plain sta has no suppress_message, so the platform's list of Liberty
# warnings to silence is not read; the warnings stay in the log.
foreach lib [concat $::env($corner_libs) $::env($macro_libs)] {
  read_liberty $lib
}

# both netlists, the lane's module under each of the top's eight instances
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design oleron_vpu

read_spef $::env(FLAT_TOP_SPEF)
for {set lane 0} {$lane < $lanes} {incr lane} {
  read_spef -path u_lane$lane $::env(FLAT_LANE_SPEF)
}

read_sdc flow/top/oleron_vpu.$mode.sdc
set_propagated_clock [all_clocks]

# Every net with a load must carry parasitics from one of the two SPEFs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Unannotated nets\s*:?\s*(\d+)} $annotation -> unannotated]
    && ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts $annotation
  error "parasitic annotation report not understood"
}
set name $mode.$corner
set file [open $report_dir/$name.annotation.rpt w]
puts $file $annotation
close $file

# setup and hold
set report $report_dir/$name.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]

set failures {}
if {$unannotated > 0} {
  lappend failures "$unannotated unannotated nets"
}
if {$setup < 0} {
  lappend failures "setup"
}
if {$hold < 0} {
  lappend failures "hold"
}
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
set line [format "flat %-5s %-7s setup WNS %8.1f ps TNS %9.1f ps  hold WNS %7.1f ps TNS %8.1f ps  unannotated %d  %s" \
  $mode $corner $setup $setup_tns $hold $hold_tns $unannotated $verdict]
puts $line
set file [open $report_dir/$name.txt w]
puts $file $line
close $file
if {[llength $failures]} {
  exit 1
}

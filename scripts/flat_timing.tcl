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
if {$::env($macro_libs) eq ""} {
  error "$macro_libs is empty, so the register file macros would link as black boxes"
}
# Plain sta has no suppress_message, so the platform's list of Liberty
# warnings to silence is not read; the warnings stay in the log.
foreach lib [concat $::env($corner_libs) $::env($macro_libs)] {
  read_liberty $lib
}

# both netlists, the lane's module under each of the top's eight instances
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design oleron_vpu

# A black box has no arcs and no pins that a SPEF can name.
set black_boxes {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $instance]
  }
}
if {[llength $black_boxes]} {
  error "[llength $black_boxes] instances without a Liberty cell, first [lindex $black_boxes 0]"
}

read_spef $::env(FLAT_TOP_SPEF)
for {set lane 0} {$lane < $lanes} {incr lane} {
  read_spef -path u_lane$lane $::env(FLAT_LANE_SPEF)
}

# The port budgets in the SDC count from the mean clock arrival only once the
# tree is marked as built. Without the flag they count from an ideal clock
# edge at zero, while the registers see the full insertion delay.
set ::clock_tree_built 1
read_sdc flow/top/oleron_vpu.$mode.sdc
set_propagated_clock [all_clocks]

# Every net with a load must carry parasitics from one of the two SPEFs.
# A net that joins a top pin to a lane pin is covered by both, because
# OpenSTA merges the two networks at the lane's hierarchical pin.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# report sections
set section ""
set unannotated_drivers {}
set partial_drivers {}
foreach text [split [string trimright $annotation] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $text -> unannotated_count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $text -> partial_count]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $text -> pin_name]} {
    lappend unannotated_drivers $pin_name
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $text -> pin_name]} {
    lappend partial_drivers $pin_name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $text]} {
    continue
  } else {
    error "parasitic annotation report not understood: '$text'"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || [llength $unannotated_drivers] != $unannotated_count
    || [llength $partial_drivers] != $partial_count} {
  error "parasitic annotation report incomplete"
}

# Unannotated drivers with no load (the clock tree's dummy loads, buffers
# left without fanout by repair, unused input bits) have nothing to annotate,
# so they are counted apart. Any other unannotated driver fails the run.
set unloaded 0
set unannotated $partial_count
foreach pin_name $unannotated_drivers {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set port [get_ports -quiet $pin_name]
    if {$port eq ""} {
      error "unannotated driver $pin_name not found"
    }
    set pin [sta::get_port_pin $port]
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  $connected finish
  if {$loads == 0} {
    incr unloaded
  } else {
    incr unannotated
    puts "unannotated driver $pin_name with $loads loads"
  }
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
  lappend failures "$unannotated unannotated drivers"
}
if {$setup < 0} {
  lappend failures "setup"
}
if {$hold < 0} {
  lappend failures "hold"
}
set verdict [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "PASS"}]
set line [format "flat %-5s %-7s setup WNS %8.1f ps TNS %9.1f ps  hold WNS %7.1f ps TNS %8.1f ps  unannotated %d  unloaded %d  %s" \
  $mode $corner $setup $setup_tns $hold $hold_tns $unannotated $unloaded $verdict]
puts $line
set file [open $report_dir/$name.txt w]
puts $file $line
close $file
if {[llength $failures]} {
  exit 1
}

# Stand-alone hand-off SDC of one level, mode and corner

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set output $::env(HANDOFF_SDC)
set_thread_count $::env(FLOW_THREADS)
source flow/common/procs.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111

# cells of the corner, then the macro views of that corner
define_corners $corner
set corner_libs [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
set macro_libs $::env(HANDOFF_[string toupper $corner]_LIBS)
if {$macro_libs eq ""} {
  error "no macro views at the $corner corner"
}
foreach lib [concat $::env($corner_libs) $macro_libs] {
  read_liberty -corner $corner $lib
}

read_db $::env(HANDOFF_ODB)
read_spef -corner $corner $::env(HANDOFF_SPEF)

# The mode SDC takes its port budgets from the mean clock arrival of the
# built tree, which the sign-off command's sdc.tcl measures only with this
# flag set.
set ::clock_tree_built 1
read_checked_sdc $mode_sdc
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# write_sdc keeps the reference pin that the mode SDC chose for each budget
write_sdc -no_timestamp $output
set file [open $output]
set text [read $file]
close $file
set header "# $design, $mode mode at the $corner corner (ps, fF)
# Written by make handoff (scripts/handoff_sdc.tcl) from
# $mode_sdc on the routed database and its SPEF. Each
# port budget counts from the clock pin of the register nearest the mean
# clock arrival at this corner, which is named as its reference pin. rst_n
# has no budget: its zero input delay is on the ideal clock, under the
# set_max_delay bound below. The reasons for the exceptions are given in the
# source SDC.
set_units -time ps -capacitance fF
"
set file [open $output w]
puts -nonewline $file "$header$text"
close $file

# Only SDC commands may remain, with no variable, script or procedure of the
# session that wrote them.
set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
  current_design get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins
  get_ports group_path list set_case_analysis set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one
  set_logic_zero set_max_area set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path
  set_operating_conditions set_output_delay set_port_fanout_number set_propagated_clock
  set_resistance set_sense set_timing_derate set_units set_wire_load_min_block_size
  set_wire_load_mode set_wire_load_model set_wire_load_selection_group
}
set references 0
set ideal 0
foreach line [split [string map [list "\\\n" " "] "$header$text"] "\n"] {
  set command_line $line

  # names in braces may hold brackets and dollar signs
  regsub -all {\{[^{}]*\}} $line {{}} line
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {[$;]} $line]} {
    error "$output: variable or second command in '$line'"
  }
  foreach {match command} [regexp -all -inline {(?:^|\[)\s*([^\s\[\]]+)} $line] {
    if {$command ni $sdc_commands} {
      error "$output: '$command' is no SDC command"
    }
  }
  # every port budget counts from a register's clock pin, and only rst_n's
  # delay stands on the ideal clock
  if {[regexp {^\s*set_(input|output)_delay} $line]} {
    if {[regexp -- {-reference_pin} $line]} {
      incr references
    } elseif {[regexp {^\s*set_input_delay 0(\.0+)? -clock \[get_clocks \{(clk|scan_clk)\}\] -add_delay \[get_ports \{rst_n\}\]\s*$} \
                 $command_line]} {
      incr ideal
    } else {
      error "$output: port budget without a reference pin in '$command_line'"
    }
  }
}
if {$design eq "oleron_vpu" && $ideal != 1} {
  error "$output: $ideal zero input delays on rst_n, against one"
}
if {$references == 0} {
  error "$output: no port budget"
}

puts [format "%s %s %s: setup WNS %.2f ps, hold WNS %.2f ps, %d budgets with a reference pin" \
  $design $mode $corner $setup $hold $references]

# oleron_vpu second ECO round: the first round's new and resized cells were
# repaired on estimated parasitics, so slew, setup and hold are judged again
# on the extraction of its result, and repaired once more where they fail.

source flow/common/setup.tcl
source flow/common/eco.tcl
read_db [stage_path eco.odb]
finish_setup
# after the database, since the global route settings need its layers
source flow/top/eco_round.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path eco.spef]
}
report_stage_timing eco2_before

set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco2: $slew_misses slew and $cap_misses capacitance misses, setup WNS $setup_wns ps, hold WNS $hold_wns ps"

if {$slew_misses > 0 || $cap_misses > 0 || $setup_wns < 0 || $hold_wns < 0} {
  # Buffers that drive a pin within reach of the limit are sized too, since
  # the round's route of the whole top moves every wire: the slew limit is
  # lowered for the count alone, and the SDC read again after it. The sized
  # buffers are legalized here, since the round's own legalization takes
  # every cell that it finds unchanged as fixed.
  set sizing_snapshot [eco_snapshot]
  set_max_transition $::env(TOP_ECO2_SIZING_SLEW) [current_design]
  puts "eco2: [sta::max_slew_violation_count] pins over $::env(TOP_ECO2_SIZING_SLEW) ps"
  eco_size_slew_drivers $::env(TOP_ECO_SLEW_BUFFER) $::env(TOP_ECO_SLEW_DRIVE)
  eco_legalize $sizing_snapshot
  read_checked_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set restored [sta::max_slew_violation_count]
  puts "eco2: $restored pins over the SDC's slew limit after that sizing"
  eco_round eco2
  global_connect
} else {
  puts "eco2: nothing to repair, the first round's database stands"
}
check_supplies {VDD VSS}
check_macros
save_stage eco2

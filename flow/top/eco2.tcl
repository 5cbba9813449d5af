# oleron_vpu second ECO round: the first round's new and rerouted nets were
# repaired on estimated parasitics, so slew, setup and hold are judged again
# on the extraction of its result, and repaired once more where they fail.

source flow/common/setup.tcl
source flow/common/eco.tcl
read_db [stage_path eco.odb]
finish_setup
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
  set snapshot [eco_snapshot]
  global_route -start_incremental -resistance_aware
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_last_gasp
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 10
  report_stage_timing eco2_repaired
  set changed [eco_legalize $snapshot]
  eco_take_up_wires $snapshot $changed
  global_route -end_incremental -resistance_aware
  # The first round's incremental route on the third build ended with 262
  # violations that 44 more iterations did not lower: nets that it routed
  # again on M6 and M7 through the channels met the lanes' edges and the
  # wires already there. The whole top is therefore routed again on its
  # guides, as the route stage did with no violation.
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco2: wires of $count nets taken up"
  eco_detailed_route $::env(TOP_ROUTE_ITERATIONS)
  check_antennas -report_file [stage_path eco2_antenna.rpt]
  global_connect
} else {
  puts "eco2: nothing to repair, the first round's database stands"
}
check_supplies {VDD VSS}
check_macros
save_stage eco2

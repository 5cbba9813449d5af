# oleron_vpu slew, hold and setup repair on the routed database, with extracted parasitics

source flow/common/setup.tcl
source flow/common/eco.tcl
read_db [stage_path route.odb]
finish_setup
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# parasitics from the extraction session, the kit's one set of rules for both corners
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path route.spef]
}
report_stage_timing eco_before

# repairs
# New and resized cells get estimated parasitics (EST-0027), and their nets
# are routed again below.
set snapshot [eco_snapshot]
global_route -start_incremental -resistance_aware
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_last_gasp
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 10
report_stage_timing eco_repaired

# legalize and route what changed
set changed [eco_legalize $snapshot]
eco_take_up_wires $snapshot $changed
# Layer assignment by resistance, as at global route: without it the first ECO
# put rerouted command nets of 109 um on M2 and M3, and their slew reached 1 ns.
global_route -end_incremental -resistance_aware
eco_detailed_route $::env(TOP_ROUTE_ITERATIONS)

global_connect
check_supplies {VDD VSS}
check_macros
save_stage eco

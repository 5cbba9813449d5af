# oleron_vpu first ECO round: slew, setup and hold repair on the routed
# database with its extracted parasitics, then the whole top routed again

source flow/common/setup.tcl
source flow/common/eco.tcl
read_db [stage_path route.odb]
finish_setup
# after the database, since the global route settings need its layers
source flow/top/eco_round.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# parasitics from the extraction session, the kit's one set of rules for both corners
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path route.spef]
}
report_stage_timing eco_before
eco_round eco

global_connect
check_supplies {VDD VSS}
check_macros
save_stage eco

# oleron_vpu fill, final database, netlist, abstract and parasitics

source flow/common/setup.tcl
read_db [stage_path eco2.odb]
finish_setup
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)

filler_placement -prefix FILLER_ $::env(TOP_FILL_CELLS)
check_placement -verbose
global_connect
check_supplies {VDD VSS}
check_macros

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def [stage_path final.def]
write_verilog -remove_cells [concat $::env(TOP_FILL_CELLS) $::env(TAP_CELL)] [stage_path final.v]
write_abstract_lef -bloat_occupied_layers [stage_path $::env(DESIGN).lef]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_path $::env(DESIGN).spef]

foreach corner {slow fast} {
  read_spef -corner $corner [stage_path $::env(DESIGN).spef]
}
report_stage_timing final

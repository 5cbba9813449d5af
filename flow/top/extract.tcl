# oleron_vpu parasitics of an ECO round's database, for the round after it

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that saves nothing but the SPEF.
source flow/common/setup.tcl
read_db [stage_path $::env(EXTRACT_STAGE).odb]
finish_setup
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [stage_path $::env(EXTRACT_STAGE).spef]

# Link the synthesized case and give it an outline with its macro placed

source flow/common/setup.tcl
read_views
read_verilog [stage_path synth.v]
link_design $::env(DESIGN)
finish_setup
initialize_floorplan -site $::env(PLACE_SITE) -die_area {0 0 40 40} -core_area {1.08 1.08 38.88 38.88}
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_macro -macro_name u_macro -location {4.032 4.032} -orientation R0
check_macros
puts "withdrawn_case: linked and floorplanned with [[[lindex [block_macros] 0] getMaster] getName]"

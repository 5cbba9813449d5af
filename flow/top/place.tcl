# oleron_vpu global placement and scan stitching

source flow/common/setup.tcl
read_db [stage_path pdn.odb]
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# global placement, lanes fixed
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# Chains are stitched by location once the flops have one.
source flow/top/scan_stitch.tcl
global_connect

save_stage global_place

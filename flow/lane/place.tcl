# oleron_lane global placement and scan stitching

source flow/common/setup.tcl
read_db [stage_path pdn.odb]
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# global placement
global_placement -density $::env(LANE_PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# Chains are stitched by location once the flops have one.
stitch_scan_chains 2 $::env(LANE_SCAN_COLUMNS)
check_constraints

# Stitching deletes the scan outputs' ties, which the timer of this session
# does not survive, so buffering starts from a fresh session.
save_stage global_place

# oleron_vpu global placement and scan stitching

source flow/common/setup.tcl
read_db [stage_path pdn.odb]
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# global placement, lanes fixed
global_placement -density $::env(TOP_PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# The reset synchronizer goes into the strip above the middle column channel,
# among the port registers. Left beside rst_n at the south edge, it hung on a
# clock leaf of its own, 98 ps after the port registers' mean arrival at SS.
# The nine reset registers join it there: on the fourth build the placer
# put lane_reset_q[6] and [7] in the channel between the lane rows, on a leaf
# 81 ps after the mean at SS, over the port skew limit. The units' register
# also gates the five flow-control outputs at the north edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north_top 0
set lane_edges {}
foreach macro [block_macros] {
  set box [$macro getBBox]
  set north_top [expr {max($north_top, [$box yMax])}]
  lappend lane_edges [list [$box xMin] [$box xMax]]
}
set lane_edges [lsort -integer -index 0 -unique $lane_edges]
set middle_x [expr {([lindex $lane_edges 1 1] + [lindex $lane_edges 2 0]) / 2}]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_reset_sync.*" $name] || [string match "lane_reset_q*" $name] || [string match "unit_reset_q*" $name]} {
    $inst setLocation $middle_x [expr {$north_top + round(3.0 * $dbu) + $moved * round(0.27 * $dbu)}]
    incr moved
  }
}
if {$moved != 11} {
  error "expected the synchronizer and nine reset registers, moved $moved"
}
puts "place: $moved reset registers moved into the strip"

# Chains are stitched by location once the flops have one.
source flow/top/scan_stitch.tcl
global_connect

save_stage global_place

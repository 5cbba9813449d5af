# oleron_lane detailed route and antenna check

source flow/common/setup.tcl
read_db [stage_path global_route.odb]
finish_setup

detailed_route -output_drc [stage_path route_drc.rpt] -output_maze [stage_path maze.log] \
  -droute_end_iter $::env(LANE_ROUTE_ITERATIONS) -verbose 1

# The kit has no antenna rules, so this only confirms that none apply.
check_antennas -report_file [stage_path antenna.rpt]

save_stage route

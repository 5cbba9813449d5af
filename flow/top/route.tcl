# oleron_vpu detailed route

source flow/common/setup.tcl
read_db [stage_path global_route.odb]
finish_setup

detailed_route -output_drc [stage_path route_drc.rpt] -output_maze [stage_path maze.log] \
  -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1

check_antennas -report_file [stage_path antenna.rpt]

save_stage route

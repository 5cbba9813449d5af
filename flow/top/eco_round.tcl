# One ECO round on the routed top, with its extracted parasitics loaded

source flow/top/groute.tcl

proc eco_round {stage} {
  # Slew: the drivers of the nets over the limit take the 12-drive size
  # first. repair_design sizes and buffers on wire-load estimates of the nets
  # that it creates (EST-0027), and on the third build it put a BUFx3 in the
  # row channel to drive 86 um across lane 2 (70 fF of routed wire); sizing
  # the drivers of that build's 89 misses left 19, and repair_design the rest.
  set snapshot [eco_snapshot]
  eco_size_slew_drivers $::env(TOP_ECO_SLEW_BUFFER) $::env(TOP_ECO_SLEW_DRIVE)
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_last_gasp
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 10
  report_stage_timing ${stage}_repaired
  eco_legalize $snapshot

  # The whole top is routed again on new guides. On the third build an
  # incremental route of the first round's 1,248 nets ran all 64 iterations
  # (2 h 21 min) and ended with 262 violations in the channels, while a
  # route of the whole top on its guides ended in 39 minutes with one.
  eco_take_up_all_wires
  top_global_route [stage_path ${stage}_congestion.rpt]
  eco_detailed_route $::env(TOP_ROUTE_ITERATIONS)
  check_antennas -report_file [stage_path ${stage}_antenna.rpt]
}

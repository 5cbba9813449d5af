# oleron_vpu global route, shared by the global route stage and the ECO rounds
#
# CUGR in place of FastRoute: on the third build FastRoute put no M7 guide
# over the lanes, so the nets between the strip and the middle channel, and
# one clock tree net, ran around a lane through the channels (up to 286 um of
# wire for a 95 um span). On that build's database CUGR laid 320 M7 guides
# over the lanes, and the routed estimate read 72 slew misses against 143 and
# setup -44 ps against -73. Layer assignment by resistance keeps the critical
# nets off M2 and M3: without it the router put the lane command nets that
# cross a lane channel on M2 and M3 (setup -426 ps on the routed estimate).
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc top_global_route {report} {
  pin_access
  global_route -use_cugr -resistance_aware -verbose -congestion_report_file $report
}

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

# A net between two pins that stand one above the other across a lane: a
# lower-row lane pin and its repeater in the strip
proc is_column_net {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set lane 0
  set repeater 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { incr lane }
    if {[string match lane_repeater_* [$inst getName]]} { incr repeater }
  }
  lassign [[lindex $iterms 0] getAvgXY] - x0 y0
  lassign [[lindex $iterms 1] getAvgXY] - x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$lane == 1 && $repeater == 1 && abs($y1 - $y0) > 50 * $dbu}]
}

# Guides of a column net: M7 straight between its pins, and at each end the
# layers from the pin's own up to M6, a few gcells wide. Returns the boxes as
# a list of layer and rectangle.
proc column_boxes {net} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set ends {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    set bottom 1
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set bottom 5
    }
    lappend ends [list $x $y $bottom]
  }
  set ends [lsort -integer -index 1 $ends]
  lassign [lindex $ends 0] x_low y_low bottom_low
  lassign [lindex $ends 1] x_high y_high bottom_high
  set x_min [expr {(min($x_low, $x_high) / $step_x - 4) * $step_x}]
  set x_max [expr {(max($x_low, $x_high) / $step_x + 5) * $step_x}]
  set low_min [expr {($y_low / $step_y - 2) * $step_y}]
  set low_max [expr {($y_low / $step_y + 10) * $step_y}]
  set high_min [expr {($y_high / $step_y - 9) * $step_y}]
  set high_max [expr {($y_high / $step_y + 3) * $step_y}]
  set boxes [list M7 [list $x_min $low_min $x_max $high_max]]
  foreach {bottom y_min y_max} [list $bottom_low $low_min $low_max $bottom_high $high_min $high_max] {
    for {set level $bottom} {$level <= 6} {incr level} {
      lappend boxes M$level [list $x_min $y_min $x_max $y_max]
    }
  }
  return $boxes
}

proc set_column_guides {net} {
  set tech [ord::get_db_tech]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach {name box} [column_boxes $net] {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$box] 0
  }
}

# Whether any of a net's guides leaves its column
proc leaves_column {net} {
  lassign [lindex [column_boxes $net] 1] x_min - x_max -
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $x_min || [$box xMax] > $x_max} {
      return 1
    }
  }
  return 0
}

# oleron_vpu: the lanes' clock branch, built apart from the tree builder's
#
# The tree builder put the eight lane clock pins in clusters of four lanes
# (240 um across) and hung each pin at the end of about 267 um of wire, so
# the lane clock pins leave its net before it runs and get this branch
# afterwards. The clock mux stands in the strip, and every lane clock pin is
# on its lane's north edge. So the north row's pins take an H in the strip,
# and the south row's an H in the row channel, fed by a trunk down the middle
# column channel. No wire crosses a lane, since an 89 um wire over a lane
# (no buffer can stand there) read 72 ps at FF extracted against 24 ps for a
# pin beside the channel, and no wire runs more than lane_clock_reach um
# without a buffer.

set ::lane_clock_reach 40.0

proc lane_clock_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Take the lane clock pins off their net; return the net's driver and the pins.
proc lane_clock_detach {} {
  set pins {}
  set driver ""
  foreach inst [block_macros] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "lane clock: [$inst getName]/clk is not connected"
    }
    set out [$net getFirstOutput]
    if {$out eq "NULL"} {
      error "lane clock: net [$net getName] has no driver"
    }
    if {$driver eq ""} {
      set driver $out
    } elseif {$driver ne $out} {
      error "lane clock: the lane clock pins have more than one driver"
    }
    lappend pins $iterm
  }
  if {[llength $pins] != 8} {
    error "lane clock: [llength $pins] lane clock pins, expected 8"
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  puts "lane clock: [llength $pins] lane clock pins taken off [[$driver getNet] getName]"
  return [list $driver $pins]
}

proc lane_clock_inside_lane {x y} {
  foreach inst [block_macros] {
    set box [$inst getBBox]
    if {$x > [lane_clock_um [$box xMin]] - 1.0 && $x < [lane_clock_um [$box xMax]] + 1.0 &&
        $y > [lane_clock_um [$box yMin]] - 1.0 && $y < [lane_clock_um [$box yMax]] + 1.0} {
      return 1
    }
  }
  return 0
}

# One clock buffer centred on (x, y), driven by net; returns its output net.
proc lane_clock_buffer {name net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::lane_clock_master]
  if {$master eq "NULL"} {
    error "lane clock: no master $::lane_clock_master"
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  set left [expr {round(($x - [$master getWidth] / 2.0 / $dbu) * $dbu)}]
  set bottom [expr {round(($y - [$master getHeight] / 2.0 / $dbu) * $dbu)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_clk]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  lappend ::lane_clock_buffers $inst
  return $out
}

# A wire from (x0, y0) to (x1, y1), first along y then along x, with
# repeaters where it is longer than the reach and a buffer can stand; the
# buffer at its end is left to the caller.
proc lane_clock_wire {name net x0 y0 x1 y1} {
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set pieces [expr {int(ceil($length / $::lane_clock_reach))}]
  for {set k 1} {$k < $pieces} {incr k} {
    set along [expr {$length * $k / $pieces}]
    if {$along <= abs($y1 - $y0)} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
      set y $y1
    }
    if {[lane_clock_inside_lane $x $y]} {
      continue
    }
    set net [lane_clock_buffer ${name}_rep$k $net $x $y]
  }
  return $net
}

proc lane_clock_build {driver pins master} {
  set ::lane_clock_master $master
  set ::lane_clock_buffers {}
  set root [$driver getNet]
  set driver_box [[$driver getInst] getBBox]
  set root_x [lane_clock_um [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]]
  set root_y [lane_clock_um [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]

  # lane rows, columns and the channels between them
  set row_bottoms {}
  foreach iterm $pins {
    lappend row_bottoms [[[$iterm getInst] getBBox] yMin]
  }
  set row_bottoms [lsort -integer -unique $row_bottoms]
  if {[llength $row_bottoms] != 2} {
    error "lane clock: lanes stand in [llength $row_bottoms] rows, expected 2"
  }
  set south_top 1e9
  set north_bottom -1e9
  set north_top -1e9
  set rows {south {} north {}}
  set lane_edges {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    set pin_box [$iterm getBBox]
    set x [lane_clock_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [lane_clock_um [$pin_box yMax]]
    if {[$box yMin] == [lindex $row_bottoms 0]} {
      set row south
      set south_top [expr {min($south_top, [lane_clock_um [$box yMax]])}]
    } else {
      set row north
      set north_bottom [expr {max($north_bottom, [lane_clock_um [$box yMin]])}]
      set north_top [expr {max($north_top, [lane_clock_um [$box yMax]])}]
    }
    dict lappend rows $row [list $iterm $x $y]
    lappend lane_edges [list [lane_clock_um [$box xMin]] [lane_clock_um [$box xMax]]]
  }
  set channel_y [expr {($south_top + $north_bottom) / 2.0}]
  set strip_y [expr {$north_top + 5.0}]

  # the middle column channel carries the trunk from the strip down to the row channel
  set lane_edges [lsort -real -index 0 -unique $lane_edges]
  if {[llength $lane_edges] != 4} {
    error "lane clock: lanes in [llength $lane_edges] columns, expected 4"
  }
  set trunk_x [expr {([lindex $lane_edges 1 1] + [lindex $lane_edges 2 0]) / 2.0}]
  set xs {}
  foreach entry [dict get $rows south] {
    lappend xs [lindex $entry 1]
  }
  set xs [lsort -real -unique $xs]
  if {[llength $xs] != 4} {
    error "lane clock: lane clock pins in [llength $xs] columns, expected 4"
  }
  set left_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
  set right_x [expr {([lindex $xs 2] + [lindex $xs 3]) / 2.0}]
  puts [format "lane clock: row channel at y %.2f um, strip H at y %.2f um, trunk at x %.2f um, columns at x %s um, root at (%.2f, %.2f)" \
    $channel_y $strip_y $trunk_x [join $xs {, }] $root_x $root_y]

  # a root buffer beside the clock mux, then the top of the trunk in the strip
  set net [lane_clock_buffer lane_clk_root $root $root_x $root_y]
  set net [lane_clock_wire lane_clk_root $net $root_x $root_y $trunk_x $strip_y]
  set top [lane_clock_buffer lane_clk_top $net $trunk_x $strip_y]

  # The south row's H hangs from the trunk in the middle column channel. The
  # north row's H in the strip gets as many buffers in series as the trunk
  # has, so that both rows see the same number of stages.
  set before [llength $::lane_clock_buffers]
  set net [lane_clock_wire lane_clk_trunk $top $trunk_x $strip_y $trunk_x $channel_y]
  set south [lane_clock_buffer lane_clk_south $net $trunk_x $channel_y]
  set stages [expr {[llength $::lane_clock_buffers] - $before}]
  set north $top
  for {set k 0} {$k < $stages} {incr k} {
    set north [lane_clock_buffer lane_clk_north$k $north $trunk_x [expr {$strip_y + 0.27 * ($k + 1)}]]
  }

  # The trunk is off the middle of the pins, so the shorter half gets
  # buffers in series up to the longer half's count.
  set half_pieces {}
  foreach half_x [list $left_x $right_x] {
    lappend half_pieces [expr {int(ceil(abs($half_x - $trunk_x) / $::lane_clock_reach))}]
  }
  set most_pieces [tcl::mathfunc::max {*}$half_pieces]

  foreach row {south north} centre [list $south $north] row_y [list $channel_y $strip_y] {
    foreach half {0 1} half_x [list $left_x $right_x] {
      set net $centre
      for {set k [lindex $half_pieces $half]} {$k < $most_pieces} {incr k} {
        set net [lane_clock_buffer lane_clk_${row}_half${half}_pad$k $net $trunk_x [expr {$row_y - 0.27 * ($k + 1)}]]
      }
      set net [lane_clock_wire lane_clk_${row}_half$half $net $trunk_x $row_y $half_x $row_y]
      set half_net [lane_clock_buffer lane_clk_${row}_half$half $net $half_x $row_y]
      foreach x [lrange $xs [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set column [lsearch -exact $xs $x]
        set net [lane_clock_wire lane_clk_${row}_column$column $half_net $half_x $row_y $x $row_y]
        set column_net [lane_clock_buffer lane_clk_${row}_column$column $net $x $row_y]
        # a leaf buffer one micron above the lane clock pin of this column
        foreach entry [dict get $rows $row] {
          lassign $entry iterm pin_x pin_y
          if {abs($pin_x - $x) > 0.01} continue
          set lane [[$iterm getInst] getName]
          set leaf_y [expr {$pin_y + 1.0}]
          set net [lane_clock_wire lane_clk_leaf_$lane $column_net $x $row_y $x $leaf_y]
          set leaf [lane_clock_buffer lane_clk_leaf_$lane $net $x $leaf_y]
          $iterm connect $leaf
        }
      }
    }
  }
  puts "lane clock: [llength $::lane_clock_buffers] buffers from [$root getName] to the lane clock pins, $stages on the trunk"
  return $::lane_clock_buffers
}

# The lanes' registers sit behind their own tree (the views' internal
# latency, about 210 ps at the fast corner). At the fast corner a lane input
# holds for up to 134 ps after the lane clock pin and a lane output changes
# 206 ps after it at the earliest, so the top's registers are clocked between
# about 110 and 190 ps after the lane clock pins for paths without logic.
# Buffers go in front of the register tree's root until the mean of the top's
# register clock pins stands lead_ps after the mean of the lane clock pins,
# at the fast corner.
proc lane_clock_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival]} {
      error "lane clock: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "lane clock: no clock pins to measure"
  }
  return [expr {$sum / $count}]
}

proc lane_clock_lead {root lead_ps} {
  set block [ord::get_db_block]
  set lane_pins [get_pins u_lane*/clk]
  set register_pins {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {![string match u_lane* [get_full_name $pin]]} {
      lappend register_pins $pin
    }
  }
  # the register tree's root: the root net's load that is not the lane branch
  set tree_root ""
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "lane_clk_root"} {
      if {$tree_root ne ""} {
        error "lane clock: the root net [$root getName] has more than one load besides the lane branch"
      }
      set tree_root $iterm
    }
  }
  if {$tree_root eq ""} {
    error "lane clock: no register tree on [$root getName]"
  }
  set box [[$tree_root getInst] getBBox]
  set x [lane_clock_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [lane_clock_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set added 0
  while 1 {
    estimate_parasitics -placement
    set registers [lane_clock_mean_arrival $register_pins]
    set lanes [lane_clock_mean_arrival $lane_pins]
    set lead [expr {$registers - $lanes}]
    if {$lead >= $lead_ps} {
      break
    }
    if {$added >= 40} {
      error "lane clock: 40 delay buffers and the registers still lead by only [format %.1f $lead] ps"
    }
    # one more buffer between the root net and the register tree
    $tree_root disconnect
    set net [lane_clock_buffer lane_clk_delay$added $root $x $y]
    $tree_root connect $net
    set root $net
    incr added
  }
  puts [format "lane clock: fast corner, top registers at %.1f ps, lane clock pins at %.1f ps, lead %.1f ps (target %.0f), %d delay buffers" \
    $registers $lanes $lead $lead_ps $added]
}

# oleron_vpu supply straps beyond the regular grid, sourced by flow/top/pdn.tcl
# after pdngen, and the lanes' edge keep-outs for M7 signals
#
# On the third build the drop at sign-off was 2.25% on VDD and 2.74% on VSS
# against 2.0%. A probe of each layer at zero resistance put about 2.0 points
# of VSS's drop in the lanes' M6 pins between the top's M7 straps, 1.1 in M7,
# 0.9 in M8 and 0.7 in M9. Signals never use M8 and M9, and M7 over the lanes
# carries few nets, so the grid gets more straps there: with these, added
# after routing on that build, the drop was 1.16% and 1.38%. The new straps
# have the widths of the grid's own, so that its vias fit them unchanged.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# a grid via of the net whose bottom layer is given
proc grid_via {net bottom} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" \
            && [[[$box getBlockVia] getBottomLayer] getName] eq $bottom} {
        return [$box getBlockVia]
      }
    }
  }
  error "grid: no via on $bottom for [$net getName]"
}

# M8: one strap in the middle of each gap, of the other net than the strap
# below it, with vias to the M7 and M9 straps of its net
set core [$block getCoreArea]
set m8_shift [expr {round(12.5 * $dbu) / 4}]
set m8_below {}
foreach name {VDD VSS} {
  dict set m8_below $name [strap_boxes [$block findNet $name] M8]
}
foreach {below name} {VDD VSS VSS VDD} {
  set net [$block findNet $name]
  set m7 [strap_boxes $net M7]
  set m9 [strap_boxes $net M9]
  set via7 [grid_via $net M7]
  set via8 [grid_via $net M8]
  set wire [odb::dbSWire_create $net ROUTED]
  set straps 0
  set vias 0
  foreach box [dict get $m8_below $below] {
    set y_min [expr {[$box yMin] + $m8_shift}]
    set y_max [expr {[$box yMax] + $m8_shift}]
    if {$y_max > [$core yMax]} continue
    odb::dbSBox_create $wire [$tech findLayer M8] [$box xMin] $y_min [$box xMax] $y_max STRIPE
    incr straps
    set y [expr {($y_min + $y_max) / 2}]
    foreach {crossing via} [list $m7 $via7 $m9 $via8] {
      foreach strap $crossing {
        if {[$strap yMin] > $y_min || [$strap yMax] < $y_max} continue
        if {[$strap xMax] < [$box xMin] || [$strap xMin] > [$box xMax]} continue
        odb::dbSBox_create $wire $via [expr {([$strap xMin] + [$strap xMax]) / 2}] $y STRIPE
        incr vias
      }
    }
  }
  puts "grid: $straps M8 straps and $vias vias added to $name"
}

# M9: two straps in each gap between the bump columns' groups, 1.5 um from
# the groups, each of its neighbouring group's net
set m9_boxes {}
foreach name {VDD VSS} {
  foreach box [strap_boxes [$block findNet $name] M9] {
    lappend m9_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $name]
  }
}
set m9_boxes [lsort -integer -index 0 $m9_boxes]
set m9_width [expr {round(2.0 * $dbu)}]
set m9_clear [expr {round(1.5 * $dbu)}]
set m9_new {VDD {} VSS {}}
foreach left [lrange $m9_boxes 0 end-1] right [lrange $m9_boxes 1 end] {
  lassign $left - left_max y_min y_max left_net
  lassign $right right_min - - - right_net
  if {$right_min - $left_max < 3 * $m9_width + 2 * $m9_clear} continue
  dict lappend m9_new $left_net [list [expr {$left_max + $m9_clear}] [expr {$left_max + $m9_clear + $m9_width}] $y_min $y_max]
  dict lappend m9_new $right_net [list [expr {$right_min - $m9_clear - $m9_width}] [expr {$right_min - $m9_clear}] $y_min $y_max]
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set via8 [grid_via $net M8]
  set m8 [strap_boxes $net M8]
  set wire [odb::dbSWire_create $net ROUTED]
  set vias 0
  foreach strap [dict get $m9_new $name] {
    lassign $strap x_min x_max y_min y_max
    odb::dbSBox_create $wire [$tech findLayer M9] $x_min $y_min $x_max $y_max STRIPE
    foreach box $m8 {
      if {[$box xMin] > $x_min || [$box xMax] < $x_max} continue
      if {[$box yMin] < $y_min || [$box yMax] > $y_max} continue
      odb::dbSBox_create $wire $via8 [expr {($x_min + $x_max) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      incr vias
    }
  }
  puts "grid: [llength [dict get $m9_new $name]] M9 straps and $vias vias added to $name"
}

# M7 over the lanes: one strap 0.1 um beside each strap of the grid, of the
# other net, so that each net has a strap about every 5.4 um over the lanes'
# M6 pins, with vias to those pins and to the M8 straps of its net
set m7_width [expr {round(0.544 * $dbu)}]
set m7_step [expr {round(0.644 * $dbu)}]
set m7_new {VDD {} VSS {}}
foreach lane [block_macros] {
  if {[$lane getOrient] ne "R0"} {
    error "grid: [$lane getName] is not placed R0"
  }
  set box [$lane getBBox]
  foreach {name other} {VDD VSS VSS VDD} {
    foreach strap [strap_boxes [$block findNet $name] M7] {
      set x_min [expr {[$strap xMin] + $m7_step}]
      set x_max [expr {$x_min + $m7_width}]
      if {$x_min < [$box xMin] || $x_max > [$box xMax]} continue
      dict lappend m7_new $other [list $x_min $x_max [$box yMin] [$box yMax] $lane]
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set via6 [grid_via $net M6]
  set via7 [grid_via $net M7]
  set m8 [strap_boxes $net M8]
  set wire [odb::dbSWire_create $net ROUTED]
  set vias 0
  foreach strap [dict get $m7_new $name] {
    lassign $strap x_min x_max y_min y_max lane
    odb::dbSBox_create $wire [$tech findLayer M7] $x_min $y_min $x_max $y_max STRIPE
    set x [expr {($x_min + $x_max) / 2}]
    lassign [$lane getLocation] origin_x origin_y
    foreach mpin [[[$lane findITerm $name] getMTerm] getMPins] {
      foreach pin [$mpin getGeometry] {
        if {[[$pin getTechLayer] getName] ne "M6"} continue
        if {[$pin xMin] + $origin_x > $x_min || [$pin xMax] + $origin_x < $x_max} continue
        odb::dbSBox_create $wire $via6 $x [expr {$origin_y + ([$pin yMin] + [$pin yMax]) / 2}] STRIPE
        incr vias
      }
    }
    foreach box $m8 {
      if {[$box yMin] < $y_min || [$box yMax] > $y_max} continue
      if {[$box xMin] > $x_min || [$box xMax] < $x_max} continue
      odb::dbSBox_create $wire $via7 $x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
      incr vias
    }
  }
  puts "grid: [llength [dict get $m7_new $name]] M7 straps and $vias vias added to $name"
}

# Signals keep off M7 on either side of each lane's east and west edges: on
# the third build a net's M7 ran on a track 26 nm inside lane 2's outline,
# and its jog down to M6 there shorted to the lane's M6 blockage.
set keepout [expr {round($::env(TOP_LANE_EDGE_KEEPOUT) * $dbu)}]
set m7 [$tech findLayer M7]
set count 0
foreach lane [block_macros] {
  set box [$lane getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    odb::dbObstruction_create $block $m7 [expr {$x - $keepout}] [$box yMin] [expr {$x + $keepout}] [$box yMax]
    incr count
  }
}
puts "grid: $count M7 keep-outs of $::env(TOP_LANE_EDGE_KEEPOUT) um at the lanes' east and west edges"

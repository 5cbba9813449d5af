# Scan stitching of the top's flops into the 16 chains

# Chain k runs from scan_in[k] through a top segment into chain k mod 2 of lane
# k div 2, and from that lane's scan_out back to scan_out[k]. The segments are
# cut by location, so each chain gathers the flops nearest its own lane's pins.

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < 16} {
  error "only $count scan flops for 16 chains"
}

# lane scan pins
foreach inst [$block getInsts] {
  if {[regexp {^u_lane([0-7])$} [$inst getName] -> k]} {
    set lane($k) $inst
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# Four column bands of equal count by x, then four chains in each band by y:
# the band of column c feeds lanes c and c + 4, two chains each.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set band 0} {$band < 4} {incr band} {
  set first [expr {$band * $count / 4}]
  set last [expr {($band + 1) * $count / 4 - 1}]
  set members [lsort -integer -decreasing -index 2 [lrange $flops $first $last]]
  set size [llength $members]
  foreach {k part} [list $band 0 $band 1 [expr {$band + 4}] 2 [expr {$band + 4}] 3] {
    set chain [expr {2 * $k + $part % 2}]
    dict set chains $chain [lrange $members [expr {$part * $size / 4}] [expr {($part + 1) * $size / 4 - 1}]]
  }
}

# Each segment is ordered from its lane pin backward by nearest neighbour, so
# it ends beside the pin that it feeds.
set latch_master [$db findMaster [regsub {^SDFHx1} $::env(SCAN_CELL) DLLx1]]
dict for {chain members} $chains {
  set k [expr {$chain / 2}]
  set lane_pin [$lane($k) findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set scan_port [$block findBTerm "scan_in\[$chain\]"]
  lassign [$lane_pin getAvgXY] found pin_x pin_y
  set here [list {} $pin_x $pin_y]
  set order {}
  while {[llength $members]} {
    set best 0
    set best_distance [distance $here [lindex $members 0]]
    for {set i 1} {$i < [llength $members]} {incr i} {
      set d [distance $here [lindex $members $i]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set here [lindex $members $best]
    set order [linsert $order 0 [lindex $here 0]]
    set members [lreplace $members $best $best]
  }

  # scan_in[k] now feeds the first flop, not the lane
  set port_net [$scan_port getNet]
  $lane_pin disconnect
  set previous $port_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The lane's first flop is clocked after the top's last one by the lane's own
  # tree, so a lockup latch, open while the clock is low, holds the bit for
  # half a cycle before the lane takes it. It stands at the lane pin, so the
  # long wire from the strip falls in the half cycle before the latch opens.
  set last [lindex $order end]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup$chain"]
  $latch setLocation [expr {int($pin_x)}] [expr {int($pin_y) + 2 * [$block getDbUnitsPerMicron]}]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  [$latch findITerm D] connect $previous
  set lane_net [odb::dbNet_create $block "scan_lane$chain"]
  [$latch findITerm Q] connect $lane_net
  $lane_pin connect $lane_net
  puts [format "scan chain %2d: %4d top flops, then %s/%s" $chain [llength $order] \
    [$lane($k) getName] [[$lane_pin getMTerm] getName]]
}

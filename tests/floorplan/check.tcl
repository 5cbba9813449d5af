# Floorplan and scan targets on a placed database and the flow's settings

set level $::env(CHECK_LEVEL)
set placed_odb $::env(CHECK_ODB)
set floorplan_odb [file join [file dirname $placed_odb] floorplan.odb]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# settings as the flow reads them
proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$name\\s*=\\s*(.*)$" $text -> value]} {
    error "$name is not set in $file"
  }
  return [string trim $value]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc is_tap {master} {
  return [string match TAPCELL* [$master getName]]
}

# Scan inputs (SI) and scan outputs reached from a net through buffers and
# inverters, which is where a chain may go next. Functional outputs that a
# flop also drives are not part of the chain.
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

if {$level eq "lane"} {
  set config flow/lane/config.mk
  set target_utilization [setting $config LANE_UTILIZATION]
  set halo [setting $config LANE_MACRO_HALO]
  set pin_layer M5
  set supply_pin_layer M6
  set top_layer M6
  set chains 2
  set utilization_tolerance 1.0

  # utilization at the floorplan: cells and macros over the core, taps aside
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set block [[$floorplan_db getChip] getBlock]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_tap $master]} {
      set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization at the floorplan %.2f%% (target %s%% +- %.1f)" $utilization \
      $target_utilization $utilization_tolerance]

  read_db $placed_odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # one row of facing pairs along the south edge, banks 0 to 7 west to east
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      regexp {u_bank[^0-9]*([0-9]+)[^0-9]*u_macro$} [$inst getName] -> bank
      lappend banks [list $bank $inst [[$inst getBBox] xMin]]
    }
  }
  result [expr {[llength $banks] == 8}] "[llength $banks] register-bank macros (8)"
  set by_x [lsort -integer -index 2 $banks]
  set order {}
  foreach entry $by_x {
    lappend order [lindex $entry 0]
  }
  result [expr {$order eq {0 1 2 3 4 5 6 7}}] "banks west to east: $order"
  set bad_orientation {}
  set south_gap 0.0
  foreach entry $by_x {
    lassign $entry bank inst
    set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      lappend bad_orientation "bank $bank [$inst getOrient] (expected $expected)"
    }
    set gap [microns $block [expr {[[$inst getBBox] yMin] - [$core yMin]}]]
    set south_gap [expr {max($south_gap, $gap)}]
  }
  result [expr {[llength $bad_orientation] == 0}] \
    "facing pairs, even banks mirrored: [expr {[llength $bad_orientation] ? [join $bad_orientation {, }] : {all eight}}]"
  result [expr {$south_gap < 0.5}] [format "macro row on the south core edge (largest gap %.3f um)" $south_gap]

  # Each pair's pins face each other: the mirrored bank's pin edge (east)
  # and the plain bank's (west) bound one channel.
  set facing 1
  for {set pair 0} {$pair < 4} {incr pair} {
    set west [lindex $by_x [expr {2 * $pair}] 1]
    set east [lindex $by_x [expr {2 * $pair + 1}] 1]
    foreach {inst side} [list $west east $east west] {
      set box [$inst getBBox]
      set pin [[$inst findITerm {raddr_in[0]}] getBBox]
      set edge_x [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
      if {abs(([$pin xMin] + [$pin xMax]) / 2 - $edge_x) > 100} {
        set facing 0
      }
    }
  }
  result $facing "pins of each pair face the shared channel"

  # keep-outs: no cell within the halo around a macro
  set intruders 0
  foreach entry $banks {
    set box [[lindex $entry 1] getBBox]
    set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
        incr intruders
      }
    }
  }
  result [expr {$intruders == 0}] "keep-out of $halo um around each macro: $intruders cells inside"
} else {
  error "unknown level $level"
}

# pin sides and layers
set wrong_pins {}
set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        incr supply_pins
        if {$layer ne $supply_pin_layer} {
          lappend wrong_pins "[$bterm getName] on $layer"
        }
      } else {
        incr signal_pins
        if {$layer ne $pin_layer || [$box yMax] != [$die yMax]} {
          lappend wrong_pins "[$bterm getName] on $layer at y [microns $block [$box yMax]]"
        }
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong_pins "[$bterm getName] unplaced"
  }
}
result [expr {[llength $wrong_pins] == 0}] \
  "$signal_pins signal pins north on $pin_layer, $supply_pins supply pin shapes on $supply_pin_layer[expr {[llength $wrong_pins] ? ": [join [lrange $wrong_pins 0 4] {, }]" : ""}]"

# routing layers: no wire or pin above the level's top layer
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
set flow_top [setting $config LANE_MAX_ROUTING_LAYER]
result [expr {$high == 0 && $flow_top eq $top_layer}] \
  "routing layers: flow's top $flow_top ($top_layer), $high signal shapes above it"

# scan chains from scan_in[i] to scan_out[i], covering every scan flop
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set end "a fork or a break after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    if {$length > $scan_flops} {
      set end "a loop"
      break
    }
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  result [expr {$end eq "scan_out\[$chain\]" && $length > 0}] \
    "chain $chain: scan_in\[$chain\] through $length flops to $end"
}
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"

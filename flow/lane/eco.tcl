# oleron_lane hold and slew repair on the routed database, with extracted parasitics

source flow/common/setup.tcl
read_db [stage_path route.odb]
finish_setup
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)

# parasitics from the extraction session, the kit's one set of rules for both corners
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path route.spef]
}
report_stage_timing eco_before

# Hold first by threshold-voltage swaps on the failing paths: a cell of the
# same size in a slower flavour (SL to L to R) has the same pins and
# footprint, so the routed wires stand and nothing is routed again. Each pass
# slows the cell nearest the endpoint on every path under the margin that
# still has a faster flavour, as long as setup keeps its margin. An
# incremental route of seven hold buffers stopped on pins without access
# points that the ECO had not touched (DRT-1231), in every attempt.
proc slower_flavour {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}
proc hold_by_vt_swap {margin_ps setup_margin_ps} {
  set swaps 0
  for {set pass 1} {$pass <= 30} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    if {[llength $ends] == 0} {
      break
    }
    # Instances first: a swap rebuilds the timing graph under the path objects.
    set paths {}
    # Only the data part of a path, which OpenSTA lists from the endpoint
    # back to the startpoint (a register's output or an input port); the
    # clock tree behind the startpoint is left alone.
    foreach end $ends {
      set start [get_full_name [get_property $end startpoint]]
      set names {}
      set found 0
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] eq "output"} {
          lappend names [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
        if {[get_full_name $pin] eq $start} {
          set found 1
          break
        }
      }
      if {!$found} {
        error "eco: startpoint $start not found on its path"
      }
      lappend paths $names
    }
    set swapped {}
    foreach names $paths {
      foreach inst $names {
        set master [[$inst getMaster] getName]
        set slower [slower_flavour $master]
        if {$slower eq "" || [dict exists $swapped [$inst getName]]} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $slower]
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin_ps} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          continue
        }
        dict set swapped [$inst getName] $slower
        break
      }
    }
    if {[dict size $swapped] == 0} {
      break
    }
    incr swaps [dict size $swapped]
  }
  set left [llength [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin_ps]]
  puts [format "eco: %d threshold-voltage swaps for hold, %d endpoints still under %.1f ps" \
    $swaps $left $margin_ps]
  if {$left > 0} {
    report_checks -path_delay min -slack_max $margin_ps -group_path_count 20 -endpoint_path_count 1 \
      -format end
  }
}
hold_by_vt_swap $::env(LANE_ECO_HOLD_MARGIN) $::env(LANE_SETUP_MARGIN)
report_stage_timing eco_vt_swap

# Cells already in place stay there, so that only new and resized cells
# move, and only nets whose pins changed are routed again.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [llength [$net getITerms]]
}

# Only hold misses are repaired here. With slew repair too (4 cells, 8
# nets), the router stopped in every attempt on the scan-enable pin of
# u_load.g_half[0].stored[4] (DRT-1231), even with the wires of every net
# within 1 um of that cell taken up, so slew is left to global route.
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
# Buffers only for what the swaps left below zero: an incremental route
# after them stopped on pins without access points (DRT-1231).
repair_timing -hold -hold_margin 0 -max_buffer_percent 10

set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set reroute {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
    dict set reroute $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $reroute] nets routed again"
global_route -end_incremental
# The router can stop on a pin without an access point (DRT-1231) that the
# ECO did not touch, because the routed wires of its neighbours cover every
# access point that it finds anew. The nets of every cell within 1 um of
# that pin's cell then lose their wires, and the route runs again.
proc eco_route {} {
  detailed_route -output_drc [stage_path eco_drc.rpt] -droute_end_iter $::env(LANE_ROUTE_ITERATIONS) \
    -verbose 1
}
proc destroy_wires_near {block inst} {
  set box [$inst getBBox]
  set reach [expr {[$block getDbUnitsPerMicron]}]
  set count 0
  foreach other [$block getInsts] {
    set them [$other getBBox]
    if {[$them xMax] < [$box xMin] - $reach || [$them xMin] > [$box xMax] + $reach \
          || [$them yMax] < [$box yMin] - $reach || [$them yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}
set attempts 0
while {[dict size $reroute] > 0} {
  utl::redirectStringBegin
  set failed [catch eco_route message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {[incr attempts] > 5 || [llength $pins] == 0} {
    error "eco route: $message"
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL"} {
      error "eco route: no pin $pin"
    }
    set count [destroy_wires_near $block [$iterm getInst]]
    puts "eco: $count nets near $pin routed again"
  }
}

global_connect
check_supplies {VDD VSS}
save_stage eco

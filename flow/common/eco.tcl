# ECO steps on a routed database: size slew drivers, legalize what changed, route it again

# masters and pin counts before the edits
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return [list $masters $pins]
}

# Cells already in place stay there, so that only new and resized cells move.
# Returns the new and resized cells.
proc eco_legalize {snapshot} {
  set masters [lindex $snapshot 0]
  set locked {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return $changed
}

# Every signal net loses its wires, so that the whole top is routed again on
# new guides. Returns the count.
proc eco_take_up_all_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of $count nets taken up"
  return $count
}

# Drivers of the nets with a pin over the slew or capacitance limit at the
# slow corner
proc eco_slew_drivers {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -corner slow -format end
  set report [utl::redirectStringEnd]
  set drivers {}
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $report] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# Buffers that drive a slew or capacitance miss on the extraction and whose
# drive is below the given one take the given master. Returns the count.
proc eco_size_slew_drivers {master drive} {
  set sized 0
  foreach name [eco_slew_drivers] {
    set cell [get_cells $name]
    if {[regexp {^BUFx(\d+)} [get_property $cell ref_name] -> size] && $size < $drive} {
      replace_cell $cell $master
      incr sized
    }
  }
  puts "eco: $sized slew drivers sized to $master"
  return $sized
}

proc eco_destroy_wires_near {block inst} {
  set box [$inst getBBox]
  set reach [$block getDbUnitsPerMicron]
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

# The router can stop on a pin without an access point (DRT-1231) that the
# ECO did not touch, because the routed wires of its neighbours cover every
# access point that it finds anew. The nets of every cell within 1 um of
# that pin's cell then lose their wires, and the route runs again.
proc eco_detailed_route {iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {
      detailed_route -output_drc [stage_path eco_drc.rpt] -droute_end_iter $iterations -verbose 1
    } message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt > 5 || [llength $pins] == 0} {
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
      puts "eco: [eco_destroy_wires_near $block [$iterm getInst]] nets near $pin routed again"
    }
  }
}

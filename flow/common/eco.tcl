# ECO steps on a routed database: legalize what changed, route it again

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

# Wires of every net whose pins changed, or that touches a changed cell,
# are taken up. Returns those nets by name.
proc eco_take_up_wires {snapshot changed} {
  set pins [lindex $snapshot 1]
  set reroute {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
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
  return [dict keys $reroute]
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

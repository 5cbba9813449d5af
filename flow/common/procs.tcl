# Procedures shared by the stages of every level

proc stage_path {name} {
  return [file join $::env(STAGE_DIR) $name]
}

proc save_stage {name} {
  write_db [stage_path $name.odb]
  puts "saved [stage_path $name.odb]"
}

# Read an SDC and stop on any name that matches nothing. OpenSTA only
# warns about those, so the read is captured and searched.
proc read_checked_sdc {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*(not found|no valid objects)} $log]
  if {$unmatched > 0} {
    error "$sdc: $unmatched constraint(s) name an object that does not exist"
  }
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
    -multiple_clock
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "check_setup reports unconstrained or unclocked logic"
  }
  puts "constraints: every endpoint constrained, every register clocked"
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# A macro is legal when it is placed and fixed, lies inside the core, sits
# on the manufacturing grid and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [block_macros]
  set errors {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
          || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend errors "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set them [$other getBBox]
      if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] \
            && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
        lappend errors "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    error "illegal macros:\n[join $errors \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance must be on a supply net, and each
# supply net must reach its pins through the grid.
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are not on a supply net"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net -error_file [stage_path $net.grid.rpt]} message]} {
      error "supply net $net is not connected: $message"
    }
  }
  puts "supplies: every supply pin connected, grid of $nets checked"
}

# Pins named in order, spread evenly along one edge on the tracks of a
# layer, skipping tracks that a supply strap of that layer covers.
proc place_edge_pins {pins edge layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set depth [expr {4 * $width}]

  set grid [$block findTrackGrid $layer]
  if {$edge eq "north" || $edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        if {$edge eq "north" || $edge eq "south"} {
          lappend blocked [list [$wire xMin] [$wire xMax]]
        } else {
          lappend blocked [list [$wire yMin] [$wire yMax]]
        }
      }
    }
  }

  set free {}
  set margin [expr {$width / 2 + $spacing}]
  foreach track $tracks {
    set clear 1
    foreach span $blocked {
      if {$track + $margin > [lindex $span 0] && $track - $margin < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }

  set count [llength $pins]
  if {$count > [llength $free]} {
    error "$count pins but only [llength $free] free $layer_name tracks on the $edge edge"
  }
  set step [expr {double([llength $free]) / $count}]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach pin $pins {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      north {set location [list $along [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $along [expr {double([$die yMin]) / $dbu}]]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $along]}
      west {set location [list [expr {double([$die xMin]) / $dbu}] $along]}
    }
    place_pin -pin_name $pin -layer $layer_name -location $location \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($depth) / $dbu}]] \
      -force_to_die_boundary
    incr index
  }
  puts "pins: $count on $layer_name along the $edge edge, [llength $free] free tracks"
}

# Bus ports in bit order, each bus from bit 0 upwards
proc ordered_ports {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names [$bterm getName]
  }
  set ordered {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      if {[string match $pattern $name] && $name ni $ordered} {
        set base $name
        set bit 0
        regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
        lappend matched [list $name $base $bit]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -index 1 [lsort -integer -index 2 $matched]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Replace every DFFHQN flop by the SDFH of the same drive and Vt, keeping
# its name and nets. scan_replace crashes on this kit, and swapMaster
# refuses masters with more pins, so each flop is rebuilt.
proc swap_scan_flops {scan_prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
      continue
    }
    set scan_master [$db findMaster ${scan_prefix}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to $scan_prefix"
}

# Stitch the scan flops into one chain for each scan_in[i] and scan_out[i]
# pair. The flops are split west to east into equal strips, and each strip
# is walked in an even number of columns, down and up in turn, so that its
# chain starts and ends at the north edge where both ports are.
proc stitch_scan_chains {chains columns} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "" && [$inst findITerm SI] ne "NULL" \
          && [[$inst findITerm SI] getNet] eq "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "only $count scan flops for $chains chains"
  }
  set flops [lsort -integer -index 1 $flops]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]

    # walk the strip's columns
    set size [llength $strip]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $strip [expr {$column * $size / $columns}] \
        [expr {($column + 1) * $size / $columns - 1}]]
      if {$column % 2 == 0} {
        set part [lsort -integer -decreasing -index 2 $part]
      } else {
        set part [lsort -integer -index 2 $part]
      }
      lappend order {*}$part
    }

    # scan_in, flop to flop through QN, scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    remove_dead_net $old
    lappend lengths [llength $order]
  }
  puts "scan: $chains chains of [join $lengths {, }] flops"
}

# A net left with drivers only loses them and itself, as a scan output's
# former tie does.
proc remove_dead_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set net_name [$net getName]
  foreach inst $drivers {
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {!$busy} {
      delete_instance [sta::find_instance [$inst getName]]
    }
  }
  delete_net [sta::find_net $net_name]
}

# Setup at the slow corner and hold at the fast one, into STAGE_timing.rpt
# and a one-line STAGE_summary.txt
proc report_stage_timing {stage} {
  set report [stage_path ${stage}_timing.rpt]
  report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format end > $report
  report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} \
    -digits 1 >> $report
  report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
  set area [expr {[rsz::design_area] * 1e12}]
  set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, cell area %.1f um2, utilization %.1f%%" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns $area [expr {[rsz::utilization] * 100}]]
  puts $summary
  set file [open [stage_path ${stage}_summary.txt] w]
  puts $file $summary
  close $file
}

# Registers and macros that a port reaches through logic alone, found on the
# database, forward from the inputs and backward from the outputs
proc port_registers {skipped_ports} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {[lsearch -exact $skipped_ports [$bterm getName]] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          dict set found [string map {\\ {}} [$inst getName]] 1
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
            continue
          }
          if {$forward != [$other isOutputSignal]} {
            continue
          }
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Clock figures at the register and macro clock pins, at the slow corner:
# arrival spread over all of them and over those on port paths, and slew.
proc report_clock_pins {slew_limit_ps port_window_ps skipped_ports} {
  set clock_pins [get_pins -quiet [all_registers -clock_pins]]
  set port_instances {}
  foreach name [port_registers $skipped_ports] {
    dict set port_instances $name 1
  }
  set all_arrivals {}
  set port_arrivals {}
  set over 0
  set worst_slew 0
  set worst_pin ""
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $arrival]} {
      continue
    }
    lappend all_arrivals $arrival
    if {[dict exists $port_instances [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_arrivals $arrival
    }
    if {$slew > $slew_limit_ps} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  foreach {label values} [list all $all_arrivals "port registers" $port_arrivals] {
    if {[llength $values] == 0} {
      puts "clock pins, $label: none"
      continue
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock pins, %s: %d, arrival %.1f to %.1f ps, mean %.1f ps" $label \
      [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean]
  }
  set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]
  set far 0
  foreach arrival $port_arrivals {
    if {abs($arrival - $mean) > $port_window_ps} {
      incr far
    }
  }
  puts [format "clock pins: %d port registers over %.1f ps from the mean of all; slew worst %.1f ps at %s, %d over %.0f ps (slow corner)" \
    $far $port_window_ps $worst_slew $worst_pin $over $slew_limit_ps]
}

# oleron_vpu: port registers' clock stages balanced after the tree
#
# The tree builder's long-wire repair puts a repeater in front of the leaf
# buffers at either end of the north strip, so the port registers there get one
# stage more than the rest. On the first layout of the present RTL they stood
# 43 ps after the mean arrival at SS on the tree's estimate and 61 ps after it
# once routed. A leaf whose port registers fall outside the window around the
# mean is tried with one stage less, either on its driver's input net or with
# its driver moved one level up, and the better move is kept.

proc port_clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "port clock: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc port_clock_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc port_clock_slew {iterm} {
  return [get_property [port_clock_pin $iterm] slew_max]
}

# largest distance of some leaves' port registers from the mean, in ps
proc port_clock_deviation {leaves mean} {
  set worst 0.0
  foreach leaf $leaves {
    foreach pin [dict get $::port_clock_leaf_pins $leaf] {
      set worst [expr {max($worst, abs([port_clock_arrival $pin] - $mean))}]
    }
  }
  return $worst
}

# A move may take no other leaf further outside the window.
proc port_clock_others_hold {others before window_ps mean} {
  foreach leaf $others {
    set limit [expr {max($window_ps, [dict get $before $leaf]) + 1.0}]
    if {[port_clock_deviation $leaf $mean] > $limit} {
      return 0
    }
  }
  return 1
}

proc port_clock_balance {window_ps} {
  set block [ord::get_db_block]

  # port registers by their leaf buffer
  set port_cells {}
  foreach name [port_registers {clk scan_clk rst_n scan_en scan_mode}] {
    dict set port_cells $name 1
  }
  set macros {}
  foreach inst [block_macros] {
    dict set macros [$inst getName] 1
  }
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
  }
  set ::port_clock_leaf_pins {}
  set register_pins {}
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $macros $name]} continue
    lappend register_pins $pin
    if {![dict exists $port_cells $name]} continue
    set clock [[dict get $instances $name] findITerm [lindex [split [get_full_name $pin] /] end]]
    set leaf [[[$clock getNet] getFirstOutput] getInst]
    dict lappend ::port_clock_leaf_pins $leaf $pin
  }

  estimate_parasitics -placement

  # The moves may take no pin above the worst slew that the leaf buffers
  # and their drivers have now.
  set worst_slew 0.0
  foreach leaf [dict keys $::port_clock_leaf_pins] {
    set input [$leaf findITerm A]
    set driver_input [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    foreach pin [list $input $driver_input] {
      if {$pin ne "NULL"} {
        set worst_slew [expr {max($worst_slew, [port_clock_slew $pin])}]
      }
    }
  }

  set arrivals [lmap pin $register_pins {port_clock_arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "port clock: %d port registers on %d leaf buffers, mean arrival %.1f ps, slew at most %.1f ps" \
    [llength [concat {*}[dict values $::port_clock_leaf_pins]]] [dict size $::port_clock_leaf_pins] $mean $worst_slew]

  set moved 0
  foreach leaf [dict keys $::port_clock_leaf_pins] {
    set before [port_clock_deviation $leaf $mean]
    if {$before <= $window_ps} continue
    set others [lsearch -all -inline -not -exact [dict keys $::port_clock_leaf_pins] $leaf]
    set others_before {}
    foreach other $others {
      dict set others_before $other [port_clock_deviation $other $mean]
    }

    # Two moves take out one stage: the leaf onto its driver's input net,
    # or its driver onto the net one level further up.
    set moves {}
    set load [$leaf findITerm A]
    for {set level 0} {$level < 2} {incr level} {
      set driver [[[$load getNet] getFirstOutput] getInst]
      set feed [$driver findITerm A]
      if {$feed eq "NULL" || [string match lane_clk_* [$driver getName]]} break
      lappend moves [list $load [$feed getNet]]
      set load $feed
    }

    set best_deviation $before
    set best {}
    foreach move $moves {
      lassign $move input net
      set home [$input getNet]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set deviation [port_clock_deviation $leaf $mean]
      if {$deviation < $best_deviation && [port_clock_slew $input] <= $worst_slew
          && [port_clock_others_hold $others $others_before $window_ps $mean]} {
        set best [list $input $home $net [port_clock_slew $input]]
        set best_deviation $deviation
      }
      $input disconnect
      $input connect $home
    }
    if {$best eq ""} {
      puts [format "port clock: %s stays, %.1f ps from the mean" [$leaf getName] $before]
      continue
    }

    lassign $best input home net slew
    $input disconnect
    $input connect $net
    incr moved
    puts [format "port clock: %s moved from %s to %s, %.1f ps from the mean before, %.1f ps after, slew %.1f ps" \
      [[$input getInst] getName] [$home getName] [$net getName] $before $best_deviation $slew]

    # a buffer left without loads goes
    if {[$home getITermCount] == 1} {
      set driver [[$home getFirstOutput] getInst]
      puts "port clock: [$driver getName] removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $home
    }
  }
  estimate_parasitics -placement
  set worst [port_clock_deviation [dict keys $::port_clock_leaf_pins] $mean]
  puts [format "port clock: %d buffers moved, port registers at most %.1f ps from the mean" $moved $worst]
}

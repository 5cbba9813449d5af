# oleron_vpu buffering, legal placement and placed timing

source flow/common/setup.tcl
read_db [stage_path global_place.odb]
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# Both clocks reach every register through the clock mux here, so the check
# leaves out multiple clocks.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set unchecked [utl::redirectStringEnd]
puts -nonewline $unchecked
if {[string trim $unchecked] ne ""} {
  error "check_setup reports unconstrained or unclocked logic"
}

# Every port that switches gets its own buffer at the pin.
buffer_ports

# Repeaters for the lower lane row, in the strip straight above each of its
# pins. A lower lane's pins face north onto the row channel, under a lane of
# the upper row, and the router crosses the upper lane on M7 alone. On the
# fifth build it took 299 of the 1,656 nets to the lower row down the column
# channels on M3 instead, 100 um or more each way, where no driver brought
# the far pin under the slew limit (128 lane pins over it at sign-off). With
# the driver straight above the pin the straight way is the short one: in a
# probe on the fifth build's clock tree database (BUFx6f repeaters, no repair
# after them) 90 nets were left on M3, and 33 lower-row lane pins were over
# the limit on the routed estimate, against 299 nets and 236 pins.
# The net between a repeater and its lane pin is kept as it is, so that the
# timing repair cannot take the repeater out; it may still size it. (Kept
# repeaters instead stop repair_design, which cannot buffer in front of them.)
proc lane_repeaters {master offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells */$master] 0]
  if {$cell eq ""} {
    error "lane repeaters: no cell $master"
  }
  set count 0
  foreach k {4 5 6 7} {
    set lane [$block findInst u_lane$k]
    set upper [$block findInst u_lane[expr {$k - 4}]]
    if {$lane eq "NULL" || $upper eq "NULL"} {
      error "lane repeaters: u_lane$k or the lane above it is missing"
    }
    set y [expr {double([[$upper getBBox] yMax]) / $dbu + $offset}]
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      set mterm [$iterm getMTerm]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} continue
      # constants and pins without a partner stay as they are
      set tied 0
      foreach other [$net getITerms] {
        if {[string match "TIE*" [[[$other getInst] getMaster] getName]]} { set tied 1 }
      }
      if {$tied || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      # The scan lockup latch already stands at the pin that it feeds.
      set latched 0
      foreach other [$net getITerms] {
        if {[string match scan_lockup* [[$other getInst] getName]]} { set latched 1 }
      }
      if {$latched} continue
      lassign [$iterm getAvgXY] found x_dbu
      if {!$found} {
        error "lane repeaters: u_lane$k/[$mterm getName] has no pin shape"
      }
      set x [expr {double($x_dbu) / $dbu}]
      set name lane_repeater_${k}_$count
      if {[$iterm isInputSignal]} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins u_lane$k/[$mterm getName]] \
          -location [list $x $y] -buffer_name $name
      } else {
        insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
          -location [list $x $y] -buffer_name $name
      }
      # the repeater is the lane pin's only partner on its new net
      set partners {}
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm} { lappend partners [$other getInst] }
      }
      set inst [lindex $partners 0]
      if {[llength $partners] != 1 || ![string match "$name*" [$inst getName]]} {
        error "lane repeaters: no repeater $name alone at u_lane$k/[$mterm getName]"
      }
      [$iterm getNet] setDoNotTouch 1
      incr count
    }
  }
  if {$count == 0} {
    error "lane repeaters: none inserted"
  }
  puts "place: $count lane repeaters of $master in the strip above the lower lane row"
}
lane_repeaters $::env(TOP_LANE_REPEATER) $::env(TOP_LANE_REPEATER_OFFSET)

# Timing-driven global placement ran before the repeaters existed, so it drew
# the logic of the lower row's nets over the upper lanes and into the row
# channel, whence legalization kept it there. On the sixth build 1,131 cells
# stood below the strip after placement, 188 of them driving repeaters, and
# their nets ran down to the row channel and back up. Every such cell now
# moves straight up into the strip beside the repeaters, before repair and
# legalization. Tie cells, port buffers and the lockup latches at the lane
# pins stay where they are.
proc raise_into_strip {offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip_y 0
  foreach macro [block_macros] {
    set strip_y [expr {max($strip_y, [[$macro getBBox] yMax])}]
  }
  set y [expr {$strip_y + round($offset * $dbu)}]
  set raised 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[lindex [$inst getLocation] 1] >= $strip_y} continue
    if {[string match TIE* [$master getName]] || [string match scan_lockup* [$inst getName]]} continue
    set at_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
        set at_port 1
      }
    }
    if {$at_port} continue
    $inst setLocation [lindex [$inst getLocation] 0] $y
    incr raised
  }
  puts "place: $raised cells raised from below the strip"
}
raise_into_strip $::env(TOP_LANE_REPEATER_OFFSET)

# buffering and legal placement
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 $::env(TIELO_CELL)/L
repair_tie_fanout -separation 1 $::env(TIEHI_CELL)/H
detailed_placement
check_placement -verbose
optimize_mirroring

global_connect
check_supplies {VDD VSS}
check_macros
save_stage place

# oleron_vpu second ECO round: the first round's new and resized cells were
# repaired on estimated parasitics, so slew, setup and hold are judged again
# on the extraction of its result, and repaired once more where they fail.

source flow/common/setup.tcl
source flow/common/eco.tcl
read_db [stage_path eco.odb]
finish_setup
# after the database, since the global route settings need its layers
source flow/top/eco_round.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path eco.spef]
}
report_stage_timing eco2_before

# Drivers of lane repeaters that stand outside the strip. Each repeater of the
# lower lane row stands in the strip above its pin, but timing-driven global
# placement had put some of their drivers over the upper lanes, whence
# legalization took them into the row channel; on the sixth build 89 buffers
# and inverters drove repeaters alone from there, each from an input in the
# strip, so their nets ran down to the row channel and back up. The scan
# chains' lockup latches stand in the row channel beside the lanes' scan_in
# pins, and their nets ran up to the strip and down again: after the sixth
# build's first round, u_lane6/scan_in[1] behind scan_lockup13 was the worst
# setup path (-54.6 ps). Such a buffer or inverter moves beside its first
# repeater; any other driver of one repeater alone drives the lane pin
# itself, and the repeater is taken out. Returns the moved cells.
proc eco_lane_repeater_drivers {} {
  set block [ord::get_db_block]
  set strip_y 0
  foreach macro [block_macros] {
    set strip_y [expr {max($strip_y, [[$macro getBBox] yMax])}]
  }
  set done {}
  set moved {}
  set repeaters {}
  foreach inst [$block getInsts] {
    if {[string match lane_repeater_* [$inst getName]]} { lappend repeaters $inst }
  }
  if {[llength $repeaters] == 0} {
    error "eco2: no lane repeater"
  }
  set taken_out {}
  foreach inst $repeaters {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [dict exists $done [$driver getName]]} continue
    dict set done [$driver getName] 1
    if {[lindex [$driver getLocation] 1] >= $strip_y} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    set repeaters_only 1
    foreach load $loads {
      if {![string match lane_repeater_* [$load getName]]} { set repeaters_only 0 }
    }
    if {!$repeaters_only} continue
    if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1} continue
      set source ""
      foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
      }
      if {$source eq "" || [lindex [$source getLocation] 1] < $strip_y} continue
      lassign [$inst getLocation] x y
      $driver setLocation $x $y
      lappend moved $driver
    } elseif {[llength $loads] == 1} {
      lappend taken_out $inst
    }
  }
  # by hand: in a trial, remove_buffers given these repeaters left setup at
  # -11 ns and 727 um2 less cell area
  foreach inst $taken_out {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set pins {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} { lappend pins $iterm }
    }
    if {[llength $pins] != 1 || [llength [$out_net getBTerms]] != 0} {
      error "eco2: [$inst getName] does not drive one lane pin alone"
    }
    set pin [lindex $pins 0]
    $out_net setDoNotTouch 0
    $pin disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    $pin connect $in_net
  }
  puts "eco2: [llength $moved] drivers of lane repeaters moved into the strip beside them, [llength $taken_out] repeaters taken out"
  return $moved
}

# The moved cells are legalized alone, every other cell held in place.
proc eco_legalize_moved {moved} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

eco_legalize_moved [eco_lane_repeater_drivers]
report_stage_timing eco2_drivers

set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco2: $slew_misses slew and $cap_misses capacitance misses, setup WNS $setup_wns ps, hold WNS $hold_wns ps"

if {$slew_misses > 0 || $cap_misses > 0 || $setup_wns < 0 || $hold_wns < 0} {
  # Buffers that drive a pin within reach of the limit are sized too, since
  # the round's route of the whole top moves every wire: the slew limit is
  # lowered for the count alone, and the SDC read again after it. The sized
  # buffers are legalized here, since the round's own legalization takes
  # every cell that it finds unchanged as fixed.
  set sizing_snapshot [eco_snapshot]
  set_max_transition $::env(TOP_ECO2_SIZING_SLEW) [current_design]
  puts "eco2: [sta::max_slew_violation_count] pins over $::env(TOP_ECO2_SIZING_SLEW) ps"
  eco_size_slew_drivers $::env(TOP_ECO_SLEW_BUFFER) $::env(TOP_ECO_SLEW_DRIVE)
  eco_legalize $sizing_snapshot
  read_checked_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  set restored [sta::max_slew_violation_count]
  puts "eco2: $restored pins over the SDC's slew limit after that sizing"
  eco_round eco2
  global_connect
} else {
  puts "eco2: nothing to repair, the first round's database stands"
}
check_supplies {VDD VSS}
check_macros
save_stage eco2

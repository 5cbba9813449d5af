# oleron_vpu third ECO round: supply metal added where the drop arises, and
# slew repair on the extraction of the second round

source flow/common/setup.tcl
source flow/common/eco.tcl
read_db [stage_path eco2.odb]
finish_setup
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path eco2.spef]
}
report_stage_timing eco3_before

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

# The drop at sign-off was 2.25% on VDD and 2.74% on VSS against 2.0%. A
# probe of each layer at zero resistance put about 2.0 points of VSS's drop
# in the lanes' M6 pins between the top's M7 straps, 1.1 in M7, 0.9 in M8 and
# 0.7 in M9. Signals never use M8 and M9, and M7 over the lanes carries only
# a few nets, so the grid gets straps there after routing. The new straps
# have the widths of the grid's own, so that its vias fit them unchanged.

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
check_supplies {VDD VSS}

# Signal nets whose M7 guides meet a new strap lose their wires, and so do
# the nets of the second round's last route violations.
set clearance [expr {round(0.1 * $dbu)}]
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M7"} continue
    set box [$guide getBox]
    foreach strap [concat [dict get $m7_new VDD] [dict get $m7_new VSS]] {
      lassign $strap x_min x_max y_min y_max
      if {[$box xMax] + $clearance > $x_min && [$box xMin] - $clearance < $x_max \
            && [$box yMax] > $y_min && [$box yMin] < $y_max} {
        dict set reroute [$net getName] $net
      }
    }
  }
}
set violations [open [stage_path eco2_drc.rpt]]
foreach name [regexp -all -inline {net:(\S+)} [read $violations]] {
  if {[string match net:* $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco3: no net $name of the route's violations"
  }
  dict set reroute $name $net
}
close $violations
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco3: [dict size $reroute] nets taken up for the new straps and the last violations: [dict keys $reroute]"

# Slew: a probe on the second round's extraction found 89 pins over the
# limit, on nets that the router takes around a lane through the channels
# (up to 286 um for a 95 um span). Their buffers take the 12-drive size, which
# left 19 of them; repair_design then buffers the nets whose wire dominates.
proc slew_drivers {} {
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

set snapshot [eco_snapshot]
global_route -start_incremental -resistance_aware
set sized 0
foreach name [slew_drivers] {
  set cell [get_cells $name]
  if {[regexp {^BUFx(\d+)} [get_property $cell ref_name] -> drive] && $drive < $::env(TOP_ECO_SLEW_DRIVE)} {
    replace_cell $cell $::env(TOP_ECO_SLEW_BUFFER)
    incr sized
  }
}
puts "eco3: $sized slew drivers sized to $::env(TOP_ECO_SLEW_BUFFER)"
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_last_gasp
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 10
report_stage_timing eco3_repaired

set changed [eco_legalize $snapshot]
eco_take_up_wires $snapshot $changed
global_route -end_incremental -resistance_aware

# The incremental route of this round's 273 nets had not ended 100 minutes
# after its first pass (232 violations), so the whole top is routed again on
# its guides, as in the second round.
set count 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr count
  }
}
puts "eco3: wires of $count nets taken up"
eco_detailed_route $::env(TOP_ROUTE_ITERATIONS)
check_antennas -report_file [stage_path eco3_antenna.rpt]

global_connect
check_supplies {VDD VSS}
check_macros
save_stage eco3

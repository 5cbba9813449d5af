# oleron_vpu third ECO round: the slew misses left by the second round, on
# its extraction, with only their own nets routed again

source flow/common/setup.tcl
source flow/common/eco.tcl
read_db [stage_path eco2.odb]
finish_setup
source flow/top/groute.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path eco2.spef]
}
report_stage_timing eco3_before

# Nets with a pin over the slew or capacitance limit at the slow corner
proc eco_slew_nets {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators -corner slow -format end
  set report [utl::redirectStringEnd]
  set nets {}
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $report] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    dict set nets [$net getName] $net
  }
  return [dict values $nets]
}

# A net between two pins that stand one above the other across a lane, which
# misses the limit only because the global router sent it round through the
# channels. On the sixth build's second round, lane 7's st_data[30] ran 228 um
# on M4 and 100 um on M3 to its repeater 96 um straight above, and came in at
# 607 ps, while its neighbours on M7 came in under 100 ps.
proc eco_is_column_net {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  lassign [[lindex $iterms 0] getAvgXY] - x0 y0
  lassign [[lindex $iterms 1] getAvgXY] - x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {abs($x1 - $x0) < 3 * $dbu && abs($y1 - $y0) > 50 * $dbu}]
}

# Guides for a column net: M7 straight between its pins, and at each end the
# layers from the pin's own up, a few gcells wide
proc eco_column_guides {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set ends {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    set bottom M1
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set bottom M5
    }
    lappend ends [list $x $y $bottom]
  }
  set ends [lsort -integer -index 1 $ends]
  lassign [lindex $ends 0] x_low y_low bottom_low
  lassign [lindex $ends 1] x_high y_high bottom_high
  set x_min [expr {(min($x_low, $x_high) / $step_x - 4) * $step_x}]
  set x_max [expr {(max($x_low, $x_high) / $step_x + 5) * $step_x}]
  set low_min [expr {($y_low / $step_y - 2) * $step_y}]
  set low_max [expr {($y_low / $step_y + 10) * $step_y}]
  set high_min [expr {($y_high / $step_y - 9) * $step_y}]
  set high_max [expr {($y_high / $step_y + 3) * $step_y}]

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set boxes [list M7 $low_min $high_max]
  foreach {bottom y_min y_max} [list $bottom_low $low_min $low_max $bottom_high $high_min $high_max] {
    for {set level [string range $bottom 1 end]} {$level <= 6} {incr level} {
      lappend boxes M$level $y_min $y_max
    }
  }
  foreach {name y_min y_max} $boxes {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_min $y_min $x_max $y_max] 0
  }
}

set misses [eco_slew_nets]
set columns {}
foreach net $misses {
  if {[eco_is_column_net $net]} {
    lappend columns $net
  }
}
puts "eco3: [llength $misses] nets over the slew limit, [llength $columns] of them column nets"

set snapshot [eco_snapshot]

# Drivers of the other misses: buffers and inverters take a stronger size.
# Those nets are long strip nets driven by a BUFx2 or an INVx4, which the
# second round's route left over the limit after its repair had passed them.
eco_size_slew_drivers $::env(TOP_ECO_SLEW_BUFFER) $::env(TOP_ECO_SLEW_DRIVE)
set sized 0
foreach name [eco_slew_drivers] {
  set cell [get_cells $name]
  if {[regexp {^INVx(\d+)_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> size flavor]
      && $size < $::env(TOP_ECO_SLEW_DRIVE)} {
    replace_cell $cell INVx13_ASAP7_75t_$flavor
    incr sized
  }
}
puts "eco3: $sized inverters sized"

repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)

# A miss that repair_design leaves behind a driver of the 12-drive size is the
# wire's own, so the net gets a second buffer halfway between its driver and
# its loads. On the sixth build a BUFx12f drove three loads 120 to 150 um away
# over 266 um of routed wire, and BUFx24 in its place took their slew only
# from 342 to 333 ps.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(TOP_ECO_SLEW_BUFFER)]
set split 0
foreach net [eco_slew_nets] {
  if {[lsearch -exact $columns $net] >= 0} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
  set drive [[[$driver getInst] getMaster] getName]
  if {![regexp {^(BUF|INV)x(\d+)} $drive -> kind size] || $size < $::env(TOP_ECO_SLEW_DRIVE)} continue
  lassign [$driver getAvgXY] - x y
  set load_x 0
  set load_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] - lx ly
    set load_x [expr {$load_x + $lx}]
    set load_y [expr {$load_y + $ly}]
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  incr split
  set buffer [odb::dbInst_create $block $buffer_master eco3_buffer_$split]
  set branch [odb::dbNet_create $block eco3_net_$split]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  set buffer_x [expr {($x + $load_x) / 2}]
  set buffer_y [expr {($y + $load_y) / 2}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set dbu [$block getDbUnitsPerMicron]
  puts "eco3: [$net getName] ([llength $loads] loads) split by [$buffer getName] at\
    [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}] um"
}
puts "eco3: $split nets split"
# Input ports' hold is repaired against an earlier reference. Flat timing
# counts the port budgets from the mean clock arrival over every register,
# the lanes' too, which came 26 ps before the top's own at SS on the sixth
# build (729.7 against 755.7 ps), and flat hold missed by 3.0 ps on input
# ports there. The inputs' minimum delay moves that much earlier for the
# repair, and back after it.
set inputs [get_ports {disp_valid disp_data[*] cmpl_ready ld_valid ld_data[*] st_ready st_credit scan_in[*]}]
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -min [expr {-$::env(TOP_ECO_PORT_HOLD_SHIFT)}] $inputs
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 3
set_input_delay {*}$reference -min 0 $inputs
report_stage_timing eco3_repaired
set changed [eco_legalize $snapshot]
puts "eco3: [llength $changed] cells new or resized"
set taken 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
}
puts "eco3: wires of $taken nets taken up"

# Guides for the whole top, of which the detailed route takes only those of
# the nets without wires. An incremental global route of the 42 nets that
# the round had changed on the sixth build ran FastRoute for over ten
# minutes (23 GB), where CUGR routes the whole top in ten seconds.
top_global_route [stage_path eco3_congestion.rpt]

# The column nets lose their wires and get straight guides.
foreach net $columns {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  eco_column_guides $net
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco3: $unrouted nets to route"
eco_detailed_route $::env(TOP_ROUTE_ITERATIONS)
check_antennas -report_file [stage_path eco3_antenna.rpt]

global_connect
check_supplies {VDD VSS}
check_macros
save_stage eco3

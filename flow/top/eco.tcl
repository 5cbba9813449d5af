# oleron_vpu ECO pass: slew, setup and hold repair on the extraction of the
# routed database ECO_INPUT, with only the nets that it changes routed again,
# saved as ECO_OUTPUT

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
source flow/common/setup.tcl
source flow/common/eco.tcl
read_db [stage_path $input.odb]
finish_setup
source flow/top/groute.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# parasitics from the extraction session, the kit's one set of rules for both corners
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path $input.spef]
}
report_stage_timing ${output}_before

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

# A column net that misses the limit does so only by its route, so it keeps
# its driver and gets its straight column again below.
set misses [eco_slew_nets]
set columns {}
foreach net $misses {
  if {[is_column_net $net]} {
    lappend columns $net
  }
}
puts "eco: [llength $misses] nets over the slew limit, [llength $columns] of them column nets"

# A pass with no slew or hold miss left hands its input on; setup is the
# threshold-voltage round's.
if {[llength $misses] == 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "eco: nothing to repair"
  save_stage $output
  exit
}

# pins of every net before the edits
set snapshot [eco_snapshot]
set net_pins {}
foreach net [[ord::get_db_block] getNets] {
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# Drivers of the other misses: buffers and inverters take the 12-drive size
# first, because repair_design sizes and buffers on wire-load estimates of
# the nets that it creates (EST-0027). On the third build it put a BUFx3 in
# the row channel to drive 86 um across lane 2.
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
puts "eco: $sized inverters sized"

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

  # Loads are grouped by x, each group no wider than TOP_ECO_SPLIT_SPAN, and
  # each group gets its own buffer: one buffer before five loads spread
  # 130 um along the strip left them over the limit pass after pass.
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::env(TOP_ECO_SPLIT_SPAN) * $dbu}]
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 1 [lmap iterm $loads {
    lassign [$iterm getAvgXY] - lx ly
    list $iterm $lx $ly
  }]] {
    if {[llength $group] > 0 && [lindex $entry 1] - [lindex $group 0 1] > $span} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  lappend groups $group
  set single [expr {[llength $groups] == 1}]
  set centres {}
  foreach group $groups {
    set load_x 0
    set load_y 0
    foreach entry $group {
      set load_x [expr {$load_x + [lindex $entry 1]}]
      set load_y [expr {$load_y + [lindex $entry 2]}]
    }
    lappend centres [list [expr {$load_x / [llength $group]}] [expr {$load_y / [llength $group]}]]
  }

  # A buffer driver far from every group is moved to the middle of them
  # first, since its groups' buffers would otherwise hang on one long trunk.
  # On the seventh build scan_en's last repeater stood 40 um down the middle
  # column channel, below loads spread 125 um along the strip, and buffers
  # split in front of them twice left 432 ps at the far ones.
  set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
    expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}
  }]]
  set driver_inst [$driver getInst]
  if {!$single && $nearest > $span && ![string match lane_repeater_* [$driver_inst getName]]} {
    set xs [lmap centre $centres {lindex $centre 0}]
    set ys [lmap centre $centres {lindex $centre 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    $driver_inst setLocation $x $y
    $driver_inst setPlacementStatus PLACED
    set snapshot [lreplace $snapshot 0 0 [dict remove [lindex $snapshot 0] [$driver_inst getName]]]
    puts "eco: [$driver_inst getName] moved to [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um,\
      [expr {double($nearest) / $dbu}] um from its nearest group of loads"
  }

  foreach group $groups centre $centres {
    lassign $centre load_x load_y
    incr split
    set buffer [odb::dbInst_create $block $buffer_master ${output}_buffer_$split]
    set branch [odb::dbNet_create $block ${output}_net_$split]
    foreach entry $group {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch

    # one group: halfway to its loads; several: at each group's centre
    if {$single} {
      set buffer_x [expr {($x + $load_x) / 2}]
      set buffer_y [expr {($y + $load_y) / 2}]
    } else {
      set buffer_x $load_x
      set buffer_y $load_y
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    puts "eco: [$net getName] ([llength $group] of [llength $loads] loads) split by [$buffer getName] at\
      [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}] um"
  }
}
puts "eco: $split nets split"

# setup on the worst endpoints only; the threshold-voltage round takes the rest
repair_timing -setup -setup_margin 0 -repair_tns 0 -skip_last_gasp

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
report_stage_timing ${output}_repaired
set changed [eco_legalize $snapshot]
puts "eco: [llength $changed] cells new or resized"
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
# Nets whose pins changed without a change of master, such as the inputs of
# a cell whose pins the setup repair swapped, lose their wires too. On the
# seventh build the old wires of one such AOI22 stayed, and left both its
# inputs open.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "eco: wires of $taken nets taken up"

# Guides for the whole top, of which the detailed route takes only those of
# the nets without wires. An incremental global route of the 42 nets that a
# round had changed on the sixth build ran FastRoute for over ten minutes
# (23 GB), where CUGR routes the whole top in ten seconds.
top_global_route [stage_path ${output}_congestion.rpt]

# Column nets over the limit lose their wires, and every column net to be
# routed again keeps to its straight column.
foreach net $columns {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set straightened 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || ![is_column_net $net]} continue
  if {[lsearch -exact $columns $net] >= 0 || [leaves_column $net]} {
    set_column_guides $net
    incr straightened
  }
}
puts "eco: $straightened column nets given straight guides"
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"
eco_detailed_route $::env(TOP_ROUTE_ITERATIONS)
check_antennas -report_file [stage_path ${output}_antenna.rpt]

global_connect
check_supplies {VDD VSS}
check_macros
save_stage $output

# oleron_lane clock tree, port budgets from the built tree, and repair

source flow/common/setup.tcl
read_db [stage_path place.odb]
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# The clock source above a net: "port" through buffers and inverters to a
# block pin, or the master of the first other cell, such as a clock gate.
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return $master
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return none
    }
  }
  return none
}

# The tree builder would give the register banks a macro tree of their own,
# clocked apart from the flops around them. Their clock pins leave the net
# for the build and join the register tree afterwards.
set block [ord::get_db_block]
set bank_pins {}
foreach inst [block_macros] {
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend bank_pins $iterm
    $iterm disconnect
  }
}

# tree
set clock_buffer [regsub {^BUFx2} $::env(BUFFER_CELL) BUFx12]
estimate_parasitics -placement
repair_clock_inverters
# The clock gates go on the macro tree, so without level balancing the gated
# branches came out about 95 ps ahead of the register tree.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
  -balance_levels -repair_clock_nets

# Each bank clock pin goes onto the leaf net of the nearest register that
# the tree feeds straight from the port, with no clock gate between.
set sources {}
set sinks {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {![dict exists $sources $net]} {
    dict set sources $net [clock_source $net]
  }
  if {[dict get $sources $net] eq "port"} {
    lassign [$inst getLocation] x y
    lappend sinks [list $x $y $net]
  }
}
if {[llength $sinks] == 0} {
  error "no register is clocked straight from the clock port"
}
# Each bank clock pin loads 25 fF, so a bank gets a clock buffer of its own
# beside its pins. It is fed from the net above the nearest register's leaf
# buffer, which puts it beside that buffer in the tree. Fed from the leaf
# net itself, the banks came 75 ps after the mean register arrival and
# needed 3,275 hold buffers.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
foreach {rclk wclk} $bank_pins {
  set bank [$rclk getInst]
  set box [$rclk getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach sink $sinks {
    lassign $sink sink_x sink_y net
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || [[$leaf_buffer getMaster] getName] ne $clock_buffer} {
    error "[$best getName] is not driven by a clock buffer"
  }
  set best [[$leaf_buffer findITerm A] getNet]
  set name [string map {. _} [$bank getName]]_clock
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set bank_net [odb::dbNet_create $block $name]
  $bank_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $bank_net
  $rclk connect $bank_net
  $wclk connect $bank_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s on %s through %s, %.1f um from its register" [$bank getName] \
    [$best getName] [$buffer getName] [expr {double($best_distance) / $dbu}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_pins 60 62.5 {clk scan_en}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
check_constraints
detailed_placement
estimate_parasitics -placement
report_stage_timing cts_before_repair

# The banks' inputs need 50 ps of hold, and their buffers stand in the pin
# channels. The extra margin covers flat timing at the top, where hold
# inside a lane reads a few ps worse than alone.
repair_timing -setup -setup_margin $::env(LANE_SETUP_MARGIN) -repair_tns 100

# The HB delay cells are barred with the other weak cells, but hold repair
# takes them back. With BUFx2 alone it needed 8,450 buffers, and global
# route was still removing overflow after 90 iterations.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(LANE_HOLD_MARGIN) -max_buffer_percent 40
detailed_placement
check_placement -verbose
optimize_mirroring

global_connect
check_supplies {VDD VSS}
check_macros
save_stage cts

estimate_parasitics -placement
report_stage_timing cts

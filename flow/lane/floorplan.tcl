# oleron_lane floorplan: outline, register-file row, keep-outs, taps and scan flops

source flow/common/setup.tcl
read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# scan flops first, so that the outline is sized with them
swap_scan_flops SDFH

# cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed since RTL freeze. The core must hold the
# register-file row: four facing pairs with a pin channel inside each pair and
# a gap between pairs.
set margin $::env(LANE_CORE_MARGIN)
lassign $::env(LANE_DIE) die_width die_height
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set channel $::env(LANE_PIN_CHANNEL)
set gap $::env(LANE_PAIR_GAP)
set edge $::env(LANE_ROW_EDGE)
set row_width [expr {2 * $edge + 4 * (2 * $macro_width + $channel) + 3 * $gap}]
if {$row_width > $core_width + 1e-6} {
  error [format "outline: the register-file row needs %.3f um, the core is %.3f um wide" $row_width $core_width]
}

# The utilization must stay within one row's worth of the target.
set row_height 0.27
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set tolerance [expr {$utilization * $row_height / $core_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "outline: utilization %.2f%%, target %s%% within %.2f" $utilization $::env(LANE_UTILIZATION) $tolerance]
if {abs($utilization - $::env(LANE_UTILIZATION)) > $tolerance} {
  error "outline: utilization off its target by more than a row"
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layer_range

# Register-file row along the south edge, banks 0 to 7 from west to east.
# The even bank of each pair is mirrored, so both banks' M4 pins face the
# channel between them. The y origin sits on the M4 track grid.
set banks {}
foreach inst [block_macros] {
  if {![regexp {u_bank[^0-9]*([0-9]+)[^0-9]*u_macro$} [$inst getName] -> bank]} {
    error "macro [$inst getName] is not a register bank"
  }
  lappend banks [list $bank [$inst getName]]
}
if {[llength $banks] != 8} {
  error "expected 8 register banks, found [llength $banks]"
}
set pitch 0.048
set row_y [expr {ceil($margin / $pitch) * $pitch}]
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry bank name
  set pair [expr {$bank / 2}]
  set x [expr {$margin + $edge + $pair * (2 * $macro_width + $channel + $gap)}]
  if {$bank % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $macro_width + $channel}]
    set orientation R0
  }
  set x [expr {round($x / $pitch) * $pitch}]
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation
  puts [format "bank %d: %s at %.3f %.3f %s" $bank $name $x $row_y $orientation]
}
check_macros

# Rows are cut around the macros, which keeps cells out of the halo.
set halo $::env(LANE_MACRO_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

save_stage floorplan

# oleron_vpu floorplan: outline from the lane abstract, lanes in two rows, pins and taps

source flow/common/setup.tcl
read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
finish_setup
read_checked_sdc $::env(FLOW_SDC)

# scan flops first, so that the strip is judged with them
swap_scan_flops SDFH

# The reset synchronizer goes back to plain flops and stays off the chains. A
# chain through its first stage would give that stage a second load.
set db [ord::get_db]
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "u_reset_sync.*" [$inst getName]]} {
    continue
  }
  if {![regexp {^SDFHx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create [ord::get_db_block] [$db findMaster DFFHQNx${drive}_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$plain findITerm $pin] connect $net
    }
  }
  incr plain_flops
}
if {$plain_flops != 2} {
  error "expected the two synchronizer stages, found $plain_flops"
}

# lane outline, by query
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes [block_macros]
set lane_masters [lsort -unique [lmap inst $lanes {[$inst getMaster] getName}]]
if {[llength $lanes] != 8 || [llength $lane_masters] != 1} {
  error "expected 8 copies of one lane, found [llength $lanes] of $lane_masters"
}
set lane [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# Lane columns step on 0.432 um, which both the site (0.054) and the M5 pitch
# (0.048) divide, so every lane lands its pins on the top's own M5 tracks.
set column_step 0.432
set row_height 0.27
set limit $::env(TOP_CHANNEL_LIMIT)
set pitch_x [expr {floor(($lane_width + $limit) / $column_step + 1e-6) * $column_step}]
set pitch_y [expr {floor(($lane_height + $limit) / $row_height + 1e-6) * $row_height}]

# cell area, scan flops included
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The outline is fixed since RTL freeze: the two lane rows at their pitch
# and the strip above them, which must hold the top's cells within the strip
# utilization and in whole rows.
set margin_x $::env(TOP_MARGIN_X)
set margin_y $::env(TOP_MARGIN_Y)
lassign $::env(TOP_DIE) die_width die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set strip_height [expr {$core_height - $pitch_y - $lane_height}]
set strip_rows [expr {round($strip_height / $row_height)}]
set cell_rows [expr {int(ceil($cell_area / ($::env(TOP_STRIP_UTILIZATION) / 100.0) / $core_width / $row_height))}]

puts [format "outline: lane %.3f x %.3f um, channels %.3f and %.3f um" \
  $lane_width $lane_height [expr {$pitch_x - $lane_width}] [expr {$pitch_y - $lane_height}]]
puts [format "outline: die %.3f x %.3f um (%.2f:1), strip of %d rows (%.2f um), cells %.1f um2, %.1f%% of the strip" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip_rows $strip_height $cell_area \
  [expr {100.0 * $cell_area / ($core_width * $strip_height)}]]
if {abs($core_width - (3 * $pitch_x + $lane_width)) > 1e-6} {
  error [format "outline: the core is %.3f um wide, the lane columns need %.3f um" $core_width \
    [expr {3 * $pitch_x + $lane_width}]]
}
if {abs($strip_height - $strip_rows * $row_height) > 1e-6 || $strip_rows < $cell_rows} {
  error "outline: the strip is not whole rows, or holds fewer than the $cell_rows rows that the cells need"
}
if {$die_width / $die_height > $::env(TOP_MAX_ASPECT) + 0.005} {
  error "outline: aspect over $::env(TOP_MAX_ASPECT):1"
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Lane k stands in column k mod 4 and row k div 4, row 0 under the strip.
# Every lane keeps R0, so all pins face north: the north row's toward the
# strip and the south row's toward the row channel.
set core [$block getCoreArea]
foreach inst $lanes {
  if {![regexp {^u_lane([0-7])$} [$inst getName] -> k]} {
    error "hardened block [$inst getName] is not a lane"
  }
  set column [expr {$k % 4}]
  set row [expr {$k / 4}]
  set x [expr {double([$core xMin]) / $dbu + $column * $pitch_x}]
  set y [expr {double([$core yMin]) / $dbu + (1 - $row) * $pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus LOCKED
  puts [format "lane %d: column %d, row %d at %.3f %.3f" $k $column $row $x $y]
}
check_macros

source flow/top/pins.tcl

# Rows are cut around the lanes, and the halo keeps cells off their edges.
set halo $::env(TOP_LANE_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

save_stage floorplan

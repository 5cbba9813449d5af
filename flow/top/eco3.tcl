# oleron_vpu third ECO round: setup repair by threshold-voltage swaps alone, on
# the extraction of the second round's result. A swap keeps the cell's
# footprint, pins and place, so every routed wire stands and nothing is
# routed again: on the fourth build the second round's route of the whole top
# left setup at -10.4 ps, and another such route moves every wire again.

source flow/common/setup.tcl
read_db [stage_path eco2.odb]
finish_setup
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path eco2.spef]
}
report_stage_timing eco3_before

# masters and places before the swaps
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
}

# A swap marks the cell's nets for the global router, which crashes in
# swapMaster (GlobalRouter::addDirtyNet) unless its incremental mode is on.
# The new guides that it gives the marked nets are not used: no net is routed.
global_route -start_incremental -resistance_aware
repair_timing -setup -setup_margin $::env(TOP_ECO_VT_MARGIN) -sequence vt_swap -skip_last_gasp
global_route -end_incremental -resistance_aware
report_stage_timing eco3_repaired

# Every cell must stand where it stood, with the same outline; only its
# master's threshold voltage may change.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco3: new cell $name"
  }
  lassign [dict get $before $name] master location width height
  if {[$inst getLocation] ne $location || [[$inst getMaster] getWidth] != $width \
        || [[$inst getMaster] getHeight] != $height} {
    error "eco3: $name moved or changed its outline"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco3: cells were removed"
}
puts "eco3: $swapped cells swapped to another threshold voltage, none moved"
check_placement -verbose
check_supplies {VDD VSS}
check_macros
save_stage eco3

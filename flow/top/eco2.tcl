# oleron_vpu threshold-voltage round: setup repair by swaps alone, on the
# extraction of the ECO round's result. A swap keeps the cell's footprint,
# pins and place, so every routed wire stands and nothing is routed again.

source flow/common/setup.tcl
read_db [stage_path eco.odb]
finish_setup
set ::clock_tree_built 1
read_checked_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path eco.spef]
}
report_stage_timing eco2_before

# masters and places before the swaps
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
}

# A swap marks the cell's nets for the global router, which crashes in
# swapMaster (GlobalRouter::addDirtyNet) unless its incremental mode is on.
global_route -start_incremental -resistance_aware
repair_timing -setup -setup_margin $::env(TOP_ECO_VT_MARGIN) -sequence vt_swap -skip_last_gasp

report_stage_timing eco2_repaired

# The swaps are applied to a second copy of the ECO round's database,
# read with no tool attached, so that no net loses its wires. In the session's
# own database the global router takes up the wires of every net that a swap
# touches, incremental mode or not (22 nets on the fourth build).
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco2: new cell $name"
  }
  lassign [dict get $before $name] master location width height
  if {[$inst getLocation] ne $location || [[$inst getMaster] getWidth] != $width \
        || [[$inst getMaster] getHeight] != $height} {
    error "eco2: $name moved or changed its outline"
  }
  if {[[$inst getMaster] getName] ne $master} {
    dict set swaps $name [[$inst getMaster] getName]
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco2: cells were removed"
}

set copy [odb::dbDatabase_create]
odb::read_db $copy [stage_path eco.odb]
set copy_block [[$copy getChip] getBlock]
dict for {name master} $swaps {
  set inst [$copy_block findInst $name]
  set found NULL
  foreach lib [$copy getLibs] {
    set found [$lib findMaster $master]
    if {$found ne "NULL"} break
  }
  if {$found eq "NULL" || $inst eq "NULL"} {
    error "eco2: no $master or $name in the copy"
  }
  if {![$inst swapMaster $found]} {
    error "eco2: $name takes no $master"
  }
}
puts "eco2: [dict size $swaps] cells swapped to another threshold voltage, none moved: $swaps"

# every connected signal net keeps its wires
set unrouted {}
foreach net [$copy_block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "eco2: [llength $unrouted] nets lost their wires: $unrouted"
}
odb::write_db $copy [stage_path eco2.odb]
puts "saved [stage_path eco2.odb]"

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

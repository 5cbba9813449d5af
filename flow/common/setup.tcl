# Views, corners and parasitic estimates for every OpenROAD stage

set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] procs.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The kit's RVT fast library lacks some XOR and half-adder arcs of its slow
# one. Only the clock gate is RVT here, so the warnings are dropped.
suppress_message STA 1111

# Standard cells first, so that the session's units are the kit's ps and fF.
# The macros' typical view stands in both corners, under a second library
# name at the fast one because OpenSTA refuses a library name twice.
define_corners slow fast
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# routing layers, which need the tracks
proc set_layer_range {} {
  set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
}

# after the design is linked or loaded
proc finish_setup {} {
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_layer_range
  }

  # The platform's clock estimate uses 51 ohm/um, but the tree is routed on M5 (19).
  set_wire_rc -clock -layer M5
}

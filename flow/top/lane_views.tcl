# Interim lane views from the placed lane, so that the top can start before the lane is routed

# one corner a session, so that no view borrows another corner's delays
set corner $::env(LANE_VIEW_CORNER)
set corner_libs [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
set macro_libs [dict get {slow MACRO_LIBS fast FAST_MACRO_LIBS typical MACRO_LIBS} $corner]

set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
foreach lib [concat $::env($corner_libs) $::env($macro_libs)] {
  read_liberty -corner $corner $lib
}
read_db $::env(LANE_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# The port SDC gives every input a driving cell, which write_timing_model would add to
# every arc, so the views are written from the clock and case analysis alone.
create_clock -name clk -period 1250 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set view_dir $::env(LANE_VIEW_DIR)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/oleron_lane.lef
}
write_timing_model -scene $corner -library_name oleron_lane_$corner $view_dir/oleron_lane.$corner.lib

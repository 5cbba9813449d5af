# Liberty view of a hardened level, in a session with one corner only

# With both corners loaded, the fast view would get the slow corner's clock
# to output, so this session reads only the corner named in FLOW_CORNERS.
set corner $::env(FLOW_CORNERS)
set_thread_count $::env(FLOW_THREADS)
source flow/common/procs.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
define_corners $corner
set corner_libs [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libs) $::env(VIEW_MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}

read_db [stage_path final.odb]
read_spef -corner $corner [stage_path $::env(DESIGN).spef]
read_checked_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model would add the clock's source latency, which is the top's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner \
  [stage_path $::env(DESIGN).$corner.lib]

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

# write_timing_model gives each input one setup and one hold time, taken at
# the input slew of the session. The lane's rst_n setup at SS grows from 260
# to 325 ps between an ideal edge and the 320 ps slew limit, so a model is
# written at each slew of VIEW_INPUT_SLEWS and the checks are merged into
# tables over the input pin's transition.
# Clock ports keep an ideal edge in every model: the top's scan_clk meets clk
# in the clock mux, whose output slew takes the worse of its inputs.
set data_inputs [delete_from_list [all_inputs] [get_ports $::env(VIEW_CLOCK_PORTS)]]
set models {}
foreach slew $::env(VIEW_INPUT_SLEWS) {
  set_input_transition $slew $data_inputs
  set model [stage_path $::env(DESIGN).$corner.$slew.lib]
  write_timing_model -scene $corner -library_name $::env(DESIGN)_$corner $model
  lappend models $model
}

# Slew limit of each input pin: the cells' own limit at the pins that it
# drives inside the block, less what the block's own wire adds to a slew at
# that limit.
set limit $::env(VIEW_SLEW_LIMIT)
set_input_transition $limit [all_inputs]
set limits [open [stage_path $::env(DESIGN).$corner.limits] w]
foreach port [all_inputs] {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  puts $limits [format "%s %.1f" [get_full_name $port] [expr {$limit - max(0.0, $worst - $limit)}]]
}
close $limits

exec python3 flow/common/view_tables.py [stage_path $::env(DESIGN).$corner.lib] \
  [stage_path $::env(DESIGN).$corner.limits] {*}$::env(VIEW_INPUT_SLEWS) {*}$models
file delete {*}$models

# Oleron-VPU top, implementation constraints for both modes at once (ps, fF)

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_mode and scan_en stay free here, so that placement and repair see the
# shift paths too. The two clocks meet only behind the clock mux (u_clock_mux),
# where exactly one of them runs at a time.
set_clock_groups -logically_exclusive -group [get_clocks clk] -group [get_clocks scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macro has only a typical view, so it gets 10%. It is seen
# only in a flat session, because a hardened lane hides it behind its own view.
if {[llength [get_lib_cells -quiet */fakeregfile_64x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# Port budgets count from the mean arrival at the top's registers.
source /opt/signoff/sdc.tcl
set fast [at_mean_arrival clk]
set slow [at_mean_arrival scan_clk]

# dispatch and completion
set near_inputs [get_ports {disp_valid disp_data[*] cmpl_ready}]
set near_outputs [get_ports {disp_ready cmpl_valid cmpl_data[*]}]
set_input_delay {*}$fast -max 500 $near_inputs
set_input_delay {*}$fast -min 0 $near_inputs
set_output_delay {*}$fast -max 500 $near_outputs
set_output_delay {*}$fast -min 0 $near_outputs

# load and store links
set far_inputs [get_ports {ld_valid ld_data[*] st_ready st_credit}]
set far_outputs [get_ports {ld_ready ld_credit st_valid st_data[*]}]
set_input_delay {*}$fast -max 560 $far_inputs
set_input_delay {*}$fast -min 0 $far_inputs
set_output_delay {*}$fast -max 560 $far_outputs
set_output_delay {*}$fast -min 0 $far_outputs

# links at the shift clock
set link_inputs [get_ports {disp_valid disp_data[*] cmpl_ready ld_valid ld_data[*] st_ready st_credit}]
set link_outputs [get_ports {disp_ready cmpl_valid cmpl_data[*] ld_ready ld_credit st_valid st_data[*]}]
set_input_delay {*}$slow -max 2000 -add_delay $link_inputs
set_input_delay {*}$slow -min 0 -add_delay $link_inputs
set_output_delay {*}$slow -max 2000 -add_delay $link_outputs
set_output_delay {*}$slow -min 0 -add_delay $link_outputs

# scan
# scan_en and scan_mode change only between tests, so they are timed against
# the shift clock alone and need no fast tree.
set_input_delay {*}$fast -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$fast -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$fast -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$fast -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$slow -max 2000 -add_delay [get_ports {scan_in[*]}]
set_input_delay {*}$slow -min 0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$slow -max 2000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$slow -min 0 -add_delay [get_ports {scan_out[*]}]
set_input_delay {*}$slow -max 2000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$slow -min 0 [get_ports {scan_en scan_mode}]

# scan_mode is set before a test with the clocks stopped, and each sign-off
# mode holds it by case analysis. Left free here it would only put clock gating
# checks on the synthesized clock mux and its reset bypass on every flop.
set_false_path -from [get_ports scan_mode]

# reset
# rst_n is asynchronous and enters only the D pin of the synchronizer's first
# stage, so we bound its wire instead of giving it a budget. The zero input
# delay on the ideal clock only gives the bound a start. Counted from a
# reference pin, it would add that pin's clock latency to the wire. That stage
# may go metastable at either edge of rst_n, so no hold check from rst_n applies.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

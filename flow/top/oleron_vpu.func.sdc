# Oleron-VPU top, functional mode (ps, fF)

# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode: the clock mux passes clk and no flop shifts.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk]

# dispatch and completion
set near_inputs [get_ports {disp_valid disp_data[*] cmpl_ready}]
set near_outputs [get_ports {disp_ready cmpl_valid cmpl_data[*]}]
set_input_delay {*}$outside -max 500 $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs
set_output_delay {*}$outside -max 500 $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs

# load and store links
set far_inputs [get_ports {ld_valid ld_data[*] st_ready st_credit}]
set far_outputs [get_ports {ld_ready ld_credit st_valid st_data[*]}]
set_input_delay {*}$outside -max 560 $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs
set_output_delay {*}$outside -max 560 $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs

# scan
set scan_inputs [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and enters only the D pin of the synchronizer's first
# stage, so we bound its wire instead of giving it a budget. The zero input
# delay on the ideal clock only gives the bound a start. Counted from a
# reference pin, it would add that pin's clock latency to the wire. That stage
# may go metastable at either edge of rst_n, so no hold check from rst_n applies.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

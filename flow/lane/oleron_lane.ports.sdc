# Lane port budgets, sourced by each mode's SDC after its clock and case analysis

set command_inputs [get_ports {cmd_* rst_n lane_id[*] ld_data[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set data_outputs [get_ports {st_data[*] sts_*}]
set scan_outputs [get_ports {scan_out[*]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $lane_clock]

set_input_delay {*}$outside -max 450 $command_inputs
set_input_delay {*}$outside -min 20 $command_inputs
set_input_delay {*}$outside -max 450 $scan_inputs
set_input_delay {*}$outside -min 20 $scan_inputs

set_output_delay {*}$outside -max 450 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
set_output_delay {*}$outside -max 450 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so it takes twice the cell derate.
set register_file [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 0.90 -cell_delay $register_file
set_timing_derate -late 1.10 -cell_delay $register_file

# Port drivers, loads and budgets, both modes

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {master_bit[*] master_strobe}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# west edge
set west_inputs [get_ports {stem_bit[*] stem_strobe rst_n}]
set_input_delay {*}$core_clock -max 2.6 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs

# east edge
set east_outputs [get_ports {master_bit[*] master_strobe}]
set_output_delay {*}$core_clock -max 3.3 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# south edge, ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# south edge, scan
# Chain 7 holds the ring_clk registers, so its ports are timed against ring_clk.
set scan_core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 18.0 $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max 18.0 $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs
set_input_delay {*}$ring_clock -max 18.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

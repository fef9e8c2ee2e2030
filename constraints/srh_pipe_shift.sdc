# srh_pipe, scan shift mode (times in ps, loads in fF)

# Shift clock
create_clock -name shift_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold 10 [get_clocks shift_clk]

# Test inputs
# Case analysis: the chains shift with scan_en and scan_mode at 1 (Cremona-SRH
# interface, Scan chains).
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival shift_clk]

# Scan chains
# Chain c shifts from scan_in[c] through about 980 flops to scan_out[c]
# (Cremona-SRH interface, Scan chains), with 3 ns of the shift cycle outside.
set_input_delay {*}$shift -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$shift -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$shift -min 0 [get_ports {scan_out[*]}]

# Every other port, 3 ns each way. The inputs that top registers launch keep
# the functional mode's 20 ps minimum, their clock to output at FF.
set data_inputs [get_ports {hdr_valid hdr_data[*] hdr_meta[*]}]
set top_inputs [get_ports {lst_valid lst_list[*] tw_valid tw_addr[*] tw_data[*] rst_n}]
set data_outputs [get_ports {hdr_ready rw_valid rw_data[*] rw_len[*] rw_strip[*] rw_status[*]
  rw_adj[*] req_valid req_list req_policy[*]}]
set_input_delay {*}$shift -max 3000 $data_inputs
set_input_delay {*}$shift -min 0 $data_inputs
set_input_delay {*}$shift -max 3000 $top_inputs
set_input_delay {*}$shift -min 20 $top_inputs
set_output_delay {*}$shift -max 3000 $data_outputs
set_output_delay {*}$shift -min 0 $data_outputs

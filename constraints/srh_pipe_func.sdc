# srh_pipe, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test inputs
# Case analysis: scan_en and scan_mode are 0 in functional mode (Cremona-SRH
# interface, Clocks, resets and test), so shift muxes and the SRAM block stay off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port drive and load
# The timing views for the top are written with pipe_views set and no driving
# cell, because write_timing_model counts the clock port's driver into every arc.
if {![info exists pipe_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Parser interface (south edge)
# The top gives the slice 550 ps of the cycle on hdr_ (450 ps input delay at the
# top). Its port buffer and the 6 um south band take about 60 ps (one BUFx4 into
# 10 fF at SS), which leaves the pipe 510 ps each way.
set hdr_inputs [get_ports {hdr_valid hdr_data[*] hdr_meta[*]}]
set_input_delay {*}$core -max 510 $hdr_inputs
set_input_delay {*}$core -min 0 $hdr_inputs
set_output_delay {*}$core -max 510 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# Deparser interface (north edge)
# 400 ps output delay at the top, plus about 60 ps for the top's port buffer and
# the 32 um north band.
set rw_outputs [get_ports {rw_valid rw_data[*] rw_len[*] rw_strip[*] rw_status[*] rw_adj[*]}]
set_output_delay {*}$core -max 460 $rw_outputs
set_output_delay {*}$core -min 0 $rw_outputs

# List returns, table writes and reset from the top (north edge)
# These come from top registers up to 350 um away across the north band.
# A BUFx4 stage with 80 um of M4 takes about 90 ps at SS, so the register's
# clock to output (60 ps), four repeated stages (360 ps) and 130 ps for skew
# and detours make 550 ps.
# The minimum is the fastest top register's clock to output at FF (LVT flop,
# 26 ps into the smallest load, 24.7 ps with the early derate), taken as 20 ps.
# Top sign-off checks it at the pipe pins through the timing model.
set top_inputs [get_ports {lst_valid lst_list[*] tw_valid tw_addr[*] tw_data[*] rst_n}]
set_input_delay {*}$core -max 550 $top_inputs
set_input_delay {*}$core -min 20 $top_inputs

# List requests to the top (north edge)
# Four repeated stages to the fetch arbiter (360 ps), its register's setup
# (30 ps) and 110 ps for skew and detours make 500 ps.
set req_outputs [get_ports {req_valid req_list req_policy[*]}]
set_output_delay {*}$core -max 500 $req_outputs
set_output_delay {*}$core -min 0 $req_outputs

# Scan data ports, as for the other ports from and to the top
set_input_delay {*}$core -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# srh_slice, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test inputs
# Case analysis: scan_en and scan_mode are 0 in functional mode (Cremona-SRH
# interface, Clocks, resets and test), so the shift muxes and the SRAM block stay off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they get twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Parser interfaces (south edge)
set hdr_inputs [get_ports {hdr*_valid hdr*_data[*] hdr*_meta[*]}]
set_input_delay {*}$core -max 450 $hdr_inputs
set_input_delay {*}$core -min 0 $hdr_inputs
set_output_delay {*}$core -max 450 [get_ports hdr*_ready]
set_output_delay {*}$core -min 0 [get_ports hdr*_ready]

# Deparser interfaces (north edge)
set rw_outputs [get_ports {rw*_valid rw*_data[*] rw*_len[*] rw*_strip[*] rw*_status[*] rw*_adj[*]}]
set_output_delay {*}$core -max 400 $rw_outputs
set_output_delay {*}$core -min 0 $rw_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_frame[*]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*]}]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan data ports. Chain 34 belongs to the ring domain, the others to clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 450 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 450 [get_ports {scan_in[34]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$ring -max 400 [get_ports {scan_out[34]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[34]}]

# False path: in this mode scan_en is held at 0, so no scan input is ever
# selected. The equivalence check of this netlist against the RTL, which has
# no function on scan_in, runs with scan_en at 0 and shows that no register
# depends on a scan input. Hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Pipe outputs without arcs
# Case analysis: each pipe drives the low three bits of rw_len and rw_strip
# (whole 8-byte units) from tie cells. Its timing model has no arcs for these
# pins, so their value is given here.
set_case_analysis 0 [get_pins {u_pipe*/rw_len[0] u_pipe*/rw_len[1] u_pipe*/rw_len[2]}]
set_case_analysis 0 [get_pins {u_pipe*/rw_strip[0] u_pipe*/rw_strip[1] u_pipe*/rw_strip[2]}]

# Resets
# rst_n is asynchronous to both clocks (Cremona-SRH interface, Resets) and
# reaches only the first stage of its synchronizer. A bound of one clk period keeps
# its port buffer and wire short, and as an asynchronous input it has no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins {u_rst_sync.stage1$*/D}]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_rst_sync.stage1$*/D}]

# ring_rst_n likewise, into the first stage of the ring reset synchronizer.
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n] \
  -to [get_pins {u_ring_rst_sync.stage1$*/D}]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins {u_ring_rst_sync.stage1$*/D}]

# Crossings between clk and ring_clk, which are asynchronous. Each keeps a
# bound of one clk period from its launching register, without clock latency,
# and has no hold check.

# The core reset state, seen by the ring node through a two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {core_rst_n$*}] \
  -to [get_pins {u_ring.u_core_up_sync.stage1$*/D}]
set_false_path -hold -from [get_cells {core_rst_n$*}] \
  -to [get_pins {u_ring.u_core_up_sync.stage1$*/D}]

# Handshake request, ring to core, into its two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring.req$*}] \
  -to [get_pins {u_ring.u_req_sync.stage1$*/D}]
set_false_path -hold -from [get_cells {u_ring.req$*}] -to [get_pins {u_ring.u_req_sync.stage1$*/D}]

# Handshake acknowledge, core to ring, into its two-flop synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring.ack$*}] \
  -to [get_pins {u_ring.u_ack_sync.stage1$*/D}]
set_false_path -hold -from [get_cells {u_ring.ack$*}] -to [get_pins {u_ring.u_ack_sync.stage1$*/D}]

# Held write, ring to core, as plain data. It is loaded only when a frame is
# accepted and stays unchanged while req or ack is high, and the core copies
# it once the synchronized req is seen, at least one clk cycle after it settled.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ring.held_*}] \
  -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_ring.held_*}] -to [get_clocks core_clk]

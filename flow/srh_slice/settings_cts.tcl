# srh_slice flow settings from the clock trees on, by stage (lengths in um)

# Clock trees. The register trees are the builder's, with clock wires estimated
# on M5. The pipes' trunk is our own: a repeater at most trunk_step apart from
# the clk pin east along the north band to the middle of the pipe row, then a
# line of repeaters to the middle of each pair of pipes, whose last buffer
# drives the pair's two clk pins. The registers' tree hangs on its own line.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 150
set trunk_rise 4.0
# The registers' tree starts behind a chain of these, as many as bring its mean
# arrival closest to the pipe pins' plus the pipe's own mean insertion.
set clock_delay_buffer BUFx4f_ASAP7_75t_L
set clock_delay_estimate 16.5
set sram_clock_offset 2.5
# Port registers further than this from the registers' mean clock arrival at
# SS on extracted wires (ps) move to a leaf driven within the reach (um), so
# that the FF corner and the kit-update ECO stay inside the sign-off's 50 ps
set port_register_window 25
set port_register_reach 40

# Repair after the tree (ps)
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 40

# Routing: M2 to M7 for signals, M1 for pin access only. Each layer's global
# route capacity is partly kept back for the detailed router, and detailed
# routing is not started below the slack floors (ps).
set route_layer_adjustment 0.25
set route_setup_margin 30
# Extraction took 7.4 ps of hold from the global-route estimate on the
# first routed top, so hold is repaired to 20 ps there.
set route_hold_margin 20
set route_slew_margin 30
set route_setup_floor -20
set route_hold_floor -5
# Setup repair on extracted wires after detailed route (ps): a path that
# the global-route estimate left just positive can read a few ps short once
# extracted (-3.1 ps at SS into the policy RAM's address in one run)
set extracted_setup_margin 10
set route_iterations 64

# Fill, every row to the taps
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# srh_pipe flow settings, by stage (lengths in um)

set design srh_pipe
set build build/srh_pipe
set block_macros {fakeram_256x64}
set func_sdc constraints/srh_pipe_func.sdc
set flow_sdc constraints/srh_pipe_flow.sdc
set views_sdc constraints/srh_pipe_views.sdc

# Outline (see flow/srh_pipe/README.md): width on the 0.864 um grid, height
# in pairs of rows
set die_width 83.808
set die_height 133.38
set core_margin_y 0.54
set site asap7sc7p5t
set target_utilization 0.52
set target_aspect 1.6

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# SID table SRAMs, flush with the west and east edges
set sram_master fakeram_256x64
set sram_y 4.32
set sram_halo_x 2.16
set sram_halo_y 1.08
set sram_grid_halo_y 0.54

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Supply grid: M1 and M2 rails, M5 and M6 straps, M6 as the block's pins
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
# M5 straps every 2.7 um, half the stock pitch, to hold the static drop to
# the 0.3% share (5.4 um gave 0.49% on VSS). The offset keeps every strap off
# the SRAMs' side edges, because a strap that only half covers the ends of
# their supply bars gets no via there.
set m5_pitch 2.7
set m5_offset 0.6
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# Pins
set data_pin_layer M3
set data_pin_pitch 0.108
set control_pin_layer M5
set control_pin_pitch 0.096
set pin_length 0.216
set strap_pin_clearance 0.1

# Scan
set scan_master SDFHx1_ASAP7_75t_L
set plain_flops {DFFHQN*}
set synchronizers {}
set tie_master TIELOx1_ASAP7_75t_L
set tie_pin L
set tie_group 8
set scan_chains 8
set scan_band 1.08
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 32

# Placement
set place_density 0.50
set port_buffer BUFx4_ASAP7_75t_R
set port_input_buffer BUFx2_ASAP7_75t_R

# Clock tree, from a root buffer at the clk pin, wires estimated on M5
set clock_gate_master ICGx4_ASAP7_75t_L
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 30
set clock_cluster_diameter 60
set sram_clock_offset 2.5

# Repair after the tree (ps)
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 40

# Routing: each layer's global route capacity kept back for the detailed
# router, and the slack floors (ps) below which detailed routing is not started
set route_layer_adjustment 0.25
set route_setup_margin 30
set route_slew_margin 30
set route_setup_floor -20
set route_hold_floor -5
set route_iterations 64

# Timing model pin limits (ps, fF)
set model_input_slew 150
set model_output_load 160

# Fill, every row to the taps
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

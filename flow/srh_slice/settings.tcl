# srh_slice flow settings, by stage (lengths in um)

set design srh_slice
set build build/srh_slice
set views $build/views
set threads 8
set route_threads 12
set func_sdc constraints/srh_slice_func.sdc
set flow_sdc constraints/srh_slice_flow.sdc

# Hardened pipe, read-only from its own build
set pipe_master srh_pipe
set pipe_sdc constraints/srh_pipe_func.sdc
set pipe_lef $views/srh_pipe.lef
set pipe_lib $views/srh_pipe_SS.lib

# List store SRAMs
set sram_masters {fakeram_256x128 fakeram_256x64}

# Outline. Pipe origins and pitch sit on the grid that the M1, M3, M5 and M7
# tracks share with the 0.054 um site (1.728 um) and on the grid of the rows
# and the M6 and M8 tracks (8.64 um), so every copy's pins are on our tracks.
set grid_x 1.728
set grid_y 8.64
set site asap7sc7p5t
set core_margin_x 2.16
set core_margin_y 2.16
set south_band 6.0
set north_band 32.0
# The east pipe ends within a grid step of the core's edge, which holds the
# die to its 76,500 um2 goal.
set east_gap 0.4
set die_step_y 0.54
set pipe_channel 4.1
set pipe_halo_y 0.54

# Rows within this halo of a macro are cut. Half the channel in x empties the
# channels, and the gaps between SRAM columns keep a few sites for hold buffers.
set macro_halo_x 2.16
set macro_halo_y 0.54

# SRAM columns against the west edge, pins facing east (mirrored). SRAM y is
# a multiple of 4.32 um, which keeps their M4 pins on track and their edges on rows.
set sram_step_y 4.32
set sram_step_x 0.432
set sram_column_gap 5.9
set sram_halo_y 1.08
set west_logic_width 15.0

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Supply grid: M1 and M2 rails, M7 straps onto the pipes' M6 pins, M8 and M9 on top
set rail_width 0.018
set rail_pitch 0.54
set m7_width 0.544
set m7_pitch 5.184
set m7_offset 1.0
set m8_width 1.6
set m8_pitch 8.64
set m8_offset 1.0
set m9_width 1.6
set m9_sram_width 2.0
set m9_pitch 8.0
set m9_offset 1.0
set sram_m5_width 0.12
set sram_m5_spacing 0.072
set sram_m5_pitch 4.0
set sram_m5_offset 1.0
set sram_m6_width 0.288
set sram_m6_spacing 0.096
set sram_m6_pitch 5.4
set sram_m6_offset 0.513
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# The macro grids' halo above and below is a row thinner than the rows' cut
# (macro_halo_y). A rail on the halo's edge gets no via stack, and the first row
# above the pipes then drew its VSS along 350 um of rail (34% drop in sign-off).
set macro_grid_halo_y 0.27
# The platform gives M8 and M9 no resistance, so these are the extraction rules' values
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Pins
set west_pin_layers {M4 M6}
set west_pin_tracks 2
set pin_length 0.216

# Scan
set scan_master SDFHx1_ASAP7_75t_L
set plain_flops {DFFHQN*}
set synchronizer_list $build/synchronizers.txt
set tie_master TIELOx1_ASAP7_75t_L
set tie_pin L

# Placement
set place_density 0.55
set port_buffer BUFx4_ASAP7_75t_L

# Scan outputs of pipes 2 and 3 run up to 390 um to the west edge after a
# 210 ps pipe pin, so their repeaters are SLVT.
set scan_repeater BUFx6f_ASAP7_75t_SL
set scan_repeater_step 70

# Timing of the top buses with the kit update's heavier M4
set m4_cap_scale 1.12


# srh_pipe floorplan

source flow/srh_pipe/settings.tcl
source flow/common/asap7_init.tcl
source flow/srh_pipe/report.tcl

read_verilog $build/1_synth.v
link_design $design
setup_block
read_constraints $func_sdc

# Outline
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin_y $die_width [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# SRAMs
source flow/srh_pipe/macros.tcl

# Taps, also at the ends of the rows that the SRAMs cut
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y

# Scan flops, before the grid so that global_connect reaches their ties
source flow/srh_pipe/scan_swap.tcl

# Supply grid
source flow/srh_pipe/pdn.tcl

# Pins, clear of the M5 straps
source flow/srh_pipe/pins.tcl

# Checks
check_constraints
check_supplies
check_macros

write_db $build/2_floorplan.odb
report_stage 2_floorplan

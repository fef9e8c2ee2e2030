# srh_slice floorplan

source flow/srh_slice/settings.tcl
source flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl

read_verilog $build/1_synth.v
link_design $design
setup_design
read_constraints $func_sdc
report_cells 1_synth

set db [ord::get_db]
set pipe [$db findMaster $pipe_master]
set pipe_width [ord::dbu_to_microns [$pipe getWidth]]
set pipe_height [ord::dbu_to_microns [$pipe getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# SRAM columns from the west edge of the core: the tall column holds a
# 256x128 over the 256x64, the other two a 256x128 each.
set sram_tall [$db findMaster fakeram_256x128]
set sram_short [$db findMaster fakeram_256x64]
set sram_width [ord::dbu_to_microns [$sram_tall getWidth]]
set sram_columns {}
set x $core_margin_x
foreach column {0 1 2} {
  lappend sram_columns [snap_up $x $sram_step_x]
  set x [expr {[lindex $sram_columns end] + $sram_width + $sram_column_gap}]
}
set sram_east [expr {[lindex $sram_columns end] + $sram_width}]

# Pipe row on the common grid, channels as near the target as the grid allows
set pipe_pitch [expr {round(($pipe_width + $pipe_channel) / $grid_x) * $grid_x}]
set channel [expr {$pipe_pitch - $pipe_width}]
set pipe_x [snap_up [expr {$sram_east + $west_logic_width}] $grid_x]
set pipe_y [snap_up [expr {$core_margin_y + $south_band}] $grid_y]
set pipe_top [expr {$pipe_y + $pipe_height}]

# Outline
set die_width [snap_up [expr {$pipe_x + 3 * $pipe_pitch + $pipe_width + $east_gap + $core_margin_x}] $grid_x]
set die_height [snap_up [expr {$pipe_top + $north_band + $core_margin_y}] $die_step_y]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
puts [format "outline %.3f x %.3f um, pipe pitch %.3f um, channels %.3f um" \
  $die_width $die_height $pipe_pitch $channel]

# Pipes and SRAMs
source flow/srh_slice/macros.tcl

# Pins over the pipes' own, the rest on the west edge
source flow/srh_slice/pins.tcl

# Taps. Rows within the halo of a macro are cut, which empties the channels.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Scan flops, before the grid so that global_connect reaches their ties
source flow/srh_slice/scan_swap.tcl

# Supply grid
source flow/srh_slice/pdn.tcl

# Checks
check_constraints
check_supplies
check_macros

write_db $build/2_floorplan.odb
report_stage 2_floorplan

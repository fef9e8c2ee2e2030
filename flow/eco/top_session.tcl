# srh_slice ECO session: the top's settings, the ECO'd pipe's views and the updated kit at kit_corners

source flow/srh_slice/settings.tcl
source flow/srh_slice/settings_cts.tcl
set start $::env(ECO_START)
set build $::env(ECO_OUT)
set views $::env(ECO_PIPE_VIEWS)
set pipe_lef $views/srh_pipe.lef
set pipe_lib $views/srh_pipe_SS.lib
set threads $::env(ECO_THREADS)
file mkdir $build/reports

set eco_dont_use $::env(ASAP7_DONT_USE)
source flow/eco/kit.tcl
read_kit_liberty flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl

# The top's wires, routing layers and M8 and M9 resistance, with the kit's RC
proc setup_level {} {
  setup_kit $::eco_dont_use
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

# srh_pipe ECO session: the pipe's settings and the updated kit at kit_corners

source flow/srh_pipe/settings.tcl
set start $::env(ECO_START)
set build $::env(ECO_OUT)
file mkdir $build/reports

set eco_dont_use $::env(ASAP7_DONT_USE)
source flow/eco/kit.tcl
read_kit_liberty flow/common/asap7_init.tcl
source flow/srh_pipe/report.tcl

proc setup_level {} {
  setup_kit $::eco_dont_use
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

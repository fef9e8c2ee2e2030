# srh_pipe detailed route

source flow/srh_pipe/settings.tcl
source flow/common/asap7_init.tcl
source flow/srh_pipe/report.tcl

read_db $build/5_1_grt.odb
setup_block

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Detailed route, along the global route's guides; M1 holds the cells' pins
# and is reached for pin access only
detailed_route -droute_end_iter $route_iterations -output_drc [report_file 5_route drc_markers] \
  -verbose 1

set markers [llength [regexp -all -inline -line {^violation type:} [read [open [report_file 5_route drc_markers]]]]]
set text "detailed route: $markers DRC markers after the last iteration"
puts "== 5_route drc\n$text"
set out [open [report_file 5_route drc] w]
puts $out $text
close $out

write_db $build/5_route.odb

# srh_pipe electrical repair and detailed placement

source flow/srh_pipe/settings.tcl
source flow/common/asap7_init.tcl
source flow/srh_pipe/report.tcl

read_db $build/3_1_place_gp.odb
setup_block
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Electrical repair and legal placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks
check_constraints
check_supplies
check_macros

estimate_parasitics -placement
write_db $build/3_place.odb
report_stage 3_place

# Picture of the placed pipe, cells and pins without the supply grid
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build/3_place.png

# Congestion from a global route estimate, not kept in the database
report_congestion 3_place

# srh_pipe global placement and scan chains

source flow/srh_pipe/settings.tcl
source flow/common/asap7_init.tcl
source flow/srh_pipe/report.tcl

read_db $build/2_floorplan.odb
setup_block
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
# Repair in this session stops on a stale pin after the stitch (ORD-2018),
# so the database is written here and legalized in a fresh session.
source flow/srh_pipe/scan_stitch.tcl
estimate_parasitics -placement
write_db $build/3_1_place_gp.odb
report_stage 3_1_place_gp
report_congestion 3_1_place_gp

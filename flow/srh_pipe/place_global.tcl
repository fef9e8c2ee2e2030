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
# Port buffers ahead of placement, so the placer puts each one between its
# pin and its loads. Scan ports are buffered once the chains are stitched.
source flow/srh_pipe/port_buffers.tcl
puts "port buffers: [add_port_buffers * {scan_in* scan_out*}]"

global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
# Repair in this session stops on a stale pin after the stitch (ORD-2018),
# so the database is written here and legalized in a fresh session.
source flow/srh_pipe/scan_stitch.tcl
puts "scan port buffers: [add_port_buffers {scan_in* scan_out*} {}]"
estimate_parasitics -placement
write_db $build/3_1_place_gp.odb
report_stage 3_1_place_gp
report_congestion 3_1_place_gp

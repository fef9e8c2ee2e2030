# srh_slice placement

source flow/srh_slice/settings.tcl
source flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl

read_db $build/2_floorplan.odb
setup_design
read_constraints $flow_sdc

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
source flow/srh_slice/scan_stitch.tcl

estimate_parasitics -placement
write_db $build/3_1_place_gp.odb
report_stage 3_1_place_gp

# Port buffers. scan_en and scan_mode are free in the flow's SDC, so repair
# buffers their nets like any other.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Repeater trees of the list return and table-write buses
source flow/srh_slice/bus_repeaters.tcl

# Electrical repair and legal placement
repair_design
source flow/srh_slice/scan_repeaters.tcl
detailed_placement
optimize_mirroring
run_strict check_placement check_placement -verbose
global_connect

# Checks
check_constraints
check_supplies
check_macros

estimate_parasitics -placement
write_db $build/3_place.odb
report_stage 3_place

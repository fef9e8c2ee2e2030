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
# No optimize_mirroring: in the installed OpenROAD it mirrors a different set
# of cells from one run to the next at the same thread count (8,079 and 8,082
# after the tree in two builds of the same inputs), and its gain here was 0.3%
# of wirelength at placement and 0.4% after the tree.
run_strict check_placement check_placement -verbose
global_connect

# Checks
check_constraints
check_supplies
check_macros

estimate_parasitics -placement
write_db $build/3_place.odb
report_stage 3_place

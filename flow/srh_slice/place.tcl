# srh_slice placement

source flow/srh_slice/settings.tcl
source flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl

read_db $build/2_floorplan.odb
setup_design
read_constraints $func_sdc

# Global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
source flow/srh_slice/scan_stitch.tcl

estimate_parasitics -placement
write_db $build/3_1_place_gp.odb
report_stage 3_1_place_gp

# Port buffers. buffer_ports leaves out the inputs under case analysis.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] \
    -buffer_cell $port_buffer -buffer_name ${port}_buffer
}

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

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

# Port buffers. buffer_ports leaves out the inputs under case analysis.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en scan_mode} {
  insert_buffer -net [[[[ord::get_db_block] findBTerm $port] getNet] getName] \
    -buffer_cell $port_buffer -buffer_name ${port}_buffer
}

# Test enable trees behind the port buffers
source flow/common/fanout_tree.tcl
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findInst ${port}_buffer] findITerm Y]
  set added [fanout_tree [$net getNet] [[ord::get_db] findMaster $test_enable_buffer] $test_enable_fanout]
  puts "$port: $added buffers of $test_enable_buffer, at most $test_enable_fanout loads each"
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

# srh_slice detailed route

source flow/srh_slice/settings.tcl
source flow/srh_slice/settings_cts.tcl
source flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl
set_thread_count $route_threads

read_db $build/5_1_grt.odb
setup_design

# Along the global route's guides. M1 holds the cells' pins and is reached for
# pin access only.
set markers $build/reports/5_route_drc_markers.rpt
detailed_route -droute_end_iter $route_iterations -output_drc $markers -verbose 1

set file [open $markers]
set count [regexp -all -line {^violation type:} [read $file]]
close $file
write_report 5_route drc "detailed route: $count DRC markers after the last iteration"

write_db $build/5_2_route.odb

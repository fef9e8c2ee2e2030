# The top's first detailed route up to its eighth iteration, with a marker
# report after every iteration, to find where the markers sit. On the fourth
# release run's top the eighth was the first stubborn-tile iteration, which
# took 36.5 GB; the diagnosis run was stopped as it began.
#   openroad -threads 12 -exit scripts/route_markers.tcl   (reads build/srh_slice/5_1_grt.odb,
#   writes route_markers.rpt-N.rpt and route_markers.odb in the working folder)
source flow/srh_slice/settings.tcl
source flow/srh_slice/settings_cts.tcl
source flow/srh_slice/init.tcl
set_thread_count $route_threads
read_db $build/5_1_grt.odb
setup_design
detailed_route -droute_end_iter 8 -output_drc route_markers.rpt -drc_report_iter_step 1 -verbose 1
write_db route_markers.odb

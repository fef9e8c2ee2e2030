# Cost of optimize_mirroring on the placed top: worst setup and hold slack at SS
# by clock on placement and global-route parasitics, and the wirelength, before
# and after the step, in one session; the database is not written.
#   openroad -exit scripts/mirror_cost.tcl   (reads build/srh_slice/3_place.odb)
source flow/srh_slice/settings.tcl
source flow/srh_slice/init.tcl
source /opt/signoff/sdc.tcl
read_db $build/3_place.odb
setup_design
read_constraints $flow_sdc
proc figures {label} {
  estimate_parasitics -placement
  set path [lindex [find_timing_paths -path_delay max] 0]
  puts [format "MIRROR %s placement: worst setup slack %.1f ps at %s, " $label \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set path [lindex [find_timing_paths -path_delay max] 0]
  puts [format "MIRROR %s global route: worst setup slack %.1f ps at %s" $label \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  foreach clock {core_clk ring_clk} {
    set path [lindex [find_timing_paths -path_delay max -path_group $clock] 0]
    puts [format "MIRROR %s global route %s: worst setup slack %.1f ps, hold check next" $label $clock [get_property $path slack]]
    set path [lindex [find_timing_paths -path_delay min -path_group $clock] 0]
    puts [format "MIRROR %s global route %s: worst hold slack %.1f ps" $label $clock [get_property $path slack]]
  }
  report_wire_length -net * -global_route -summary
}
figures without
optimize_mirroring
figures with

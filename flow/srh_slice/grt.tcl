# srh_slice global route, and repair on its wires at both corners

source flow/srh_slice/settings.tcl
source flow/srh_slice/settings_cts.tcl
set top_corners {slow SS fast FF}
source flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl
source flow/srh_slice/clock_report.tcl

# The chains are rebalanced in a session of their own, because repair then
# refused the estimate in the same session (EST-0104: the destroyed chain
# nets stay in the estimator's invalid set).
set step $::env(TOP_GRT_STEP)
read_db [expr {$step eq "balance" ? "$build/4_cts.odb" : "$build/5_0_balanced.odb"}]
setup_design
set ::clock_tree_built 1
read_constraints $flow_sdc
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

# Global route, which stops on any overflow
pin_access

# Clock chains balanced again on the routed wires
if {$step eq "balance"} {
  report_congestion 5_0_balance {}
  estimate_parasitics -global_routing
  source flow/srh_slice/clock_chains.tcl
  source flow/srh_slice/clock_rebalance.tcl
  set block [ord::get_db_block]
  rebalance_on_routes
  report_clock_tree 5_0_balanced
  write_db $build/5_0_balanced.odb
  exit
}

report_congestion 5_1_grt_first {}
estimate_parasitics -global_routing
report_clock_tree 5_1_grt_first
report_corner_slack 5_1_grt_first {slow fast}
report_setup 5_1_grt_first

# Repair on the routed estimate, with the margins that the pipe needed between
# this estimate and extraction
repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin \
  -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental
run_strict check_placement check_placement -verbose
global_connect

# Checks
check_constraints
check_supplies
check_macros

estimate_parasitics -global_routing
write_db $build/5_1_grt.odb
report_stage 5_1_grt
report_corner_slack 5_1_grt {slow fast}
report_clock_tree 5_1_grt
report_north_band 5_1_grt

# Detailed routing starts only near timing closure. The scan paths between the
# west edge and the pipes' own chains in the functional mode are the known
# exception: the 390 um to pipe 3 do not fit the pipe's port budget. They stay
# in the reports.
set route_known_misses {u_pipe[0-9]/scan_in*}
for {set chain 0} {$chain < 32} {incr chain} {
  lappend route_known_misses "scan_out\\\[$chain\\\]"
}
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $route_setup_floor] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set known 0
  foreach pattern $route_known_misses {
    set known [expr {$known || [string match $pattern $endpoint]}]
  }
  if {!$known} {
    lappend misses [format "%s %.1f ps" $endpoint [get_property $path slack]]
  }
}
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
if {[llength $misses] || $hold_wns < $route_hold_floor} {
  error [format "global route: %d setup endpoints below %.0f ps (%s), hold WNS %.1f ps" \
    [llength $misses] $route_setup_floor [join [lrange $misses 0 4] ", "] $hold_wns]
}

# Congestion table of a fresh global route, after the gate, since it replaces
# the repaired routes in this session (the database keeps those)
report_congestion 5_1_grt {}

# srh_pipe global route, and repair on its wires at both corners

source flow/srh_pipe/settings.tcl
set pipe_corners {slow SS fast FF}
source flow/srh_pipe/corners.tcl
source flow/srh_pipe/report.tcl

read_db $build/4_cts.odb
setup_block
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment

# Global route, which stops on any overflow
pin_access
report_congestion 5_1_grt_first {}
estimate_parasitics -global_routing
report_corner_slack 5_1_grt_first {slow fast}

# Repair on the routed estimate
# Slews get a margin, because sign-off's extraction read 0.334 ns at FF on a
# long net that this estimate left just under the 0.32 ns limit.
repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# Extraction after detailed routing read the worst port paths 27 ps slower than
# this estimate, so setup is repaired here with that much margin.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

# Checks
check_constraints
check_supplies
check_macros

estimate_parasitics -global_routing
write_db $build/5_1_grt.odb
report_stage 5_1_grt
report_corner_slack 5_1_grt {slow fast}
report_clock_tree 5_1_grt {slow fast}

# Detailed routing starts only near timing closure. The slack is read before
# the congestion report, whose fresh global route is not the one saved (it
# read 32 ps less hold on one rebuild).
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
report_congestion 5_1_grt {}
if {$setup_wns < $route_setup_floor || $hold_wns < $route_hold_floor} {
  error [format "global route: setup WNS %.1f ps, hold WNS %.1f ps, below the floors for detailed routing" \
    $setup_wns $hold_wns]
}

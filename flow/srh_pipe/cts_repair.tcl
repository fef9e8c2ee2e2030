# srh_pipe repair after the clock tree, at the slow and fast corners

source flow/srh_pipe/settings.tcl
set pipe_corners {slow SS fast FF}
source flow/srh_pipe/corners.tcl
source flow/srh_pipe/report.tcl

read_db $build/4_1_cts.odb
setup_block
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer M5

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
report_stage 4_1_cts
report_corner_slack 4_1_cts {slow fast}

# Repair at both corners
repair_design
repair_timing -setup -repair_tns 100

# Hold, with a margin, because hold inside a block reads 4 to 6 ps worse in
# flat timing at the top than in the block alone. Every input bit that meets
# a flop needs about 65 ps at SS against its 0 ps minimum budget, so the
# kit's delay cells, which the platform's *xp* pattern bars, are freed here.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# Legalizing the hold buffers moves cells by up to 20 um, which costs some
# short paths a few ps of hold, so hold is repaired once more.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks
check_constraints
check_supplies
check_macros

estimate_parasitics -placement
write_db $build/4_cts.odb
report_clock_tree 4_cts {slow fast}
report_stage 4_cts
report_corner_slack 4_cts {slow fast}

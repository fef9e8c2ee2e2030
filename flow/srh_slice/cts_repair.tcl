# srh_slice repair after the clock trees, at the slow and fast corners

source flow/srh_slice/settings.tcl
source flow/srh_slice/settings_cts.tcl
set top_corners {slow SS fast FF}
source flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl
source flow/srh_slice/clock_report.tcl

read_db $build/4_1_cts.odb
setup_design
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

# Hold, with a margin for what extraction adds. The kit's delay cells, which
# the platform's *xp* pattern bars, are freed for it.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# Legalizing the hold buffers moves cells, which costs some short paths a few
# ps of hold, so hold is repaired once more.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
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
write_db $build/4_cts.odb
report_clock_tree 4_cts
report_stage 4_cts
report_corner_slack 4_cts {slow fast}

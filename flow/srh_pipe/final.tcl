# srh_pipe fill and final database

source flow/srh_pipe/settings.tcl
source flow/common/asap7_init.tcl
source flow/srh_pipe/report.tcl

read_db $build/5_2_eco.odb
setup_block

# Fill, with the taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose

# Checks
check_supplies
check_macros

# Final views, before any extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/6_final.v
lassign [report_cells 6_final] count area
report_utilization 6_final $area

# Picture of the routed pipe
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build/6_final.png

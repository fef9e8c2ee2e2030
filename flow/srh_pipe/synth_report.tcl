# Cell counts of the synthesized netlist

source flow/srh_pipe/settings.tcl
source flow/common/asap7_init.tcl
source flow/srh_pipe/report.tcl

read_verilog $build/1_synth.v
link_design $design
report_cells 1_synth

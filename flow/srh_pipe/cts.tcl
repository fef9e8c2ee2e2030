# srh_pipe clock tree

source flow/srh_pipe/settings.tcl
set pipe_corners {slow SS fast FF}
source flow/srh_pipe/corners.tcl
source flow/srh_pipe/report.tcl

read_db $build/3_place.odb
setup_block
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Clock wires on M5
set_wire_rc -clock -layer M5

# Clock gates
# ICGx1 drives its branch with a 90 ps slew at SS, which adds a tree level and
# puts the gated flops 40 ps behind the others, so every gate is upsized.
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
  }
}

# Root buffer at the clk pin, so that the port drives no long wire
set port_net [$block findNet clk]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clk_pin_buffer]
set root_net [odb::dbNet_create $block clk_pin]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [ord::microns_to_dbu 2.0]}]
$root setPlacementStatus PLACED

# SRAM clock pins off the tree, since the builder would give them a macro
# tree of their own, clocked well before the flops
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend sram_clocks $iterm
  }
}
estimate_parasitics -placement

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
set_propagated_clock [all_clocks]

# SRAM clocks on the register tree
source flow/srh_pipe/sram_clock.tcl

# Tree cells legal before the repair
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_1_cts {slow fast}

# Scan chains by clock leaf
source flow/srh_pipe/scan_reorder.tcl
estimate_parasitics -placement

# Checks
check_placement -verbose
global_connect
check_supplies
check_macros

# Repair follows in a session of its own, from this database
write_db $build/4_1_cts.odb

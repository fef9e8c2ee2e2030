# ECO of one level (ECO_LEVEL: pipe or top) under the updated kit: repair on
# the extracted wires, legalize, global route

set level $::env(ECO_LEVEL)
set kit_corners {SS SS FF FF}
source flow/eco/${level}_session.tcl
source flow/eco/eco.tcl

read_db $start/6_final.odb
setup_level
set ::clock_tree_built 1
read_constraints $flow_sdc
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
read_kit_spef $build/eco_start.spef

# Start
report_corner_slack eco_start {SS FF}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_start electrical]
remove_fillers
set before [snapshot]

# Barred cells
set swapped [swap_banned]
write_text [report_file eco swapped] [join $swapped \n]
puts "== eco barred cells\n[llength $swapped] swapped"

# Repair. Setup keeps a margin for the few ps that the new cells' wires add
# after routing. Hold keeps the flows' 10 ps, because hold inside the pipe
# reads up to 6 ps worse in flat timing at the top.
set eco_setup_margin 10
set eco_hold_margin 10
set eco_electrical_margin 5
set eco_buffer_percent 5
global_route -start_incremental

# Pipe inputs at the top, whose limit is the pipe model's 150 ps, get a buffer
# at the pin when the slew is within 10% of it. The long bus wires of the
# north band reach that limit with the heavier wires, and buffering the wire
# elsewhere needs estimates that the extracted session does not have.
if {$level eq "top"} {
  set file [open $pipe_lib]
  set found [regexp {max_transition : ([0-9.]+);} [read $file] -> pipe_input_slew]
  close $file
  if {!$found} {
    error "$pipe_lib gives its inputs no max_transition"
  }
  set buffered [buffer_macro_inputs $pipe_master $pipe_input_slew 0.1 BUFx4_ASAP7_75t_R]
  write_text [report_file eco pipe_input_buffers] [join $buffered \n]
  puts "== eco pipe input buffers\n[llength $buffered] pins"
}

repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent $eco_buffer_percent \
  -skip_buffer_removal
unset_dont_use $hold_cells

# Pipe inputs get hold repair without the margin. A hold cell on an input net
# delays every branch of it, and the pipe's timing model then charges that
# delay to the top's setup at the pin: on hdr_valid one HB4xp67 cost the top
# 110 ps at SS. The top's own repair and sign-off still check these paths
# through the model's hold arcs, and flat timing checks them whole. The
# exception stays for the rest of this session, so its last report leaves
# input paths out.
if {$level eq "pipe"} {
  repair_timing -hold -hold_margin 0 -max_buffer_percent $eco_buffer_percent
  set_false_path -hold -from [all_inputs]
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
}
place_changed $before
check_placement -verbose

# The nets of new cells have no extracted wires in this session, so repair
# saw no slew on them: in the slice's ECO an HB4xp67 placed by the hold
# repair drove 62 um of a request net (17.9 fF), 439 ps at SS after routing
# against the 320 ps limit. Every net is now estimated from the placement,
# with the updated kit's wire RC, and repair_design runs once more on that
# estimate, with the margin that the flows keep between an estimate and
# extraction (30%): with the ECO's own 5% margin, this pass found nothing
# to repair on that placement.
estimate_parasitics -placement
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
place_changed $before
check_placement -verbose

# Wires of the changed cells and their neighbours
set changed [changed_cells $before]
lassign [nets_to_reroute $changed $eco_reach] cells nets
set cleared [destroy_wires $nets]
global_route -end_incremental

set text "[change_summary $before]\n[llength $changed] changed cells, $cells with neighbours, [dict size $nets] nets to route again ($cleared had wires)"
puts "== eco changes\n$text"
write_text [report_file eco changes] $text
report_corner_slack eco_repair {SS FF}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco_repair electrical]
write_db $build/5_eco_grt.odb

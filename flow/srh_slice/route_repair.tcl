# srh_slice repair on extracted wires after detailed route (TOP_REPAIR_STEP:
# extract, repair or route)
#
# The top's repair before detailed routing works on global-route estimates,
# with a 30% slew margin and a 20 ps hold margin. Neither held everywhere
# after extraction: in one run the list return into pipe 1 read 161.1 ps at
# SS, against the pipe model's 150 ps, and in another a scan path in the
# arbiter missed hold at FF by 0.9 ps, where no path of the estimate had
# less than 16.8 ps.
# This stage extracts the routed top, puts a buffer at each pipe input whose
# slew is within 5% of that limit, repairs any other slew or load miss,
# setup at SS to 10 ps, and hold at SS and FF with the tree's 10 ps margin,
# and routes the changed nets again. With nothing to change, the routed database goes on as it is.

source flow/srh_slice/settings.tcl
source flow/srh_slice/settings_cts.tcl
if {$::env(TOP_REPAIR_STEP) eq "repair"} {
  set top_corners {slow SS fast FF}
}
source flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl
source flow/eco/eco.tcl

set step $::env(TOP_REPAIR_STEP)
set spef $build/5_2_route.spef

# Extraction in a session of its own, since extraction inside the repair
# session reads other figures than the SPEF written and read back
if {$step eq "extract"} {
  read_db $build/5_2_route.odb
  setup_design
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

if {$step eq "repair"} {
  file delete $build/5_2_repair.odb $build/5_route.odb
  read_db $build/5_2_route.odb
  setup_design
  set ::clock_tree_built 1
  read_constraints $flow_sdc
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file 5_2_route electrical]
  report_corner_slack 5_2_route {slow fast}
  set before [snapshot]

  set file [open $pipe_lib]
  set found [regexp {max_transition : ([0-9.]+);} [read $file] -> pipe_input_slew]
  close $file
  if {!$found} {
    error "$pipe_lib gives its inputs no max_transition"
  }

  # Port registers first, so that the repair below times them on their leaf
  source flow/srh_slice/clock_report.tcl
  source flow/srh_slice/port_registers.tcl
  global_route -start_incremental
  lassign [port_registers_to_mean] moved_clocks lines
  write_text [report_file 5_2_repair port_registers] [join $lines \n]
  puts "== 5_2_repair port registers\n[join $lines \n]"
  set buffered [buffer_macro_inputs $pipe_master $pipe_input_slew 0.05 BUFx4_ASAP7_75t_R]
  write_text [report_file 5_2_repair pipe_input_buffers] [join $buffered \n]
  puts "== 5_2_repair pipe input buffers\n[llength $buffered] pins"
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin $extracted_setup_margin -skip_gate_cloning
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $route_setup_margin \
    -max_buffer_percent $hold_buffer_percent
  report_corner_slack 5_2_repair {slow fast}
  set changed [changed_cells $before]
  if {![llength $changed] && ![dict size $moved_clocks]} {
    global_route -end_incremental
    write_text [report_file 5_2_repair changes] "no change: the routed database goes on as it is"
    puts "== 5_2_repair changes\nnone"
    write_db $build/5_route.odb
    exit
  }
  place_changed $before
  run_strict check_placement check_placement -verbose
  set changed [changed_cells $before]
  lassign [nets_to_reroute $changed $eco_reach] cells nets
  set nets [dict merge $nets $moved_clocks]
  set cleared [destroy_wires $nets]
  global_route -end_incremental
  global_connect
  set text "[change_summary $before]\n[llength $changed] changed cells, $cells with neighbours, [dict size $nets] nets to route again ($cleared had wires)"
  puts "== 5_2_repair changes\n$text"
  write_text [report_file 5_2_repair changes] $text
  write_db $build/5_2_repair.odb
  exit
}

# Detailed route of the changed nets. Pins that an earlier attempt left
# without an access point (DRT-1231) are listed by the make recipe; the nets
# of their cells and of the cells beside them lose their wires too.
set_thread_count $route_threads
read_db $build/5_2_repair.odb
setup_design
set pin_file [report_file 5_2_repair access_pins]
set pins {}
if {[file exists $pin_file]} {
  set file [open $pin_file]
  set pins [split [string trim [read $file]] \n]
  close $file
}
set cells {}
foreach pin $pins {
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "DRT-1231 pin $pin is not in the database"
  }
  lappend cells [$iterm getInst]
}
lassign [nets_to_reroute $cells $eco_reach 0] count nets
puts "== 5_2_repair access pins\n[llength $pins] pins from earlier attempts, [destroy_wires $nets] nets of $count cells cleared"

set markers $build/reports/5_2_repair_drc_markers.rpt
detailed_route -droute_end_iter $route_iterations -output_drc $markers -verbose 1
set file [open $markers]
set count [regexp -all -line {^violation type:} [read $file]]
close $file
write_report 5_2_repair drc "detailed route after the repair: $count DRC markers after the last iteration"
if {$count} {
  error "detailed route after the repair: $count DRC markers after the last iteration"
}
write_db $build/5_route.odb

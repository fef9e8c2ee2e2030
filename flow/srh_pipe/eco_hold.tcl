# srh_pipe hold ECO on the routed database, against extracted wires

source flow/srh_pipe/settings.tcl
set pipe_corners {slow SS fast FF}
source flow/srh_pipe/corners.tcl
source flow/srh_pipe/report.tcl

# Extraction gets a session of its own, because the repair session must keep
# the router's wires exactly as they were written.
set step $::env(PIPE_ECO_STEP)

# Detailed route of the repaired database, in a session of its own. The
# router stops on a pin without an access point (DRT-1231), and a second
# detailed route in the same session then stalled at 188 markers on wires
# it had never touched, so the make recipe reads the pin from the log, puts
# it on a list and runs this step again: the nets of the listed pins' cells
# and of the cells beside them lose their wires before the route.
if {$step eq "route"} {
  read_db $build/5_2_eco_repair.odb
  setup_block
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set reach [ord::microns_to_dbu 0.5]
  set pin_file [report_file 5_2_eco access_pins]
  set pins {}
  if {[file exists $pin_file]} {
    set file [open $pin_file]
    set pins [split [string trim [read $file]] \n]
    close $file
  }
  # The log prints each pin as the database names it, with the brackets of
  # a flop's name escaped, so it is looked up as printed.
  set cleared [dict create]
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "hold ECO: pin $pin of DRT-1231 is not in the database"
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set cells [list $inst]
    foreach other [dict get $rows [$box yMin]] {
      set near [$other getBBox]
      if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach} {
        lappend cells $other
      }
    }
    foreach cell $cells {
      foreach other_iterm [$cell getITerms] {
        set net [$other_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          dict set cleared [$net getName] 1
        }
      }
    }
  }
  puts "== 5_2_eco access pins\n[llength $pins] pins from earlier attempts, [dict size $cleared] nets cleared"
  detailed_route -droute_end_iter $route_iterations \
    -output_drc [report_file 5_2_eco drc_markers] -verbose 1
  check_placement -verbose
  global_connect
  set file [open [report_file 5_2_eco repair_cells]]
  set text [string trim [read $file]]
  close $file
  set markers [llength [regexp -all -inline -line {^violation type:} [read [open [report_file 5_2_eco drc_markers]]]]]
  append text "\n[llength $pins] pins without an access point in earlier attempts"
  append text "\ndetailed route: $markers DRC markers after the last iteration"
  set out [open [report_file 5_2_eco summary] w]
  puts $out $text
  close $out
  if {$markers} {
    error "hold ECO: $markers DRC markers after detailed routing"
  }
  write_db $build/5_2_eco.odb
  exit
}

read_db $build/5_route.odb
setup_block
set ::clock_tree_built 1
read_constraints $flow_sdc
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/5_2_eco.spef
  exit
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_2_eco.spef
}
report_corner_slack 5_2_eco_before {slow fast}
set block [ord::get_db_block]

# Hold repair
# Extraction takes about 7 ps of hold from the global-route estimate that the
# first repair worked to, and hold inside the pipe reads a few ps worse in flat
# timing, so the endpoints under the ECO margin are repaired again on the
# extracted wires. Only the new cells may move.
set eco_hold_margin 10
set eco_buffer_percent 5
set eco_input_hold_margin 5
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
unset_dont_use $hold_cells

# Paths from the inputs get a margin of 5 ps only: with none, the sign-off
# of the release run of 67bbefc read -2.3 ps at FF from tw_data[50] into
# u_sid_table.write_data[50]. A hold cell on an input net delays
# every branch of it, and the timing model charges that to the top's setup at
# the pin (an HB4xp67 on hdr_valid, 110 ps at SS). The top's repair checks
# these paths through the model's hold arcs. The exception stays for the rest
# of this session, whose last report therefore leaves input paths out.
repair_timing -hold -hold_margin $eco_input_hold_margin -max_buffer_percent $eco_buffer_percent
set_false_path -hold -from [all_inputs]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell that abuts a locked flop left its SE pin without an access point
# (DRT-1231) on an earlier layout, so new cells keep a site clear each side.
set_placement_padding -masters $hold_cells -left 1 -right 1
detailed_placement
set_placement_padding -masters $hold_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new or resized cells lose their wires and are routed again, and so
# do the signal nets of the cells beside them, because a new cell that abuts
# a pin can leave it without an access point (DRT-1231) on a net that the
# repair never touched.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    if {[lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]} {
      continue
    }
    incr resized
  } else {
    incr added
  }
  lappend changed $inst
}
set reach [ord::microns_to_dbu 0.5]
set rows [dict create]
foreach inst [$block getInsts] {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set rerouted [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  dict set rerouted [$inst getName] $inst
  if {![dict exists $rows [$box yMin]]} {
    continue
  }
  foreach other [dict get $rows [$box yMin]] {
    set near [$other getBBox]
    if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach} {
      dict set rerouted [$other getName] $other
    }
  }
}
set touched {}
dict for {name inst} $rerouted {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set text "hold ECO: $added cells added, $resized resized, [dict size $rerouted] cells with [dict size $touched] nets routed again"
puts "== 5_2_eco cells\n$text"
global_route -end_incremental
set out [open [report_file 5_2_eco repair_cells] w]
puts $out $text
close $out
write_db $build/5_2_eco_repair.odb
exit


# srh_pipe hold ECO on the routed database, against extracted wires

source flow/srh_pipe/settings.tcl
set pipe_corners {slow SS fast FF}
source flow/srh_pipe/corners.tcl
source flow/srh_pipe/report.tcl

# Extraction gets a session of its own, because the repair session must keep
# the router's wires exactly as they were written.
set step $::env(PIPE_ECO_STEP)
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
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
unset_dont_use $hold_cells

# Paths from the inputs get no margin. A hold cell on an input net delays
# every branch of it, and the timing model charges that to the top's setup at
# the pin (an HB4xp67 on hdr_valid, 110 ps at SS). The top's repair checks
# these paths through the model's hold arcs. The exception stays for the rest
# of this session, whose last report therefore leaves input paths out.
repair_timing -hold -hold_margin 0 -max_buffer_percent $eco_buffer_percent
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

# The router stops on a pin without an access point. The nets of that pin's
# cell lose their wires too, and the route starts again.
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $route_iterations \
    -output_drc [report_file 5_2_eco drc_markers] -verbose 1} result]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$attempt >= 2 || ![llength $pins]} {
    error "hold ECO: detailed route: $result"
  }
  foreach {match pin} $pins {
    set name [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "hold ECO: no cell $name for $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "hold ECO: wires of $name removed after DRT-1231"
  }
}
check_placement -verbose
global_connect

set markers [llength [regexp -all -inline -line {^violation type:} [read [open [report_file 5_2_eco drc_markers]]]]]
append text "\ndetailed route: $markers DRC markers after the last iteration"
set out [open [report_file 5_2_eco summary] w]
puts $out $text
close $out
if {$markers} {
  error "hold ECO: $markers DRC markers after detailed routing"
}
write_db $build/5_2_eco.odb

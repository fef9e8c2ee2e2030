# Reports on the placed top

source flow/srh_slice/settings.tcl
source flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl

read_db $build/3_place.odb
setup_design
read_constraints $func_sdc

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pipe_master} {
    set band_low [[$inst getBBox] yMax]
    break
  }
}
set band_high [$core yMax]

# Picture of the placed top, rendered off screen
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} doc/images/srh_slice_place.png

# Global route estimate, not kept in the database
global_route -allow_congestion -verbose
set segments $build/reports/3_place_segments.txt
grt::write_segments $segments

# North band: at cuts every 2 um along the band, the share of each layer's
# tracks that the routes take across it (east-west layers), and across
# horizontal cuts every 2 um up the band (north-south layers).
set usage [dict create]
set step [ord::microns_to_dbu 2.0]
set file [open $segments]
while {[gets $file line] >= 0} {
  if {[llength $line] != 6} {
    continue
  }
  lassign $line x1 y1 layer x2 y2 other
  if {$layer ne $other || ($x1 == $x2 && $y1 == $y2)} {
    continue
  }
  if {$y1 == $y2} {
    if {$y1 < $band_low || $y1 > $band_high} {
      continue
    }
    set from [expr {min($x1, $x2)}]
    set to [expr {max($x1, $x2)}]
    for {set cut [expr {($from / $step + 1) * $step}]} {$cut <= $to} {incr cut $step} {
      dict incr usage $layer,$cut
    }
  } else {
    set from [expr {max(min($y1, $y2), $band_low)}]
    set to [expr {min(max($y1, $y2), $band_high)}]
    for {set cut [expr {($from / $step + 1) * $step}]} {$cut <= $to} {incr cut $step} {
      dict incr usage $layer,v$cut
    }
  }
}
close $file

set lines [list [format "north band y %.3f to %.3f um" [ord::dbu_to_microns $band_low] \
  [ord::dbu_to_microns $band_high]]]
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set tracks 0
  if {$horizontal} {
    foreach y [$grid getGridY] {
      incr tracks [expr {$y >= $band_low && $y <= $band_high}]
    }
  } else {
    foreach x [$grid getGridX] {
      incr tracks [expr {$x >= [$core xMin] && $x <= [$core xMax]}]
    }
  }
  set counts {}
  dict for {key count} $usage {
    lassign [split $key ,] name cut
    if {$name eq $layer && [string match v* $cut] != $horizontal} {
      lappend counts $count
    }
  }
  set peak [expr {[llength $counts] ? max(0, [tcl::mathfunc::max {*}$counts]) : 0}]
  set mean [expr {[llength $counts] ? [tcl::mathop::+ {*}$counts] / double([llength $counts]) : 0}]
  lappend lines [format "%s %-5s %5d tracks, routes across a cut: mean %7.1f (%4.1f%%), peak %5d (%4.1f%%)" \
    $layer [expr {$horizontal ? "east" : "north"}] $tracks $mean [expr {100.0 * $mean / $tracks}] \
    $peak [expr {100.0 * $peak / $tracks}]]
}
write_report 3_place congestion [join $lines \n]

# Setup at SS on the global-route parasitics
estimate_parasitics -global_routing
report_setup 3_place_grt 10

# List return (the return register to the pipes' lst_ pins) and requests
# (the pipes' req_ pins to the queues)
set pipes [lsort [lmap cell [get_cells * -filter "ref_name == $pipe_master"] {get_full_name $cell}]]
proc bus_pins {pipe prefix} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $pipe]] {
    if {[string match "$pipe/$prefix*" [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc bus_slack {} {
  set lines {}
  foreach pipe $::pipes {
    foreach prefix {lst_ req_} {
      set path [find_timing_paths -through [bus_pins $pipe $prefix] -path_delay max]
      set slack [get_property $path slack]
      lappend lines [format "%-8s %-4s %7.1f ps  %s -> %s" $pipe $prefix $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $lines
}

set lines [list "setup slack at SS, global-route parasitics" {*}[bus_slack]]

# The kit update raises M4 capacitance by 12%; est holds it in F/m, set_layer_rc
# takes the session's units (fF/um and kohm/um).
set m4 [[ord::get_db_tech] findLayer M4]
set scene [sta::cmd_scene]
set m4_cap [expr {[est::layer_capacitance $m4 $scene] * 1e9}]
set m4_res [expr {[est::layer_resistance $m4 $scene] * 1e-9}]
set_layer_rc -layer M4 -resistance $m4_res -capacitance [expr {$m4_cap * $m4_cap_scale}]
estimate_parasitics -global_routing
lappend lines "" [format "with M4 capacitance %.4f fF/um (x %.2f)" [expr {$m4_cap * $m4_cap_scale}] \
  $m4_cap_scale] {*}[bus_slack]
lappend lines [format "setup at SS, whole design: WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
write_report 3_place buses [join $lines \n]
sta::redirect_file_begin $build/reports/3_place_buses_m4_paths.txt
foreach prefix {lst_ req_} {
  set pins {}
  foreach pipe $pipes {
    lappend pins {*}[bus_pins $pipe $prefix]
  }
  report_checks -through $pins -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

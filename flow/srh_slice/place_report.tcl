# Reports on the placed top

source flow/srh_slice/settings.tcl
source flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl

read_db $build/3_place.odb
setup_design
read_constraints $flow_sdc

# Picture of the placed top, rendered off screen
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} doc/images/srh_slice_place.png

# Global route estimate, not kept in the database
global_route -allow_congestion -verbose
report_north_band 3_place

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

# List return and requests of the flat slice, after flat_session.tcl. Figures
# go out on lines that start with FLAT, in ps.

# Fault for the fail-once test: the driver of pipe 1's lst_valid made 50
# times slower (this OpenSTA has no set_annotated_delay)
if {[info exists inject_fault]} {
  set net [get_nets -of_objects [get_pins u_pipe1/lst_valid]]
  foreach pin [sta::net_connected_pins_sorted $net] {
    if {![get_property $pin is_hierarchical] && ![get_property $pin is_port]
        && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set_timing_derate -late -cell_delay 50 $cell
      puts "FLAT fault [get_full_name $cell] late derate 50"
    }
  }
}

# Bus nets that neither SPEF annotated
set bare {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
foreach line [split $unannotated \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict set bare $name 1
  }
}

set all_pins {}
foreach instance $pipe_instances {
  foreach bus {lst_ req_} {
    set pins [get_pins $instance/${bus}*]
    if {![llength $pins]} {
      error "$instance has no $bus pins"
    }
    lappend all_pins {*}$pins
    set missing 0
    foreach pin $pins {
      set found 0
      foreach net [get_nets -of_objects $pin] {
        foreach leaf [sta::net_connected_pins_sorted $net] {
          if {[dict exists $bare [get_full_name $leaf]]} {
            set found 1
          }
        }
      }
      incr missing $found
    }
    puts "FLAT unannotated $instance $bus $missing of [llength $pins] pins"

    # Worst setup and hold through the pins
    foreach {check side} {setup max hold min} {
      set path [find_timing_paths -through $pins -path_delay $side]
      if {$path eq ""} {
        puts "FLAT bus $instance $bus $check none"
        continue
      }
      puts "FLAT bus $instance $bus $check [format %.1f [get_property $path slack]]\
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
  }
}

# Worst paths of both buses
foreach {check side} {setup max hold min} {
  report_checks -through $all_pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $run_dir/${check}_bus.rpt
}
puts "FLAT end"

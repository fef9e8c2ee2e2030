# Port timing of srh_slice, flat after flat_session.tcl or through the slice's Liberty model.
# Figures go out on lines that start with FLAT, in ps.

# No path reads INF. Anything else that is not a number goes out as it
# is, for the caller to reject.
proc figure {value} {
  if {$value in {INF -INF}} {
    return none
  }
  if {[string is double -strict $value]} {
    return [expr {abs($value) > 1e20 ? "none" : [format %.2f $value]}]
  }
  return [expr {$value eq "" ? "empty" : [string map {" " _} $value]}]
}

# Model design
if {$compare_side eq "model"} {
  suppress_msg 1212
  foreach library $libraries {
    read_liberty $library
  }
  read_liberty $slice_lib
  if {$slice_early_lib ne ""} {
    read_liberty -min $slice_early_lib
  }
  read_verilog $wrapper
  link_design $wrapper_top

  # Lookups of objects inside the slice find nothing here. A command that
  # makes one is left out, because the model was characterised under it.
  foreach command {get_pins get_cells get_nets} {
    rename $command model_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [model_COMMAND -quiet {*}$args]
      if {$found eq ""} {
        return -code error "inside the slice: COMMAND $args"
      }
      return $found
    }]
  }

  # A budget against the layout's mean clock arrival becomes a budget on
  # the clock itself, moved by the flat session's arrival at the same
  # register: late for -max, early for -min.
  proc model_at_mean_arrival {clock} {
    if {![dict exists $::flat_arrivals $clock]} {
      error "no flat clock arrival for $clock"
    }
    return [list -clock $clock -flat_reference $clock]
  }

  proc model_port_delay {command sign arguments} {
    set index [lsearch -exact $arguments -flat_reference]
    if {$index < 0} {
      return [uplevel #0 [list model_$command {*}$arguments]]
    }
    set clock [lindex $arguments [expr {$index + 1}]]
    set arguments [lreplace $arguments $index [expr {$index + 1}]]
    set options {}
    set positional {}
    set sides {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -clock - -reference_pin {
          lappend options $word [lindex $arguments [incr i]]
        }
        -max - -min {
          lappend sides [string range $word 1 end]
        }
        -clock_fall {
          error "$command: -clock_fall with a mean-arrival budget"
        }
        default {
          if {[string match -* $word] && ![string is double -strict $word]} {
            lappend options $word
          } else {
            lappend positional $word
          }
        }
      }
    }
    if {[llength $positional] != 2} {
      error "$command: cannot read the delay of '$arguments'"
    }
    lassign $positional delay objects
    if {$sides eq ""} {
      set sides {max min}
    }
    foreach side $sides {
      set moved [expr {$delay + $sign * [dict get $::flat_arrivals $clock $side]}]
      uplevel #0 [list model_$command {*}$options -$side $moved $objects]
      puts "FLAT moved $command $clock $side $delay $moved"
    }
  }

  rename set_input_delay model_set_input_delay
  rename set_output_delay model_set_output_delay
  proc set_input_delay {args} {
    model_port_delay set_input_delay 1 $args
  }
  proc set_output_delay {args} {
    model_port_delay set_output_delay -1 $args
  }

  # The SDC, a command at a time
  set file [open $sdc]
  set text [read $file]
  close $file
  set commands {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[regexp {(^|[^\\])(\\\\)*\\$} $line] || ![info complete $command]} {
      continue
    }
    if {[string trim $command] ne ""} {
      lappend commands $command
    }
    set command ""
  }
  if {[string trim $command] ne ""} {
    error "incomplete command at the end of $sdc"
  }

  set ::clock_tree_built 1
  set skipped 0
  foreach command $commands {
    if {[catch {uplevel #0 $command} message]} {
      if {![string match "inside the slice: *" $message]} {
        error "$sdc: $message"
      }
      incr skipped
      puts "FLAT skipped [regsub -all {\s+} [string map [list \\\n { }] [string trim $command]] { }]"
    }
    if {[info procs ::at_mean_arrival] ne ""
        && [info body ::at_mean_arrival] ne [info body model_at_mean_arrival]} {
      proc ::at_mean_arrival {clock} [info body model_at_mean_arrival]
      proc ::mean_clock_arrival {args} {
        error "mean_clock_arrival has no model counterpart"
      }
    }
  }
  puts "FLAT sdc commands [llength $commands] skipped $skipped"
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}

# Flat clock arrival at each budget's register
if {$compare_side eq "flat"} {
  set references 0
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]*),(.*)$} $key -> clock label
    set pin $::clock_arrival::chosen($key)
    puts "FLAT reference $clock $label max [figure [get_property $pin arrival_max_rise]]\
      min [figure [get_property $pin arrival_min_rise]]"
    incr references
  }
  puts "FLAT references $references"
}

# Clock sources
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
puts "FLAT clocks [lsort -unique $clock_ports]"

# Every port
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    puts "FLAT constant $name $value"
    puts "FLAT port $name in none none [figure [get_property $port slew_max]]"
    continue
  }
  puts "FLAT port $name in [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]\
    [figure [get_property $port slew_max]]"
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  set late [lmap edge {rise fall} {figure [get_property $pin arrival_max_$edge]}]
  set early [lmap edge {rise fall} {figure [get_property $pin arrival_min_$edge]}]
  puts "FLAT port $name out [figure [get_property $port slack_max]] [figure [get_property $port slack_min]]\
    $late $early"
}

# Budget probes: the launch or capture clock and external delay of one
# path a port, read back from its report
set index 0
foreach name $probe_ports {
  set port [get_ports $name]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set report $run_dir/probe_${index}_$side.rpt
    report_checks $direction $port -path_delay $side -format full -digits 2 > $report
    puts "FLAT probe $name $side $report"
  }
  incr index
}
puts "FLAT end"

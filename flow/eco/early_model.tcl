# Early companions, derated checks and carried path bounds for write_timing_model libraries

# The writer builds each clock-to-output arc from the latest path alone, so a
# model read for hold gives a short path's output too late. The early copy
# takes its clock-to-output tables from the earliest arrival at each output's
# driver, measured at every load of the table's index, without derate and
# from an ideal clock edge, so it errs early. We measure at the driver
# because OpenSTA gives the wire to a top-level port a delay (14.6 ps on the
# pipe's hdr_ready) that flat timing does not see.

# The index of every clock-to-output delay table in a library text
proc clock_output_loads {lines} {
  set loads {}
  set type ""
  set table 0
  foreach line $lines {
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
      set table 1
    } elseif {$table && [regexp {^\s*index_1\("([^"]*)"\);} $line -> index]} {
      if {$type eq "rising_edge"} {
        foreach value [split $index ,] {
          lappend loads [string trim $value]
        }
      }
      set table 0
    }
  }
  return [lsort -unique -real $loads]
}

proc early_arrivals {lib} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set loads [clock_output_loads $lines]
  if {[llength $loads] == 0} {
    error "early_arrivals: $lib has no clock-to-output table"
  }
  unset_timing_derate
  set arrivals [dict create]
  foreach load $loads {
    set_load $load [all_outputs]
    foreach clock [get_clocks *] {
      set sources [get_property $clock sources]
      if {[llength $sources] != 1} {
        error "early_arrivals: clock [get_name $clock] has [llength $sources] source pins"
      }
      set related [get_full_name $sources]
      foreach rf {rise fall} {
        foreach path_end [find_timing_paths -from $clock -path_delay min -${rf}_to [all_outputs] \
                            -group_path_count 1000000 -endpoint_path_count 1] {
          set port [get_full_name [get_property $path_end endpoint]]
          set driver [lindex [get_property $path_end points] end-1]
          set driver_pin [get_property $driver pin]
          if {[get_property $driver_pin direction] ne "output"} {
            error "early_arrivals: [get_full_name $driver_pin] before $port is no driver"
          }
          dict set arrivals $related $port $rf $load [get_property $driver arrival]
        }
      }
    }
  }
  if {[dict size $arrivals] == 0} {
    error "early_arrivals: no clocked path reaches an output"
  }
  puts "early_arrivals: [llength $loads] loads from [lindex $loads 0] to [lindex $loads end] fF"
  return $arrivals
}

proc write_early_model {late early arrivals} {
  set file [open $late]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  set measured 0
  set kept 0
  set after_late 0
  set largest 0.0
  set largest_at ""
  foreach line $lines {
    if {[regexp {^library \((\S+)\)(.*)$} $line -> name rest]} {
      set line "library (${name}_early)$rest"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> name]} {
      set table [expr {$name eq "cell_rise" ? "rise" : "fall"}]
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> values]} {
      set index {}
      foreach value [split $values ,] {
        lappend index [string trim $value]
      }
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      if {$type eq "rising_edge"} {
        set late_values [split $values ,]
        if {[llength $late_values] != [llength $index]} {
          error "write_early_model: $pin $table has [llength $late_values] values on [llength $index] loads"
        }
        set found 1
        foreach load $index {
          if {![dict exists $arrivals $related $pin $table $load]} {
            set found 0
          }
        }
        if {$found} {
          set early_values {}
          foreach load $index value $late_values {
            set arrival [dict get $arrivals $related $pin $table $load]
            set gap [expr {[string trim $value] - $arrival}]
            if {$gap < 0.0} {
              incr after_late
            }
            if {$gap > $largest} {
              set largest $gap
              set largest_at "$pin $table at $load fF"
            }
            lappend early_values [format %.5f $arrival]
          }
          set line "$head[join $early_values ,]$tail"
          incr measured
        } else {
          incr kept
        }
      }
      set table ""
    }
    lappend out $line
  }
  if {$measured == 0} {
    error "write_early_model: no clock-to-output table of $late matched an output path"
  }
  set file [open $early w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "write_early_model: $early, $measured clock-to-output tables measured, the earliest\
    [format %.1f $largest] ps before the late table ($largest_at), $kept without a path kept as they are,\
    $after_late values above the late table's"
}

# The writer sets the derates aside, and a consumer's derate never reaches a
# check. Each input's setup and hold are raised by the loss of its port's
# worst slack, from an input delay of 0, once the constraints' derates are
# applied. The library is rewritten in place.
proc derate_checks {lib sdc} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file

  # Inputs with checks, and the clock of each related pin
  set clock_of [dict create]
  foreach clock [get_clocks *] {
    dict set clock_of [get_full_name [get_property $clock sources]] $clock
  }
  set checked [dict create]
  set pin ""
  set related ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line]} {
      if {![dict exists $clock_of $related]} {
        error "derate_checks: $pin is checked against $related, which has no clock"
      }
      dict set checked $pin $related
    }
  }
  if {[dict size $checked] == 0} {
    error "derate_checks: $lib has no setup or hold check"
  }
  dict for {pin related} $checked {
    unset_input_delay [get_ports $pin]
    set_input_delay 0 -clock [dict get $clock_of $related] [get_ports $pin]
  }

  # Worst slack of each input, transition and check, with and without derate
  set derates 0
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_timing_derate\M} $line]} {
      uplevel #0 $line
      incr derates
    }
  }
  close $file
  if {$derates == 0} {
    error "derate_checks: $sdc sets no derate"
  }
  set slacks [dict create]
  foreach pass {derated plain} {
    if {$pass eq "plain"} {
      unset_timing_derate
    }
    dict for {pin related} $checked {
      set port [get_ports $pin]
      foreach rf {rise fall} {
        foreach delay {max min} {
          set slack [get_property $port slack_${delay}_$rf]
          if {[string is double -strict $slack] && abs($slack) < 1e20} {
            dict set slacks $pin $rf $delay $pass $slack
          }
        }
      }
    }
  }

  # The library with each loss added
  set out {}
  set pin ""
  set table ""
  set type ""
  set changed 0
  set kept 0
  set largest 0.0
  set largest_at ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set table ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> name]} {
      set table $name
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      if {$type in {setup_rising hold_rising}} {
        set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
        if {[dict exists $slacks $pin $table $delay derated] && [dict exists $slacks $pin $table $delay plain]} {
          set loss [expr {[dict get $slacks $pin $table $delay plain] - [dict get $slacks $pin $table $delay derated]}]
          if {$loss < 0.0} {
            set loss 0.0
          }
          set raised {}
          foreach value [split $values ,] {
            lappend raised [format %.5f [expr {[string trim $value] + $loss}]]
          }
          set line "$head[join $raised ,]$tail"
          incr changed
          if {$loss > $largest} {
            set largest $loss
            set largest_at "$pin $table $type"
          }
        } else {
          incr kept
        }
      }
      set table ""
    }
    lappend out $line
  }
  if {$changed == 0} {
    error "derate_checks: no check of $lib matched a path"
  }
  set file [open $lib w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "derate_checks: $lib, $changed checks raised by the derates of $sdc, largest by\
    [format %.1f $largest] ps ($largest_at), $kept without a path kept as they are"
}

# The writer times an input bounded by set_max_delay -ignore_clock_latency as
# a setup check against its clock, so a chip would be asked for the clock
# period less the internal clock latency instead of the bound (the resets:
# 1000 ps to the first synchronizer stage, against a 1000 ps clk and a
# 4000 ps ring_clk period). Each such input's setup constraint is replaced
# by the period less its slack under the bound, measured with the
# constraints' derates, from an input delay of 0 and with no clock
# uncertainty: a chip that times the pin against the related clock's edge at
# the slice's clock pin, at that period, then has the bound's slack less its
# own uncertainty. The library is rewritten in place.
proc carry_path_bounds {lib sdc} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file

  # Inputs with a setup check, and the clock of each related pin
  set clock_of [dict create]
  foreach clock [get_clocks *] {
    dict set clock_of [get_full_name [get_property $clock sources]] $clock
  }
  set checked [dict create]
  set pin ""
  set related ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type : setup_rising;} $line]} {
      if {![dict exists $clock_of $related]} {
        error "carry_path_bounds: $pin is checked against $related, which has no clock"
      }
      dict set checked $pin $related
    }
  }

  # The bounds on inputs, and the SDC's derates and uncertainties, a command at a time
  set file [open $sdc]
  set text [string map [list \\\n " "] [read $file]]
  close $file
  set bounds [dict create]
  set derates {}
  set uncertainties {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_timing_derate\M} $line]} {
      lappend derates $line
    } elseif {[regexp {^\s*set_clock_uncertainty\M} $line]} {
      lappend uncertainties $line
    } elseif {[regexp {^\s*set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([^\]\}]+?)\}?\]} \
                 $line -> bound port]} {
      if {![dict exists $checked $port]} {
        error "carry_path_bounds: $port has a bound in $sdc and no setup check in $lib"
      }
      dict set bounds $port [dict create bound $bound]
    }
  }
  if {[dict size $bounds] == 0} {
    error "carry_path_bounds: $sdc bounds no input with set_max_delay -ignore_clock_latency"
  }
  if {[llength $derates] == 0 || [llength $uncertainties] == 0} {
    error "carry_path_bounds: $sdc sets no derate or no clock uncertainty"
  }

  # Slack under each bound, derated, without uncertainty, from an input delay of 0
  foreach line $derates {
    uplevel #0 $line
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set constraints [dict create]
  dict for {port entry} $bounds {
    set clock [dict get $clock_of [dict get $checked $port]]
    set period [get_property $clock period]
    unset_input_delay [get_ports $port]
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach rf {rise fall} {
      set slack [get_property [get_ports $port] slack_max_$rf]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        error "carry_path_bounds: $port has no $rf path under its bound"
      }
      dict set constraints $port $rf [expr {$period - $slack}]
    }
    puts "carry_path_bounds: $port bound [dict get $entry bound] ps, [get_name $clock] period $period ps,\
      slack under the bound [format %.2f [expr {$period - [dict get $constraints $port rise]}]] ps rise,\
      [format %.2f [expr {$period - [dict get $constraints $port fall]}]] ps fall"
  }
  foreach line $uncertainties {
    uplevel #0 $line
  }
  unset_timing_derate

  # The library with each bounded input's setup constraints replaced
  set out {}
  set pin ""
  set type ""
  set table ""
  set changed [dict create]
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set table ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> name]} {
      set table $name
    } elseif {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      if {$type eq "setup_rising" && [dict exists $constraints $pin]} {
        set value [format %.5f [dict get $constraints $pin $table]]
        set old [split $values ,]
        puts "carry_path_bounds: $pin $table setup [string trim [lindex $old 0]] -> $value ps"
        set line "$head[join [lrepeat [llength $old] $value] ,]$tail"
        dict set changed $pin $table 1
      }
      set table ""
    }
    lappend out $line
  }
  dict for {port entry} $bounds {
    foreach rf {rise fall} {
      if {![dict exists $changed $port $rf]} {
        error "carry_path_bounds: no $rf setup constraint of $port in $lib"
      }
    }
  }
  set file [open $lib w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "carry_path_bounds: $lib, [dict size $bounds] bounded inputs carried ([join [dict keys $bounds] {, }])"
}

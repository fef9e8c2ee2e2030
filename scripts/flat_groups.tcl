# Worst paths of the list return, the requests and the segment select in each
# pipe, and the worst of the rest; sourced after flat_session.tcl

proc worst {side args} {
  set found ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
      set found $path
    }
  }
  return $found
}

proc emit {group scope check path} {
  if {$path eq ""} {
    puts "FLAT group $group $scope $check none"
    return
  }
  puts "FLAT group $group $scope $check [format %.1f [get_property $path slack]]\
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
}

# D pins of the segment unit's registers, E3 apart
set select [dict create]
set segment [dict create]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  if {[regexp {^(u_pipe[0-3])/u_segment\.(e3_)?} [get_full_name $pin] -> instance stage]} {
    if {$stage ne ""} {
      dict lappend select $instance $pin
    } else {
      dict lappend segment $instance $pin
    }
  }
}

# Groups, by pipe
foreach instance $pipe_instances {
  if {![dict exists $select $instance] || ![dict exists $segment $instance]} {
    error "no segment unit registers in $instance"
  }
  set list_pins [get_pins $instance/lst_*]
  set request_pins [get_pins $instance/req_*]
  foreach {check side} {setup max hold min} {
    emit list $instance $check [worst $side -through $list_pins]
    emit request $instance $check [worst $side -through $request_pins]
    emit select $instance $check [worst $side -to [dict get $select $instance]]
    emit segment $instance $check [worst $side -to [dict get $segment $instance]]
  }
}

# A path crosses the list or request bus where it steps into or out of a pipe
# on a net that the pipe names lst_ or req_ (the port net of its pin buffer).
proc on_bus {path} {
  set previous ""
  set previous_pin ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set level [expr {[regexp {^(u_pipe[0-3])/} [get_full_name $pin] -> instance] ? $instance : "top"}]
    if {$previous ne "" && $level ne $previous} {
      foreach side [list $pin $previous_pin] {
        set net [get_nets -quiet -of_objects $side]
        if {$net ne "" && [regexp {^u_pipe[0-3]/(lst_|req_)} [get_full_name $net]]} {
          return 1
        }
      }
    }
    set previous $level
    set previous_pin $pin
  }
  return 0
}

proc in_segment {path} {
  set pin [get_property $path endpoint]
  expr {[get_property $pin lib_pin_name] eq "D" && [regexp {^u_pipe[0-3]/u_segment\.} [get_full_name $pin]]}
}

# Worst path outside the groups
foreach {check side} {setup max hold min} {
  set ranked {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 400 -endpoint_path_count 1] {
    lappend ranked [list [get_property $path slack] $path]
  }
  set found ""
  set skipped 0
  foreach pair [lsort -real -index 0 $ranked] {
    set path [lindex $pair 1]
    if {[in_segment $path] || [on_bus $path]} {
      incr skipped
      continue
    }
    set found $path
    break
  }
  puts "FLAT skipped $check $skipped"
  emit rest all $check $found
}
puts "FLAT groups end"

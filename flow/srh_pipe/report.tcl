# Stage reports

proc cell_class {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob $name {
    TAPCELL* { return tap }
    FILLER* - DECAP* { return fill }
    TIEHI* - TIELO* { return tie }
    SDF* { return scan_flop }
    DFF* { return flop }
    DHL* - DLL* { return latch }
    ICG* { return clock_gate }
    BUF* - HB* { return buffer }
    INV* - CKINV* { return inverter }
    default { return logic }
  }
}

proc report_file {stage name} {
  file mkdir $::build/reports
  return $::build/reports/${stage}_$name.txt
}

proc report_cells {stage} {
  set count [dict create]
  set area [dict create]
  set vt_count [dict create]
  foreach class {logic inverter buffer flop scan_flop latch clock_gate tie tap fill macro} {
    dict set count $class 0
    dict set area $class 0.0
  }
  foreach vt {L R SL} {
    dict set vt_count $vt 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    dict incr count $class
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set area $class [expr {[dict get $area $class] + $size}]
    if {$class ni {tap fill macro} && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
    }
  }

  set cells 0
  set cell_area 0.0
  foreach class {logic inverter buffer flop scan_flop latch clock_gate tie} {
    incr cells [dict get $count $class]
    set cell_area [expr {$cell_area + [dict get $area $class]}]
  }
  set lines [list [format "%-12s %8s %10s" class cells area_um2]]
  dict for {class number} $count {
    lappend lines [format "%-12s %8d %10.1f" $class $number [dict get $area $class]]
  }
  lappend lines [format "%-12s %8d %10.1f" "std cells" $cells $cell_area]
  lappend lines "placed cells with taps: [expr {$cells + [dict get $count tap]}]"
  foreach vt {L R SL} {
    lappend lines [format "Vt %-3s %6d cells %5.1f%%" $vt [dict get $vt_count $vt] \
      [expr {100.0 * [dict get $vt_count $vt] / max(1, $cells)}]]
  }
  set text [join $lines \n]
  puts "== $stage cells\n$text"
  set out [open [report_file $stage cells] w]
  puts $out $text
  close $out
  return [list $count $area]
}

proc report_utilization {stage area} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used 0.0
  dict for {class value} $area {
    if {$class ne "fill"} {
      set used [expr {$used + $value}]
    }
  }
  set die [$block getDieArea]
  set text [format "die %.3f x %.3f um, core %.1f um2, cells with taps and macros %.1f um2, utilization %.1f%%" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $core_area $used \
    [expr {100.0 * $used / $core_area}]]
  puts "== $stage utilization\n$text"
  set out [open [report_file $stage utilization] w]
  puts $out $text
  close $out
}

proc report_setup {stage} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set text [format "setup at SS: WNS %.1f ps, TNS %.1f ps, failing endpoints %d" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::endpoint_violation_count max]]
  puts "== $stage timing\n$text"
  set out [open [report_file $stage timing] w]
  puts $out $text
  close $out
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
    >> [report_file $stage timing]
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew input_pins} -digits 1 >> [report_file $stage timing]

  # Register to register alone, since the port budgets take most of the cycle
  report_checks -path_delay max -from [all_registers] -to [all_registers] \
    -fields {fanout cap slew} -digits 1 >> [report_file $stage timing]
}

# Global route and its congestion table; the placement stages route with
# -allow_congestion as an estimate, which stays on the database in memory only
proc report_congestion {stage {route_options -allow_congestion}} {
  utl::teeStringBegin
  set failed [catch {global_route {*}$route_options -verbose \
    -congestion_report_file [report_file $stage congestion_markers]} result]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "global_route: $result"
  }
  set final [string range $log [string first "Final congestion report" $log] end]
  set lines [regexp -all -line -inline {^(?:Layer|M[0-9]|Total)\s.*$} $final]
  set text [join $lines \n]
  puts "== $stage congestion\n$text"
  set out [open [report_file $stage congestion] w]
  puts $out $text
  close $out
}

proc report_stage {stage} {
  lassign [report_cells $stage] count area
  report_utilization $stage $area
  report_setup $stage
}

# Early and late arrival of the rising clock edge at a pin, in ps, by corner
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\(clock (prop|ideal)\)} [$path tag]]} {
        continue
      }
      set corner [lindex [$path tag] 1]
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $found $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
      }
      dict set found $corner $side $time
    }
    $paths finish
  }
  return $found
}

# Insertion (the midpoint of early and late arrival) and skew at flops and SRAMs
proc report_clock_tree {stage corners} {
  sta::worst_slack_cmd max
  set groups [dict create flops {} srams {}]
  foreach pin [get_pins {*/CLK */clk}] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      dict lappend groups flops $pin
    } elseif {$master eq $::sram_master} {
      dict lappend groups srams $pin
    }
  }
  set lines [list [format "%-6s %-6s %6s %8s %8s %8s %8s %8s" \
    corner sinks count min_ps max_ps mean_ps skew_ps late_ps]]
  foreach corner $corners {
    set all {}
    dict for {group pins} $groups {
      set values {}
      set late 0
      foreach pin $pins {
        set arrival [dict get [clock_arrivals $pin] $corner]
        lappend values [expr {([dict get $arrival min] + [dict get $arrival max]) / 2}]
        set late [expr {max($late, [dict get $arrival max])}]
      }
      lappend all {*}$values
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend lines [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $group \
        [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [expr {$high - $low}] $late]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    lappend lines [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $corner both [llength $all] \
      $low $high [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [expr {$high - $low}]]
  }
  set text [join $lines \n]
  puts "== $stage clock tree\n$text"
  set out [open [report_file $stage clock_tree] w]
  puts $out $text
  close $out
}

# Setup and hold at each corner
proc report_corner_slack {stage corners} {
  set lines [list [format "%-6s %-6s %9s %11s" corner check wns_ps tns_ps]]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      lappend lines [format "%-6s %-6s %9.1f %11.1f" $corner $check \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  lappend lines "failing endpoints: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  set text [join $lines \n]
  puts "== $stage slack\n$text"
  set out [open [report_file $stage slack] w]
  puts $out $text
  close $out
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> [report_file $stage slack]
}

# Stage reports for the slice top

proc cell_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -glob [$master getName] {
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

# Buffers straight after an input port or straight before an output port
proc port_buffers {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[cell_class [[$iterm getInst] getMaster]] eq "buffer"} {
        incr count
        break
      }
    }
  }
  return $count
}

proc write_report {stage name text} {
  file mkdir $::build/reports
  set file [open $::build/reports/${stage}_$name.txt w]
  puts $file $text
  close $file
  puts "== $stage $name\n$text"
}

proc report_cells {stage} {
  set classes {logic inverter buffer flop scan_flop latch clock_gate tie tap fill macro}
  set count [dict create]
  set area [dict create]
  foreach class $classes {
    dict set count $class 0
    dict set area $class 0.0
  }
  set vt_count [dict create L 0 R 0 SL 0]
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
  set lines [list [format "%-12s %8s %10s" class cells area_um2]]
  foreach class $classes {
    lappend lines [format "%-12s %8d %10.1f" $class [dict get $count $class] [dict get $area $class]]
    if {$class ni {tap fill macro}} {
      incr cells [dict get $count $class]
      set cell_area [expr {$cell_area + [dict get $area $class]}]
    }
  }
  lappend lines [format "%-12s %8d %10.1f" "own cells" $cells $cell_area]
  lappend lines [format "%-12s %8d" "of which port buffers" [port_buffers]]
  foreach vt {L R SL} {
    lappend lines [format "Vt %-3s %6d cells %5.1f%%" $vt [dict get $vt_count $vt] \
      [expr {100.0 * [dict get $vt_count $vt] / max(1, $cells)}]]
  }
  write_report $stage cells [join $lines \n]
  return $area
}

proc report_utilization {stage area} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set used 0.0
  dict for {class value} $area {
    if {$class ne "fill"} {
      set used [expr {$used + $value}]
    }
  }
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set lines [list [format "die %.3f x %.3f um (%.2f:1), core %.1f um2" $width $height \
    [expr {$width / $height}] $core_area]]
  lappend lines [format "cells with taps and macros %.1f um2, utilization %.1f%%" $used \
    [expr {100.0 * $used / $core_area}]]
  set cells [expr {$used - [dict get $area macro]}]
  set free [expr {$core_area - [dict get $area macro]}]
  lappend lines [format "standard cells and taps %.1f um2 over %.1f um2 beside the macros (%.1f%%)" \
    $cells $free [expr {100.0 * $cells / $free}]]
  write_report $stage utilization [join $lines \n]
}

# Macro origins, and the channels between neighbouring pipes
proc report_macros {stage} {
  set lines {}
  set pipes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend lines [format "%-32s %-16s %-3s at %8.3f %8.3f" [$inst getName] [$master getName] \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    if {[$master getName] eq $::pipe_master} {
      lappend pipes [list [$box xMin] [$box xMax]]
    }
  }
  set pipes [lsort -integer -index 0 $pipes]
  for {set index 1} {$index < [llength $pipes]} {incr index} {
    set gap [expr {[lindex $pipes $index 0] - [lindex $pipes [expr {$index - 1}] 1]}]
    lappend lines [format "channel %d: %.3f um" $index [ord::dbu_to_microns $gap]]
  }
  write_report $stage macros [join $lines \n]
}

proc report_setup {stage {paths 5}} {
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set text [format "setup at SS: WNS %.1f ps, TNS %.1f ps, failing endpoints %d" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::endpoint_violation_count max]]
  write_report $stage setup $text
  sta::redirect_file_begin $::build/reports/${stage}_paths.txt
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1
  report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}

proc report_stage {stage} {
  set area [report_cells $stage]
  report_utilization $stage $area
  report_macros $stage
  report_setup $stage
}

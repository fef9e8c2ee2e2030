# ASAP7 session for our own flow stages

set_thread_count 8

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $block_macros {
  read_lef $platform_dir/lef/$macro.lef
}

# The kit's Liberty has timing groups on output pins, which STA-1212 reports
# thousands of times.
suppress_message STA 1212

# The kit's libraries come first so that the session works in ps and fF.
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $block_macros {
  read_liberty $lib_dir/$macro.lib
}

# Cell choice and wires, once a design is loaded
proc setup_block {} {
  set_dont_use $::env(ASAP7_DONT_USE)
  source $::platform_dir/setRC.tcl
}

# Run a command and fail on any warning or error that it prints
proc run_strict {label args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} result]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$label: $result"
  }
  set problems [regexp -all -line -inline {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log]
  if {[llength $problems]} {
    error "$label: [llength $problems] warnings\n[join $problems \n]"
  }
  return $result
}

# Constraints, with no name left unmatched
proc read_constraints {sdc} {
  run_strict "read_sdc $sdc" read_sdc $sdc
}

# Every endpoint constrained, every input and output timed
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup:\n$log"
  }
}

# Both supply nets in one piece, and every supply pin on its net
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins off their net, first [lrange $loose 0 9]"
  }
}

# Macros placed and fixed, inside the core, on the manufacturing grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# SRAM clock pins on the register tree

# Nets of the ungated tree that drive flops, from the port through buffers
set queue [list [$block findNet clk]]
set leaves {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set class [cell_class [$inst getMaster]]
    if {$class in {buffer inverter}} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    } elseif {$class in {flop scan_flop}} {
      set drives_flops 1
    }
  }
  if {$drives_flops} {
    lappend leaves $net
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set arrival [dict get [clock_arrivals $pin] $corner]
    set sum [expr {$sum + ([dict get $arrival min] + [dict get $arrival max]) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set flop_pins {}
foreach pin [get_pins */CLK] {
  if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_pins $pin
  }
}
set flop_mean [mean_arrival $flop_pins slow]

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# level of the ungated tree that brings it closest to the flops' mean arrival
set index 0
foreach iterm $sram_clocks {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest {}
  set nearest_distance {}
  foreach net $leaves {
    lassign [centre [driver_of $net]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest [driver_of $net]
      set nearest_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set step [ord::microns_to_dbu $sram_clock_offset]
  lassign [centre $sram] sram_x sram_y
  $buffer setLocation [expr {$pin_x < $sram_x ? $pin_x - $step : $pin_x + $step}] $pin_y
  $buffer setPlacementStatus PLACED

  set sram_pin [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"]
  set source [[$nearest findITerm A] getNet]
  set best {}
  set best_gap {}
  while {$source ne "NULL"} {
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set gap [expr {[mean_arrival [list $sram_pin] slow] - $flop_mean}]
    puts [format "sram clock: %s from %s, %.1f ps from the flops' mean" [$sram getName] \
      [$source getName] $gap]
    if {$best eq {} || abs($gap) < abs($best_gap)} {
      set best $source
      set best_gap $gap
    }
    [$buffer findITerm A] disconnect
    if {$gap < -abs($best_gap)} {
      break
    }
    set driver [driver_of $source]
    if {$driver eq {} || [cell_class [$driver getMaster]] ni {buffer inverter}} {
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  [$buffer findITerm A] connect $best
  puts [format "sram clock: %s on %s, %.1f ps from the flops' mean" [$sram getName] \
    [$best getName] $best_gap]
  incr index
}
estimate_parasitics -placement

# Parser ports under their pipe's hdr_ pins (south), deparser ports over its rw_
# pins (north), and ring, clock, reset and scan ports on the west edge

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc pin_size {layer} {
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  return [list $width $::pin_length]
}

# The pipe pin that a port's net reaches, with its layer and centre
proc pipe_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::pipe_master} {
      continue
    }
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    return [list $inst $layer [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# Parser and deparser ports, each straight over its pipe pin on the same layer
set die [$block getDieArea]
set placed {}
set counts [dict create south 0 north 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^hdr[0-9]_} $name]} {
    set edge south
  } elseif {[regexp {^rw[0-9]_} $name]} {
    set edge north
  } else {
    continue
  }
  set found [pipe_pin $bterm]
  if {![llength $found]} {
    error "$name reaches no $pipe_master pin"
  }
  lassign $found inst layer x y
  set box [$inst getBBox]
  set near_south [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
  if {($edge eq "south") != $near_south} {
    error "$name: its pin on [$inst getName] is not on the $edge edge"
  }
  set y [expr {$edge eq "south" ? [ord::dbu_to_microns [$die yMin]] + $pin_length / 2 :
    [ord::dbu_to_microns [$die yMax]] - $pin_length / 2}]
  place_pin -pin_name $name -layer $layer -pin_size [pin_size $layer] \
    -location [list [ord::dbu_to_microns $x] $y] -force_to_die_boundary
  lappend placed $name
  dict incr counts $edge
}

# West edge, on every other track of M4 and M6 in turn. Ports that meet a pipe
# pin on the pipe's south edge (the pipes' own scan chains) stand in the south
# band, the rest in the north band. The north group runs from north to south,
# so the clock sits in the middle of the band.
proc west_tracks {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= $low && $y <= $high} {
      if {$count % $::west_pin_tracks == 0} {
        lappend tracks $y
      }
      incr count
    }
  }
  return $tracks
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc meets_south_pipe_pin {name} {
  set found [pipe_pin [[ord::get_db_block] findBTerm $name]]
  if {![llength $found]} {
    return 0
  }
  lassign $found inst layer x y
  set box [$inst getBBox]
  return [expr {abs($y - [$box yMin]) < abs($y - [$box yMax])}]
}

proc put_west {names low high} {
  set slots {}
  foreach layer $::west_pin_layers {
    foreach y [west_tracks $layer [ord::microns_to_dbu $low] [ord::microns_to_dbu $high]] {
      lappend slots [list $y $layer]
    }
  }
  set slots [lsort -integer -decreasing -index 0 $slots]
  if {[llength $slots] < [llength $names]} {
    error "[format %.2f $low] to [format %.2f $high] um holds [llength $slots] west pins, [llength $names] wanted"
  }
  set step [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int($index * $step)}]] y layer
    place_pin -pin_name $name -layer $layer \
      -pin_size [list $::pin_length [lindex [pin_size $layer] 0]] \
      -location [list [expr {$::pin_length / 2}] [ord::dbu_to_microns $y]] -force_to_die_boundary
    incr index
  }
}

set west [concat \
  [ports scan_out*] [ports scan_in*] scan_mode scan_en \
  rst_n clk ring_clk ring_rst_n \
  ring_in_valid [ports ring_in_frame*] ring_out_valid [ports ring_out_frame*]]
set west_south {}
set west_north {}
foreach name $west {
  if {[meets_south_pipe_pin $name]} {
    lappend west_south $name
  } else {
    lappend west_north $name
  }
}
put_west $west_north [expr {$pipe_top + 1.0}] [expr {$die_height - $core_margin_y - 1.0}]
put_west $west_south 0.5 [expr {$pipe_y - $pipe_halo_y}]
lappend placed {*}$west
puts "pins: [dict get $counts south] south, [dict get $counts north] north,\
[llength $west_north] west in the north band, [llength $west_south] west in the south band"

# Every signal port placed exactly once
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "[llength $loose] ports without a pin: [lrange $loose 0 9]"
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "a port was placed twice"
}

# Pins, by script on explicit tracks

set block [ord::get_db_block]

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

# Tracks of each pin layer, less those near an M5 strap
set blocked {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $control_pin_layer} {
        set margin [ord::microns_to_dbu $strap_pin_clearance]
        lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  }
}

proc free_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set free {}
  foreach x [[[ord::get_db_block] findTrackGrid $layer] getGridX] {
    set clear 1
    if {$layer_name eq $::control_pin_layer} {
      foreach span $::blocked {
        if {$x + $half > [lindex $span 0] && $x - $half < [lindex $span 1]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  return $free
}

set tracks [dict create]
foreach layer [list $data_pin_layer $control_pin_layer] {
  dict set tracks $layer [free_tracks $layer]
}
set taken [dict create]

# Nearest free track at or beyond x on one edge, walking east (step 1) or west (step -1)
proc take_track {edge layer x step} {
  set list [dict get $::tracks $layer]
  set index [lsearch -integer -sorted -bisect $list $x]
  if {$step > 0 && ($index < 0 || [lindex $list $index] < $x)} {
    incr index
  }
  while {$index >= 0 && $index < [llength $list]} {
    set track [lindex $list $index]
    if {![dict exists $::taken $edge,$layer,$track]} {
      dict set ::taken $edge,$layer,$track 1
      return $track
    }
    incr index $step
  }
  error "no free $layer track from [ord::dbu_to_microns $x] um"
}

proc put_pin {name layer x edge} {
  set layer_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set y [expr {$edge eq "north" ? $::die_height - $::pin_length / 2 : $::pin_length / 2}]
  place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns $x] $y] \
    -pin_size [list $layer_width $::pin_length] -force_to_die_boundary
}

# Control pins from the centre outward, one list to each side
proc put_outward {edge centre west east} {
  set layer $::control_pin_layer
  set pitch [ord::microns_to_dbu $::control_pin_pitch]
  set cursor [expr {$centre - $pitch}]
  foreach name $west {
    set x [take_track $edge $layer $cursor -1]
    put_pin $name $layer $x $edge
    set cursor [expr {$x - $pitch}]
  }
  set cursor $centre
  foreach name $east {
    set x [take_track $edge $layer $cursor 1]
    put_pin $name $layer $x $edge
    set cursor [expr {$x + $pitch}]
  }
}

# Data columns: byte i of hdr_data and of rw_data share column i, so the
# datapath runs straight from the south edge to the north edge.
set slot [expr {$die_width / 96.0}]
for {set byte 0} {$byte < 96} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set index [expr {767 - 8 * $byte - $bit}]
    set x [ord::microns_to_dbu [expr {($byte + 0.5) * $slot + ($bit - 3.5) * $data_pin_pitch}]]
    foreach {port edge} {hdr_data south rw_data north} {
      put_pin "$port\[$index\]" $data_pin_layer [take_track $edge $data_pin_layer $x 1] $edge
    }
  }
}

# Parser control and test ports, south
set centre [ord::microns_to_dbu [expr {$die_width / 2}]]
set meta [ports hdr_meta*]
put_outward south $centre \
  [concat hdr_valid [lrange $meta 0 31] scan_en [ports scan_in*]] \
  [concat hdr_ready [lrange $meta 32 63] scan_mode [ports scan_out*]]

# Top control, north, with the clock at the middle of the edge
set clk_x [take_track north $control_pin_layer $centre 1]
put_pin clk $control_pin_layer $clk_x north
set list_bits [ports lst_list*]
put_outward north $clk_x \
  [concat rst_n req_valid req_list [ports req_policy*] tw_valid [ports tw_addr*] \
    [ports tw_data*] lst_valid [lreverse [lrange $list_bits 256 end]]] \
  [concat [lrange $list_bits 0 255] rw_valid [ports rw_len*] [ports rw_strip*] \
    [ports rw_status*] [ports rw_adj*]]

# Every port placed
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

# Cell bookkeeping of an ECO on a routed database

proc is_fill {inst} {
  expr {[[$inst getMaster] getName] in $::fill_cells}
}

# Name, master, origin and orientation of every cell but fill
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
  }
  return $cells
}

# Like cells for the barred ones: an SLVT register becomes its LVT twin, and
# an inverter with a fractional drive the next whole one of its Vt
proc like_cell {master} {
  if {[regexp {^(DFF|DHL|DLL|ICG|SDF)(.*)_ASAP7_75t_SL$} $master -> kind rest]} {
    return ${kind}${rest}_ASAP7_75t_L
  }
  if {[regexp {^INVxp(33|67)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    return INVx1_ASAP7_75t_$vt
  }
  if {[regexp {^CKINVDCx(5p33|6p67|9p33)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    return CKINVDCx[expr {$drive eq "9p33" ? 10 : 8}]_ASAP7_75t_$vt
  }
  return ""
}

proc swap_banned {} {
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::banned_cells} {
      continue
    }
    set like [like_cell $master]
    set target [expr {$like eq "" ? "NULL" : [[ord::get_db] findMaster $like]}]
    if {$target eq "NULL" || $like in $::banned_cells} {
      error "no like cell for barred $master ([$inst getName])"
    }
    if {![$inst swapMaster $target]} {
      error "[$inst getName]: $master does not swap to $like"
    }
    lappend swapped "[$inst getName] $master $like"
  }
  return $swapped
}

# Cells added, resized or moved since the snapshot
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[is_fill $inst]} {
      continue
    }
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize with every cell locked but those that the repair added or resized
proc place_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Counts of the change against the snapshot, as a line for the reports
proc change_summary {before} {
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y $orient] ne [list {*}[$inst getOrigin] [$inst getOrient]]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  set total [expr {$added + $removed + $resized + $moved}]
  format "%d added, %d removed, %d resized, %d moved: %d of %d cells (%.2f%%)" \
    $added $removed $resized $moved $total [dict size $before] [expr {100.0 * $total / [dict size $before]}]
}

# Reach of a changed cell along its row (um)
set eco_reach 0.5

# Signal nets that lose their wires: those of the changed cells, and those of
# the cells within reach of one in its row. A new cell beside an old pin can
# leave that pin's old wire without an access point (DRT-1231) on a net that
# the repair never touched. Clock nets keep their wires unless own_clocks is
# set and a changed cell is on them.
proc nets_to_reroute {changed reach {own_clocks 1}} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst] && ![[$inst getMaster] isBlock]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set reach [ord::microns_to_dbu $reach]
  set cells [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    dict set cells [$inst getName] [list $inst 1]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach other [dict get $rows [$box yMin]] {
      set near [$other getBBox]
      if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach &&
          ![dict exists $cells [$other getName]]} {
        dict set cells [$other getName] [list $other 0]
      }
    }
  }
  set nets [dict create]
  dict for {name entry} $cells {
    lassign $entry inst own
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {!($own && $own_clocks) && [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set nets [$net getName] $net
    }
  }
  return [list [dict size $cells] $nets]
}

# A buffer in front of each input pin of a macro master whose slew is within
# margin (a fraction) of limit (ps), placed at the pin. The long wire then
# ends on the buffer, whose own limit is the kit's, and the pin is fed over a
# few um. Returns the pins.
proc buffer_macro_inputs {master limit margin buffer} {
  set buffered {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew < (1.0 - $margin) * $limit} {
        continue
      }
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      # Without names of our own, insert_buffer crashes in this build.
      set index [llength $buffered]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name] -location [list $x $y] \
        -buffer_name eco_pin_buffer_$index -net_name eco_pin_net_$index
      lappend buffered [format "%s %.1f ps" $name $slew]
    }
  }
  return $buffered
}

proc destroy_wires {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc write_text {file text} {
  set out [open $file w]
  puts $out $text
  close $out
}

# Repeater trees for the list return and table-write buses in the north band

set block [ord::get_db_block]

# Pipes, and the foot of the north band
set pipes {}
set band_low 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pipe_master} {
    lappend pipes $inst
    set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
  }
}
if {![llength $pipes]} {
  error "no $pipe_master instances"
}

# Each bus pin of the pipes, traced back through buffers to its driver
set roots [dict create]
set old_buffers [dict create]
foreach pipe $pipes {
  foreach iterm [$pipe getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(lst|tw)_} $pin]} {
      continue
    }
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [cell_class [[$driver getInst] getMaster]] eq "buffer"} {
      dict set old_buffers [[$driver getInst] getName] 1
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} {
      error "[$pipe getName]/$pin has no driver"
    }
    dict lappend roots $driver $iterm
  }
}
if {[dict size $old_buffers]} {
  remove_buffers {*}[dict keys $old_buffers]
}

# Repeaters. On a chain at SS with the kit update's M4, an LVT BUFx12f every
# 100 um takes 0.60 ps/um (BUFx6f 0.67, BUFx4 0.94), and 0.92 ps/um on M2, where
# the global router lays about a quarter of the trunk length. The requests are
# left to repair_design, because they end on the queues' flops, whose slew limit
# it sees.
set bus_cell BUFx12f_ASAP7_75t_L
set bus_step 100.0
set bus_short 40.0

# The trees take turns on eight trunk rows, four cell rows apart, at the foot of
# the band, which spreads the repeaters and keeps the branches short.
set trunk_rows 8
set trunk_pitch 1.08
set trunk_low [expr {$band_low + [ord::microns_to_dbu [expr {$pipe_halo_y + 1.0}]]}]
set tree 0
set repeaters 0
set branches [dict create]
set spans {}

foreach {root sinks} $roots {
  set net [$root getNet]
  lassign [$root getAvgXY] found x_root y_root
  set y_trunk [expr {$trunk_low + ($tree % $trunk_rows) * [ord::microns_to_dbu $trunk_pitch]}]
  incr tree
  set rise [expr {abs($y_trunk - $y_root)}]
  set name [string map {[ _ ] {}} [[[lindex $sinks 0] getMTerm] getName]]
  if {[llength $sinks] == 1} {
    set name [[[lindex $sinks 0] getInst] getName]_$name
  }

  # Sinks east and west of the driver, by distance along the path
  set sides [dict create east {} west {}]
  foreach sink $sinks {
    if {[$sink getNet] ne $net} {
      error "[[$sink getInst] getName]/[[$sink getMTerm] getName] is not on [$net getName] after the buffers left"
    }
    lassign [$sink getAvgXY] found x y
    set side [expr {$x >= $x_root ? "east" : "west"}]
    dict lappend sides $side [list [expr {$rise + abs($x - $x_root)}] $sink [expr {abs($y_trunk - $y)}]]
  }

  dict for {side list} $sides {
    if {![llength $list]} {
      continue
    }
    set list [lsort -integer -index 0 $list]
    set length [lindex $list end 0]
    set direction [expr {$side eq "east" ? 1 : -1}]

    # A short run stays on the driver.
    if {[ord::dbu_to_microns $length] < $bus_short} {
      foreach entry $list {
        dict lappend branches [[[lindex $entry 1] getInst] getName] \
          [list 0 [lindex $entry 0] [lindex $entry 2]]
      }
      continue
    }

    # Even steps from the driver out to the last branch. Each sink hangs on the
    # trunk net it lies under, and the first repeater sits at the driver.
    set count [expr {int(ceil([ord::dbu_to_microns $length] / $bus_step))}]
    set step [expr {double($length) / $count}]
    lappend spans [expr {$step / [$block getDbUnitsPerMicron]}]
    set loads {}
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
      set start [expr {$index * $step}]
      while {[llength $list] && [lindex $list end 0] >= $start} {
        lassign [lindex $list end] distance sink stub
        lappend loads [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        set load $sink
        dict lappend branches [[$sink getInst] getName] [list [expr {$index + 1}] $distance $stub]
        set list [lrange $list 0 end-1]
      }
      if {$start <= $rise} {
        set x $x_root
        set y [expr {$y_root + ($y_trunk > $y_root ? $start : -$start)}]
      } else {
        set x [expr {$x_root + $direction * ($start - $rise)}]
        set y $y_trunk
      }
      insert_buffer -load_pins $loads -buffer_cell $bus_cell \
        -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
        -buffer_name bus_${name}_$side${index}_
      set buffer [[[$load getNet] getFirstOutput] getInst]
      set load [$buffer findITerm A]
      set loads [get_pins [$buffer getName]/A]
      incr repeaters
    }
  }
}

# Summary
puts [format "bus repeaters: %d nets, %d %s, %d buffers removed" \
  [dict size $roots] $repeaters $bus_cell [dict size $old_buffers]]
if {[llength $spans]} {
  puts [format "spacing %.1f to %.1f um (at most %.0f)" \
    [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans] $bus_step]
}
puts [format "trunk rows from %.2f um, %.2f um apart, runs under %.0f um left on the driver" \
  [ord::dbu_to_microns $trunk_low] $trunk_pitch $bus_short]
foreach pipe [lsort [dict keys $branches]] {
  set entries [dict get $branches $pipe]
  set stages [lmap entry $entries {lindex $entry 0}]
  set lengths [lmap entry $entries {ord::dbu_to_microns [lindex $entry 1]}]
  set stubs [lmap entry $entries {ord::dbu_to_microns [lindex $entry 2]}]
  puts [format "%s: %d pins, %d to %d repeaters on the way, %.0f to %.0f um from the driver, branches up to %.1f um" \
    $pipe [llength $entries] [tcl::mathfunc::min {*}$stages] [tcl::mathfunc::max {*}$stages] \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [tcl::mathfunc::max {*}$stubs]]
}

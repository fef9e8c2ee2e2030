# Repeaters on the pipes' scan_out nets to the west edge

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# repair_design buffers these nets for slew and length, not delay, and leaves
# a weak buffer in front of a long wire and a large one at its far end. We
# take its buffers out and lay a fresh chain on the straight line from the
# pipe pin to the port buffer: one repeater at the pin, because the pipe's
# own driver is weak, and the rest evenly spaced at most scan_repeater_step
# apart.
set rebuilt 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set port_buffer [[net_driver [$bterm getNet]] getInst]
  set input [$port_buffer findITerm A]

  # Single-fanout buffers back to the pipe pin
  set chain {}
  set driver [net_driver [$input getNet]]
  while {$driver ne "NULL" && [cell_class [[$driver getInst] getMaster]] eq "buffer" &&
         [llength [[$driver getNet] getITerms]] == 2} {
    lappend chain [[$driver getInst] getName]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $pipe_master} {
    continue
  }
  if {[llength $chain]} {
    remove_buffers {*}$chain
  }

  # New chain, laid from the port end back to the pin
  lassign [$driver getAvgXY] found x_pin y_pin
  lassign [$input getAvgXY] found x_port y_port
  set length [ord::dbu_to_microns [expr {abs($x_port - $x_pin) + abs($y_port - $y_pin)}]]
  regexp {\[([0-9]+)\]} [$bterm getName] -> bit
  set spans [expr {int(ceil($length / $scan_repeater_step))}]
  for {set index [expr {$spans - 1}]} {$index >= 0} {incr index -1} {
    set fraction [expr {double($index) / $spans}]
    set x [ord::dbu_to_microns [expr {round($x_pin + ($x_port - $x_pin) * $fraction)}]]
    set y [ord::dbu_to_microns [expr {round($y_pin + ($y_port - $y_pin) * $fraction)}]]
    insert_buffer -net [[$driver getNet] getName] -buffer_cell $scan_repeater \
      -location [list $x $y] -buffer_name scan_out${bit}_repeater$index
  }
  incr rebuilt
}
puts "scan_out nets rebuffered: $rebuilt"

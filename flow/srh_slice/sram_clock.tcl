# SRAM clock pins on the registers' tree

# Nets of the registers' tree below its first buffers, with their drivers.
# Nets inside delay chains are passed over, because the chains are rebuilt
# after global routing.
set tree_nets [dict create]
set queue [lmap inst $tree_roots {[$inst findITerm Y] getNet}]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {![string match *_delay_buffer_* [[$iterm getInst] getName]]} {
        dict set tree_nets $net [$iterm getInst]
      }
    } elseif {[cell_class [[$iterm getInst] getMaster]] eq "buffer"} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
}

proc flop_mean {} {
  estimate_parasitics -placement
  return [mean [lmap pin [dict get [clock_sinks] flops] {lindex [insertion $pin core_clk slow] 0}]]
}

proc sram_error {} {
  estimate_parasitics -placement
  return [expr {$::flop_mean - [lindex [insertion $::sram_pin core_clk slow] 0]}]
}

# Each SRAM gets a buffer of its own beside its clock pin, of the master that
# drives the nearest net of the tree. It moves up the tree from that net until
# the pin is clocked before the flops' mean, and a delay chain in front of it
# then closes the gap.
set flop_mean [flop_mean]
set index 0
foreach iterm $sram_clocks {
  set sram [$iterm getInst]
  lassign [centre $iterm] pin_x pin_y
  set nearest {}
  dict for {net driver} $tree_nets {
    lassign [centre [$driver findITerm Y]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 1]} {
      set nearest [list $net $distance]
    }
  }
  set source [lindex $nearest 0]
  set master [[[dict get $tree_nets $source] getMaster] getName]

  set net [odb::dbNet_create $block sram_clock_$index]
  $iterm connect $net
  set side [expr {$pin_x < [ord::dbu_to_microns [[$sram getBBox] xMin]] + 1.0 ? -1 : 1}]
  set x [expr {$pin_x + $side * $sram_clock_offset}]
  set buffer [new_buffer $master sram_clock_buffer_$index $source $net $x $pin_y]
  set pin [get_pins -of_objects [get_cells [$sram getName]] -filter "name == clk"]

  while {1} {
    estimate_parasitics -placement
    set gap [expr {[lindex [insertion $pin core_clk slow] 0] - $flop_mean}]
    set input [[[dict get $tree_nets $source] findITerm A] getNet]
    if {$gap <= 0 || ![dict exists $tree_nets $input]} {
      break
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $input
    set source $input
  }
  set sram_pin $pin
  lassign [balance_chain sram_clock_$index $source [list [$buffer findITerm A]] \
    [expr {$x + $side * 1.0}] $pin_y sram_error] count error
  puts [format "sram clock: %s from %s through %d delay buffers, %+.1f ps from the flops' mean" \
    [$sram getName] [$source getName] $count [expr {-$error}]]
  incr index
}
estimate_parasitics -placement

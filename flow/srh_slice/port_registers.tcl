# srh_slice port registers on extracted wires
#
# Port registers are the top's core_clk registers that start a path to an
# output port: the chain ends that drive scan_out ports. The sign-off holds
# each within 50 ps of the mean clock arrival of the top's registers at every
# corner. On the top of the release run of 75ea93e one of them,
# u_arbiter.g_queue[1].in_policy[0], sat on a leaf that the extracted wires
# made 35.4 ps late at SS (where the global route's estimate at the balance
# had read 5 ps), 45.7 ps late at FF, and 50.8 ps late at FF after the
# kit-update ECO. A port register further than port_register_window from the
# mean at SS moves to the leaf net, driven within port_register_reach, whose
# registers' mean arrival is closest to the mean of all. Returns the clock
# nets that changed, by name, for routing again.

proc port_registers_to_mean {} {
  global port_register_window port_register_reach
  set groups [clock_sinks]
  set leaves [dict create]
  set all {}
  set flops [dict create]
  foreach pin [dict get $groups flops] {
    set value [lindex [insertion $pin core_clk slow] 0]
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $value
    dict set flops [get_full_name $pin] $value
    lappend all $value
  }
  set flop_mean [mean $all]
  set leaves [dict map {net values} $leaves {mean $values}]
  set reach [ord::microns_to_dbu $port_register_reach]
  set changed [dict create]
  set lines {}
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {![dict exists $flops $name]} {
      continue
    }
    set offset [expr {[dict get $flops $name] - $flop_mean}]
    lappend lines [format "%s at %+.1f ps from the registers' mean of %.1f ps at SS" $name $offset $flop_mean]
    if {abs($offset) <= $port_register_window} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set old [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_offset $offset
    dict for {net value} $leaves {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $net eq $old} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      if {abs($dx - $x) + abs($dy - $y) > $reach} {
        continue
      }
      if {abs($value - $flop_mean) < abs($best_offset)} {
        set best $net
        set best_offset [expr {$value - $flop_mean}]
      }
    }
    if {$best eq ""} {
      lappend lines "  no leaf within $port_register_reach um is nearer the mean"
      continue
    }
    lappend lines [format "  moves from %s to %s, whose registers sit at %+.1f ps" \
      [$old getName] [$best getName] $best_offset]
    $iterm disconnect
    $iterm connect $best
    dict set changed [$old getName] $old
    dict set changed [$best getName] $best
  }
  return [list $changed $lines]
}

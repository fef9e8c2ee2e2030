# Clock chains set again on the global route's wires

# Net in front of a delay chain, or of its sinks when it has no buffer. It is
# looked up afresh each time, because rebuilding one chain destroys nets that
# another chain may start from.
proc chain_source {name sink} {
  set first [[ord::get_db_block] findInst ${name}_delay_buffer_0]
  if {$first ne "NULL"} {
    return [[$first findITerm A] getNet]
  }
  return [$sink getNet]
}

# Leaf buffers of the registers' tree with their delay chains, as
# {leaf net {chain count input}}
proc leaf_chains {flop_pins} {
  global block
  set chains [dict create]
  set fresh 0
  foreach pin $flop_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $chains $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_class [[$driver getInst] getMaster]] ne "buffer"} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set source [$input getNet]
    set count 0
    set name ""
    while {[set link [$source getFirstOutput]] ne "NULL"
           && [regexp {^(clk_leaf_\w+)_delay_buffer_\d+$} [[$link getInst] getName] -> name]} {
      incr count
      set source [[[$link getInst] findITerm A] getNet]
    }
    if {$name eq ""} {
      while {[$block findInst clk_leaf_route_${fresh}_delay_buffer_0] ne "NULL"} {
        incr fresh
      }
      set name clk_leaf_route_$fresh
      incr fresh
    }
    dict set chains $net [list $name $count $input]
  }
  return $chains
}

# SRAM clock buffers with their delay chains, as {pin {chain count input}}
proc sram_chains {sram_pins} {
  global block
  set chains [dict create]
  foreach pin $sram_pins {
    set buffer [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    if {![regexp {^sram_clock_buffer_(\d+)$} [$buffer getName] -> index]} {
      error "[get_full_name $pin] is not driven by an SRAM clock buffer"
    }
    set count 0
    while {[$block findInst sram_clock_${index}_delay_buffer_$count] ne "NULL"} {
      incr count
    }
    dict set chains $pin [list sram_clock_$index $count [$buffer findITerm A]]
  }
  return $chains
}

# Mean insertion at SS of the flops on each leaf net, of the top's flops, of
# the pipes' registers, and of each SRAM clock pin
proc clock_balance {sram_pins} {
  estimate_parasitics -global_routing
  set groups [clock_sinks]
  set means [dict create]
  set all {}
  foreach pin [dict get $groups flops] {
    set value [lindex [insertion $pin core_clk slow] 0]
    dict lappend means [[sta::sta_to_db_pin $pin] getNet] $value
    lappend all $value
  }
  set pins [mean [lmap pin [dict get $groups pipes] {lindex [insertion $pin core_clk slow] 0}]]
  set srams [dict create]
  foreach pin $sram_pins {
    dict set srams $pin [lindex [insertion $pin core_clk slow] 0]
  }
  return [list [dict map {net values} $means {mean $values}] [mean $all] \
    [expr {$pins + [pipe_insertion SS]}] $srams]
}

proc report_balance {what means target srams} {
  set values [dict values $means]
  puts [format "clock: %s, leaves %.1f to %.1f ps and SRAMs %.1f to %.1f ps from the pipes' registers at %.1f ps" \
    $what [expr {[tcl::mathfunc::min {*}$values] - $target}] [expr {[tcl::mathfunc::max {*}$values] - $target}] \
    [expr {[tcl::mathfunc::min {*}[dict values $srams]] - $target}] \
    [expr {[tcl::mathfunc::max {*}[dict values $srams]] - $target}] $target]
}

# Chains set again on the global route's wires. The registers' chain gives
# up what the latest leaf needs, and each leaf and SRAM chain then takes the
# rest, in whole buffers of clock_delay_estimate; a second pass corrects each
# chain by what the first left.
#
# The incremental routes here only give the balance its wires, so they may
# leave some overflow (GRT-0116 stopped a run after 3 of 6 buffers were
# taken). The repair step routes every net again and stops on any overflow.
proc rebalance_on_routes {} {
  global block clock_delay_estimate
  set step $clock_delay_estimate
  set groups [clock_sinks]
  set chains [leaf_chains [dict get $groups flops]]
  set sram_pins [dict get $groups srams]
  set srams [sram_chains $sram_pins]
  lassign [clock_balance $sram_pins] means flop_mean target sram_values
  report_balance "on routed wires" $means $target $sram_values

  set regs 0
  while {[$block findInst clk_regs_delay_buffer_$regs] ne "NULL"} {
    incr regs
  }
  if {$regs} {
    set regs_net [$block findNet clk_regs_delay_net_[expr {$regs - 1}]]
  } else {
    set last 0
    while {[$block findNet clk_regs_tap_[expr {$last + 1}]] ne "NULL"} {
      incr last
    }
    set regs_net [$block findNet clk_regs_tap_$last]
  }
  set regs_sinks {}
  foreach iterm [$regs_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend regs_sinks $iterm
    }
  }

  set early 0
  dict for {net chain} $chains {
    if {[dict exists $means $net]} {
      set late [expr {([dict get $means $net] - $target) / $step - [lindex $chain 1] - 0.5}]
      set early [expr {max($early, int(ceil($late)))}]
    }
  }
  set early [expr {min($early, $regs)}]
  puts "clock: $early of $regs buffers taken from the registers' chain"

  # First pass: registers' chain, then every leaf and SRAM chain to the pipes' registers
  global_route -start_incremental
  lassign [centre [lindex $regs_sinks 0]] x y
  delay_chain clk_regs [chain_source clk_regs [lindex $regs_sinks 0]] $regs_sinks [expr {$regs - $early}] \
    [expr {$x - 2.0}] $y
  set counts [dict create]
  foreach {table values} [list $chains $means $srams $sram_values] {
    dict for {key chain} $table {
      lassign $chain name count input
      set wanted [expr {[dict exists $values $key] ? $target - [dict get $values $key] : 0.0}]
      set count [expr {max(0, $count + $early + int(round($wanted / $step)))}]
      dict set counts $key $count
      lassign [centre $input] x y
      delay_chain $name [chain_source $name $input] [list $input] $count [expr {$x - 1.0}] $y
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion

  lassign [clock_balance $sram_pins] means flop_mean target sram_values
  report_balance "after the first pass" $means $target $sram_values

  # An SRAM still late with no chain left moves one buffer up the tree, past
  # any delay chain there.
  set moved 0
  global_route -start_incremental
  dict for {pin chain} $srams {
    lassign $chain name count input
    if {[dict get $counts $pin] || [dict get $sram_values $pin] - $flop_mean < $step / 2} {
      continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [cell_class [[$driver getInst] getMaster]] ne "buffer"} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    while {[set link [$upper getFirstOutput]] ne "NULL" && [string match *_delay_buffer_* [[$link getInst] getName]]} {
      set upper [[[$link getInst] findITerm A] getNet]
    }
    puts [format "clock: %s moves from %s to %s" [get_full_name $pin] [[$input getNet] getName] [$upper getName]]
    $input disconnect
    $input connect $upper
    incr moved
  }
  global_route -end_incremental -allow_congestion
  if {$moved} {
    lassign [clock_balance $sram_pins] means flop_mean target sram_values
  }

  # Second pass: leaves to the pipes' registers, SRAMs to the top's flops
  global_route -start_incremental
  foreach {table values goal} [list $chains $means $target $srams $sram_values $flop_mean] {
    dict for {key chain} $table {
      lassign $chain name count input
      set wanted [expr {[dict exists $values $key] ? $goal - [dict get $values $key] : 0.0}]
      set count [expr {max(0, [dict get $counts $key] + int(round($wanted / $step)))}]
      lassign [centre $input] x y
      delay_chain $name [chain_source $name $input] [list $input] $count [expr {$x - 1.0}] $y
    }
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  lassign [clock_balance $sram_pins] means flop_mean target sram_values
  report_balance "rebalanced" $means $target $sram_values
}

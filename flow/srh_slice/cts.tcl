# srh_slice clock trees. The builder makes the registers' trees of clk and
# ring_clk. The four pipe clk pins get a trunk of our own, and the registers'
# tree is held back by a chain of buffers so that the top's registers are
# clocked with the pipes' registers, since they exchange the list return and
# the requests directly. The SRAMs hang on the registers' tree.

source flow/srh_slice/settings.tcl
source flow/srh_slice/settings_cts.tcl
set top_corners {slow SS fast FF}
source flow/srh_slice/init.tcl
source flow/srh_slice/report.tcl
source flow/srh_slice/clock_report.tcl

read_db $build/3_place.odb
setup_design
read_constraints $flow_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer M5

source flow/srh_slice/clock_chains.tcl

# The chain length that leaves the least error, where measure gives the delay
# still wanted in ps. Each next length is the last one corrected by its error
# over the delay per buffer, measured between the last two lengths tried.
proc balance_chain {name source sinks x y measure} {
  set tried [dict create]
  set step $::clock_delay_estimate
  set count 0
  set last {}
  while {![dict exists $tried $count]} {
    delay_chain $name $source $sinks $count $x $y
    set error [$measure]
    dict set tried $count $error
    puts [format "clock: %s with %d delay buffers, %+.1f ps wanted" $name $count $error]
    if {$last ne {} && [lindex $last 1] != $error} {
      set step [expr {max(2.0, ([lindex $last 1] - $error) / ($count - [lindex $last 0]))}]
    }
    set last [list $count $error]
    set count [expr {max(0, $count + int(round($error / $step)))}]
  }
  set best [lindex [lsort -real -index 1 [lmap {count error} $tried {list $count [expr {abs($error)}]}]] 0 0]
  delay_chain $name $source $sinks $best $x $y
  return [list $best [dict get $tried $best]]
}

# Macro clock pins off the net. The builder would put pipes and SRAMs on one
# macro tree and balance it to the pipes' max_clock_tree_path, the mean of
# rise and fall (274 ps at SS), where their registers sit at 244 ps.
set port_net [$block findNet clk]
set pipe_clocks {}
set sram_clocks {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $pipe_master} {
    lappend pipe_clocks $iterm
  } elseif {[$master getName] in $sram_masters} {
    lappend sram_clocks $iterm
  } else {
    continue
  }
  $iterm disconnect
}
puts "clock: [llength $pipe_clocks] pipe pins and [llength $sram_clocks] SRAM pins taken off clk"

# Root buffer at the clk pin, so that the port drives no long wire
set root_net [odb::dbNet_create $block clk_pin]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set port_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root_x [expr {$core_margin_x + 1.0}]
new_buffer $clock_root_buffer clk_pin_buffer $port_net $root_net $root_x $port_y
estimate_parasitics -placement

# Registers' trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# Leaves of the registers' tree. The builder leaves the flops in the west,
# among the SRAM columns, about 90 ps behind those in the north band, so each
# leaf buffer clocked early gets a delay chain in front of it, as many buffers
# as bring its flops' mean closest to that of the latest leaf.
set leaf_pins [dict create]
foreach pin [dict get [clock_sinks] flops] {
  dict lappend leaf_pins [[sta::sta_to_db_pin $pin] getNet] $pin
}
proc leaf_means {} {
  estimate_parasitics -placement
  return [dict map {net pins} $::leaf_pins {
    mean [lmap pin $pins {lindex [insertion $pin core_clk slow] 0}]
  }]
}

# All leaves are set at once, from the delay of one buffer, and corrected
# once by what is then measured.
set means [leaf_means]
set leaf_target [tcl::mathfunc::max {*}[dict values $means]]
set counts [dict create]
set leaf_sources [dict create]
dict for {net value} $means {
  if {[cell_class [[[$net getFirstOutput] getInst] getMaster]] eq "buffer"} {
    dict set counts $net 0
  }
}
foreach pass {0 1} {
  set index 0
  dict for {net count} $counts {
    set wanted [expr {$leaf_target - [dict get $means $net]}]
    set count [expr {max(0, $count + int(round($wanted / $clock_delay_estimate)))}]
    dict set counts $net $count
    set input [[[$net getFirstOutput] getInst] findITerm A]
    lassign [centre $input] x y
    set source [expr {$pass && [dict exists $leaf_sources $net] ? [dict get $leaf_sources $net] : [$input getNet]}]
    dict set leaf_sources $net $source
    delay_chain clk_leaf_$index $source [list $input] $count [expr {$x - 1.0}] $y
    incr index
  }
  set means [leaf_means]
}
set values [dict values $means]
puts [format "clock: %d delay buffers in front of %d leaves, leaf means %.1f to %.1f ps" \
  [tcl::mathop::+ {*}[dict values $counts]] [dict size $counts] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# The registers' tree waits on a net of its own for the trunk.
set regs_net [odb::dbNet_create $block clk_regs]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $regs_net
  }
}

# Trunk to the pipes, from the root buffer's net. Every stage drives one
# point-to-point wire of at most trunk_step, except the last, which forks to
# the two pipes of a pair. A fork at the trunk's end (about 200 um and three
# loads) gave 62 to 73 ps of wire delay and 210 ps of slew on routed wires,
# where the placement estimate saw a few ps between the pipe pins.
set pipe_pins [lsort -real -index 1 [lmap iterm $pipe_clocks {list $iterm {*}[centre $iterm]}]]
set pin_y [lindex $pipe_pins 0 2]
set trunk_y [expr {max($port_y, $pin_y + $trunk_rise)}]
set middle_x [expr {([lindex $pipe_pins 0 1] + [lindex $pipe_pins end 1]) / 2}]
set spans [expr {int(ceil(($middle_x - $root_x) / $trunk_step))}]
set net $root_net
set trunk_nets [list $root_net]
set trunk_xs [list $root_x]
for {set index 1} {$index <= $spans} {incr index} {
  set next [odb::dbNet_create $block clk_trunk_$index]
  set x [expr {$root_x + ($middle_x - $root_x) * $index / $spans}]
  new_buffer $trunk_buffer clk_trunk_buffer_$index $net $next $x $trunk_y
  lappend trunk_nets $next
  lappend trunk_xs $x
  set net $next
}

# A line of repeaters from net source, one at (x0, y0), one at (x, y) and
# as many between as keep every span under trunk_step, first along x and then
# along y; returns the last one's output net
proc repeater_line {name source x0 y0 x y} {
  global trunk_buffer trunk_step block
  set run [expr {abs($x - $x0)}]
  set length [expr {$run + abs($y - $y0)}]
  set spans [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $source
  for {set index 0} {$index <= $spans} {incr index} {
    set along [expr {$length * $index / $spans}]
    if {$along <= $run} {
      set px [expr {$x0 + ($x > $x0 ? $along : -$along)}]
      set py $y0
    } else {
      set px $x
      set py [expr {$y0 + ($y > $y0 ? 1 : -1) * ($along - $run)}]
    }
    set next [odb::dbNet_create $block ${name}_$index]
    new_buffer $trunk_buffer ${name}_buffer_$index $net $next $px $py
    set net $next
  }
  return $net
}

# The trunk's end feeds one line a pair, and each line's last buffer sits
# over the middle of its pair and drives both clk pins.
foreach side {0 1} {
  set pair [lrange $pipe_pins [expr {2 * $side}] [expr {2 * $side + 1}]]
  set x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
  set start_x [expr {$middle_x + ($side ? 1.0 : -1.0)}]
  set branch [repeater_line clk_pipes_$side $net $start_x [expr {$trunk_y - 0.54}] \
    $x [expr {$pin_y + $trunk_rise}]]
  foreach pin $pair {
    [lindex $pin 0] connect $branch
  }
}
puts [format "clock: trunk at y %.2f um, %d repeaters to x %.2f um, then a line of repeaters to each pair of pipes" \
  $trunk_y $spans $middle_x]

# Delay still wanted in front of the registers' tree: the pipes' flops (pipe
# pins plus the pipe's own mean) less the top's flops, at SS
proc register_error {} {
  estimate_parasitics -placement
  set groups [clock_sinks]
  set flops [mean [lmap pin [dict get $groups flops] {lindex [insertion $pin core_clk slow] 0}]]
  set pins [mean [lmap pin [dict get $groups pipes] {lindex [insertion $pin core_clk slow] 0}]]
  return [expr {$pins + [pipe_insertion SS] - $flops}]
}

# The registers' tree is fed from a trunk net by a line of repeaters that
# starts beside the net's driver and ends at the tree's first buffer. The tap
# moves towards the root while the registers would be later than the pipes'
# with no chain; the chain then stands beside the tree's first buffer.
set tree_inputs [$regs_net getITerms]
set tree_roots [lmap iterm $tree_inputs {$iterm getInst}]
foreach iterm $tree_inputs {
  $iterm disconnect
}
odb::dbNet_destroy $regs_net
lassign [centre [lindex $tree_inputs 0]] tree_x tree_y
proc tap_trunk {level} {
  global block trunk_nets trunk_xs trunk_y tree_inputs tree_x tree_y
  for {set index 0} {[set inst [$block findInst clk_regs_tap_buffer_$index]] ne "NULL"} {incr index} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy [$block findNet clk_regs_tap_$index]
  }
  set tap_net [repeater_line clk_regs_tap [lindex $trunk_nets $level] \
    [expr {[lindex $trunk_xs $level] + 1.0}] [expr {$trunk_y - 0.54}] [expr {$tree_x - 3.0}] $tree_y]
  foreach iterm $tree_inputs {
    $iterm disconnect
    $iterm connect $tap_net
  }
  return $tap_net
}
for {set level [expr {[llength $trunk_nets] - 1}]} {$level >= 0} {incr level -1} {
  set tap_net [tap_trunk $level]
  set error [register_error]
  puts [format "clock: registers tapped from %s, %+.1f ps wanted" [[lindex $trunk_nets $level] getName] $error]
  if {$error > -8.0} {
    break
  }
}
lassign [balance_chain clk_regs $tap_net $tree_inputs [expr {$tree_x - 2.0}] $tree_y register_error] \
  count error
puts [format "clock: %d delay buffers in front of the registers' tree, %+.1f ps from the pipes' flops" \
  $count [expr {-$error}]]

# SRAM clocks on the registers' tree
source flow/srh_slice/sram_clock.tcl

# Tree cells legal before the repair
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_1_cts

# Checks
run_strict check_placement check_placement -verbose
global_connect
check_supplies
check_macros

# Repair follows in a session of its own, from this database
write_db $build/4_1_cts.odb

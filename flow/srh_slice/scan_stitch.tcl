# The top's chains, stitched by location in serpentine columns. Chains 32 and 33
# run on clk and chain 34 on ring_clk.

set block [ord::get_db_block]
set tie_net [$block findNet scan_tie]
if {$tie_net eq "NULL"} {
  error "no scan_tie net: the scan swap has not run"
}

# The clock port that a flop's CLK reaches, through buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[cell_class [$cell getMaster]] ni {buffer inverter}} {
      break
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "[$inst getName]: CLK reaches no clock port"
}

# Flops waiting for a chain, by domain
set domains [dict create clk {} ring_clk {}]
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SI"} {
    continue
  }
  set inst [$iterm getInst]
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list [$inst getName] $x $y]
}

# Serpentine order: columns 20 um wide from west to east, alternately up and down
proc serpentine {flops} {
  set width [ord::microns_to_dbu 20.0]
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set column [expr {$x / $width}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc stitch {chain names} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  foreach name $names {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  if {$old ne "NULL"} {
    release_net $old
  }
  puts "scan chain $chain: [llength $names] flops"
}

# Drop what drove a port that now belongs to a chain, if nothing else reads it
proc release_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [cell_class [$driver getMaster]] in {tie buffer}} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      release_net $input
    }
  }
}

set core_flops [serpentine [dict get $domains clk]]
set half [expr {([llength $core_flops] + 1) / 2}]
stitch 32 [lrange $core_flops 0 [expr {$half - 1}]]
stitch 33 [lrange $core_flops $half end]
stitch 34 [serpentine [dict get $domains ring_clk]]

# The tie is left with nothing to drive.
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_tie still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
odb::dbNet_destroy $tie_net
odb::dbInst_destroy $tie_inst

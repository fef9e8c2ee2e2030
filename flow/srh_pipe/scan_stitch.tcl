# Scan chains by location, after global placement

source flow/common/fanout_tree.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "scan stitch: $flop_count scan flops for $scan_chains chains"
}

# One strip of the block a chain, west to east, of equal flop counts

# Bands of a column in the given direction, each band snaking east and west
proc serpentine {column band north} {
  set keyed {}
  foreach flop $column {
    lassign $flop name x y
    lappend keyed [list [expr {int($y / $band)}] $x $flop]
  }
  set bands [dict create]
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    dict lappend bands [lindex $item 0] [lindex $item 2]
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$north} {
    set order [lreverse $order]
  }
  set path {}
  set east 1
  foreach key $order {
    set row [dict get $bands $key]
    lappend path {*}[expr {$east ? $row : [lreverse $row]}]
    set east [expr {!$east}]
  }
  return $path
}

# Each chain runs north up the west half of its strip and back south down
# the east half, so both ends lie near the scan pins on the south edge.
set band [ord::microns_to_dbu $scan_band]
set chains {}
foreach strip [split_even [lsort -integer -index 1 $flops] $scan_chains] {
  lassign [split_even $strip 2] west east
  lappend chains [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Stitch: scan_in[c], then each flop's QN into the next SI, then the last
# QN into the buffer that the RTL's constant left on scan_out[c]
set lines [list [format "%-5s %6s %9s  %-40s %s" chain length wire_um first last]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set previous [$block findNet "scan_in\[$chain\]"]
  set wire 0
  set last_x {}
  foreach flop $members {
    lassign $flop name x y
    set inst [$block findInst $name]
    reconnect $inst SI $previous
    reconnect $inst SE $scan_enable
    set previous [pin_net $inst QN]
    if {$last_x ne {}} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
  }

  set out_net [$block findNet "scan_out\[$chain\]"]
  set driver {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || [[$driver getMaster] findMTerm A] eq "NULL"} {
    error "scan stitch: scan_out\[$chain\] has no buffer to take the chain"
  }
  reconnect $driver A $previous

  lappend lines [format "%-5d %6d %9.1f  %-40s %s" $chain [llength $members] \
    [ord::dbu_to_microns $wire] [lindex $members 0 0] [lindex $members end 0]]
}

# Scan ties, now without loads
set ties 0
foreach inst [$block getInsts] {
  if {![string match scan_tie_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm $tie_pin] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] > 1} {
      error "scan stitch: [$net getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr ties
}

# Enable tree
set tree_buffers [fanout_tree $scan_enable [[ord::get_db] findMaster $scan_enable_buffer] \
  $scan_enable_fanout]

lappend lines "$flop_count flops in $scan_chains chains, $ties scan ties removed"
lappend lines "scan_en: $tree_buffers buffers of $scan_enable_buffer, at most $scan_enable_fanout loads each"
set text [join $lines \n]
puts "== scan chains\n$text"
file mkdir $build/reports
set out [open $build/reports/3_1_place_gp_scan_chains.txt w]
puts $out $text
close $out

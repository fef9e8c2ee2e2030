# Scan chains reordered by clock leaf, once the tree is built

# Each chain keeps its flops, but visits them one leaf net at a time, so that
# most shift paths run between flops of one leaf buffer. A shift path between
# two gated trees sees their skew and 10% OCV on the paths that they do not
# share, and placement order alone left 1,700 hold buffers on SI pins.

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [expr {[cell_class [$inst getMaster]] eq "buffer"}]
}

# SI pins reached from a net through buffers, and the buffers on the way
proc scan_loads {net} {
  set found {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [cell_class [$inst getMaster]] eq "scan_flop"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend queue $output
        }
      }
    }
  }
  return [list $found $buffers]
}

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

set lines [list [format "%-5s %6s %6s %9s  %-40s %s" chain length leaves wire_um first last]]
set scan_buffers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {

  # Present order, from scan_in
  set members {}
  set net [$block findNet "scan_in\[$chain\]"]
  while {1} {
    lassign [scan_loads $net] pins buffers
    lappend scan_buffers {*}$buffers
    if {![llength $pins]} {
      break
    }
    if {[llength $pins] > 1} {
      error "scan reorder: chain $chain forks after [$net getName]"
    }
    set flop [[lindex $pins 0] getInst]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }

  # Leaf groups in the order in which the chain first meets them
  set groups [dict create]
  foreach flop $members {
    dict lappend groups [[leaf_net $flop] getName] $flop
  }
  set order {}
  dict for {leaf flops} $groups {
    lappend order {*}$flops
  }
  if {[llength $order] != [llength $members]} {
    error "scan reorder: chain $chain lost flops"
  }

  # Restitch behind the scan_in port buffer, and move the scan_out buffer to
  # the new last flop
  set previous [$block findNet "scan_in\[$chain\]"]
  set in_buffer [$block findInst "port_scan_in_$chain"]
  if {$in_buffer ne "NULL"} {
    set previous [[$in_buffer findITerm Y] getNet]
  }
  set wire 0
  set last {}
  foreach flop $order {
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [[$flop findITerm QN] getNet]
    set box [$flop getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$last ne {}} {
      set wire [expr {$wire + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    }
    set last [list $x $y]
  }
  set out_buffer {}
  foreach iterm [[$block findNet "scan_out\[$chain\]"] getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_buffer [$iterm getInst]
    }
  }
  set input [$out_buffer findITerm A]
  $input disconnect
  $input connect $previous

  lappend lines [format "%-5d %6d %6d %9.1f  %-40s %s" $chain [llength $order] [dict size $groups] \
    [ord::dbu_to_microns $wire] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Scan buffers left without loads
set scan_buffers [lsort -unique $scan_buffers]
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst $scan_buffers {
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads} {
      lappend kept $inst
      continue
    }
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
  set scan_buffers $kept
}

lappend lines "chains reordered by clock leaf after the tree, $removed scan buffers removed"
set text [join $lines \n]
puts "== scan chains\n$text"
set out [open $build/reports/scan_chains.txt w]
puts $out $text
close $out

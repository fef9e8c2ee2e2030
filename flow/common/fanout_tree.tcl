# Even splits and buffer trees over clusters of a net's loads

proc split_even {items parts} {
  set count [llength $items]
  set groups {}
  set first 0
  for {set part 0} {$part < $parts} {incr part} {
    set size [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
    lappend groups [lrange $items $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $groups
}

# repair_design buffers a net of thousands of loads as one chain of buffers
# over 1 ns deep, so such a net gets a tree over clusters of its loads.
proc fanout_tree {net master fanout} {
  set block [ord::get_db_block]
  set level 0
  set added 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list $iterm \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set count [llength $loads]
    if {$count <= $fanout} {
      return $added
    }
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set strips [expr {int(ceil(sqrt($groups)))}]
    set per_strip [expr {($groups + $strips - 1) / $strips}]
    set index 0
    foreach strip [split_even [lsort -integer -index 1 $loads] $strips] {
      foreach group [split_even [lsort -integer -index 2 $strip] $per_strip] {
        if {![llength $group]} {
          continue
        }
        set name "[$net getName]_tree_${level}_$index"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block ${name}_out]
        set sum_x 0
        set sum_y 0
        foreach load $group {
          lassign $load iterm x y
          $iterm disconnect
          $iterm connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        incr index
        incr added
      }
    }
    incr level
  }
}

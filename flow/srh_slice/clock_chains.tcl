# Placement of clock buffers and delay chains, for the tree and its rebalance at global route

proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $inst
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A chain of count delay buffers from net source to the sink pins, stacked
# beside (x, y); with no chain the sinks sit on source itself
proc delay_chain {name source sinks count x y} {
  global block clock_delay_buffer
  for {set index 0} {[set inst [$block findInst ${name}_delay_buffer_$index]] ne "NULL"} {incr index} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy [$block findNet ${name}_delay_net_$index]
  }
  set net $source
  for {set index 0} {$index < $count} {incr index} {
    set next [odb::dbNet_create $block ${name}_delay_net_$index]
    new_buffer $clock_delay_buffer ${name}_delay_buffer_$index $net $next $x [expr {$y + 0.27 * $index}]
    set net $next
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

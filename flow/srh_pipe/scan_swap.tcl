# Scan flops in place of plain ones, with SI and SE tied low until the chains are stitched

set block [ord::get_db_block]
set scan [[ord::get_db] findMaster $scan_master]
set tie [[ord::get_db] findMaster $tie_master]

# Flops to swap
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $plain_flops $master]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach pattern $synchronizers {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {!$keep} {
    lappend flops $name
  }
}
set flops [lsort -dictionary $flops]

# Swap, keeping names and nets
# The scan flop has two more pins than DFFHQN, which dbInst swapMaster refuses.
foreach name $flops {
  set inst [$block findInst $name]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
}

# Tie cells, one for each group of flops that sort together (bits of one register)
set group 0
for {set first 0} {$first < [llength $flops]} {incr first $tie_group} {
  set tie_inst [odb::dbInst_create $block $tie scan_tie_$group]
  set tie_net [odb::dbNet_create $block scan_tie_$group]
  [$tie_inst findITerm $tie_pin] connect $tie_net
  foreach name [lrange $flops $first [expr {$first + $tie_group - 1}]] {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $tie_net
    [$inst findITerm SE] connect $tie_net
  }
  incr group
}
puts "scan swap: [llength $flops] flops to $scan_master, $group tie cells"

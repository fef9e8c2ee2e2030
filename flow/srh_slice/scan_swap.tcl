# Swap every plain flop but the synchronizers' for a scan flop. SE goes to scan_en,
# and SI is tied low until the chains are stitched after global placement.

set block [ord::get_db_block]
set scan [[ord::get_db] findMaster $scan_master]
set tie [[ord::get_db] findMaster $tie_master]

# Synchronizer instances, as synthesis listed them from the RTL hierarchy
set file [open $synchronizer_list]
set synchronizers [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
if {![llength $synchronizers]} {
  error "no synchronizers listed in $synchronizer_list"
}

set flops {}
set kept {}
foreach inst [$block getInsts] {
  if {![string match $plain_flops [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set keep 0
  foreach prefix $synchronizers {
    if {[string first "$prefix." $name] == 0} {
      set keep 1
      break
    }
  }
  if {$keep} {
    lappend kept $name
  } else {
    lappend flops $name
  }
}
set flops [lsort -dictionary $flops]

# Each synchronizer keeps its two plain flops per bit.
foreach prefix $synchronizers {
  if {![llength [lsearch -all -glob $kept "$prefix.*"]]} {
    error "synchronizer $prefix has no flops in the netlist"
  }
}

# Swap, keeping names and nets
# The scan flop has two more pins than DFFHQN, which dbInst swapMaster refuses.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_inst [odb::dbInst_create $block $tie scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie_inst findITerm $tie_pin] connect $tie_net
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
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $tie_net
}
set other [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]
puts "scan swap: [llength $flops] flops to $scan_master, [llength $kept] synchronizer flops kept"
if {[llength $other] != [llength $kept]} {
  error "[expr {[llength $other] - [llength $kept]}] flops of other kinds left unswapped"
}

# Pipes in one row in R0, and SRAM columns against the west edge with pins facing east

set block [ord::get_db_block]

proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc fix_macro {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "macro %s %s at %.3f %.3f" $name $orient [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Pipes
set pipes [instances_of $pipe_master]
if {[llength $pipes] != 4} {
  error "expected four $pipe_master, found [llength $pipes]"
}
set index 0
foreach name $pipes {
  fix_macro $name [expr {$pipe_x + $index * $pipe_pitch}] $pipe_y R0
  incr index
}

# Channels between the pipes stay free of cells.
for {set index 1} {$index < 4} {incr index} {
  set west [expr {$pipe_x + $index * $pipe_pitch - $channel}]
  set box [list $west [expr {$pipe_y - $pipe_halo_y}] \
    [expr {$west + $channel}] [expr {$pipe_top + $pipe_halo_y}]]
  odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]
}

# SRAMs. fakeram has all its pins on its west edge (M4), so every one is
# mirrored to face the arbiter. The 256x128s end just below the pipes' top
# edge, next to the north band, and the 256x64 stands under the first.
set talls [instances_of fakeram_256x128]
set shorts [instances_of fakeram_256x64]
if {[llength $talls] != 3 || [llength $shorts] != 1} {
  error "expected three fakeram_256x128 and one fakeram_256x64, found [llength $talls] and [llength $shorts]"
}
set tall_height [ord::dbu_to_microns [$sram_tall getHeight]]
set short_height [ord::dbu_to_microns [$sram_short getHeight]]
set tall_y [expr {floor(($pipe_top - $tall_height) / $sram_step_y) * $sram_step_y}]
set short_y [expr {floor(($tall_y - $sram_halo_y - $short_height) / $sram_step_y) * $sram_step_y}]
if {$short_y < $pipe_y} {
  error "the SRAM columns do not fit beside the pipes"
}
foreach name $talls x $sram_columns {
  fix_macro $name $x $tall_y MY
}
fix_macro [lindex $shorts 0] [lindex $sram_columns 0] $short_y MY

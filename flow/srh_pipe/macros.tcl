# SID table banks

set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 2} {
  error "expected two $sram_master, found [llength $srams]: $srams"
}

# fakeram has all its pins on its left edge (M4), so the west bank is mirrored.
# sram_y is a multiple of 4.32 um, which keeps the M4 pins on their tracks
# (0.048 um) and the macro's edges on the rows (0.27 um).
set sram_width [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getMaster] getWidth]]
place_macro -macro_name [lindex $srams 0] -location [list 0 $sram_y] -orientation MY -exact
place_macro -macro_name [lindex $srams 1] -location [list [expr {$die_width - $sram_width}] $sram_y] \
  -orientation R0 -exact
foreach name $srams {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts "macro $name [$inst getOrient] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}

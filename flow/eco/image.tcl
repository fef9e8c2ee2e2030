# Picture of the ECO'd slice, its changed cells highlighted

set kit_corners {SS SS}
source flow/eco/top_session.tcl
read_db $build/6_final.odb

set found 0
set file [open $build/reports/eco_changed_cells.txt]
foreach line [split [string trim [read $file]] \n] {
  incr found [select -type Inst -name [lindex $line 1] -highlight 0]
}
close $file
if {!$found} {
  error "no changed cell of $build/reports/eco_changed_cells.txt in the database"
}
# In GUI mode save_image writes nothing without an area
set die [[ord::get_db_block] getDieArea]
save_image -width 900 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build/6_final_eco.png
exit

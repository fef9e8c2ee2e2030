# Picture of the placed north band with the bus repeaters highlighted, in a
# session with the GUI off screen

source flow/srh_slice/settings.tcl

# A GUI session neither stops on an error nor passes on an exit status, so every
# failure here exits by itself and leaves no picture behind.
set picture $build/3_place_bus_repeaters.png
file delete $build/3_place_bus.png $picture

read_db $build/3_place.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {![select -type Inst -name bus_* -highlight 0]} {
  puts "no bus repeaters in $build/3_place.odb"
  exit 1
}

# From a little below the pipes' north edge to the die's
set block [ord::get_db_block]
set band_low 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $pipe_master} {
    set band_low [expr {max($band_low, [[$inst getBBox] yMax])}]
  }
}
set die [$block getDieArea]
save_image -width 1600 -area [list 0 [expr {[ord::dbu_to_microns $band_low] - 4.0}] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $build/3_place_bus.png
if {[catch {exec convert $build/3_place_bus.png -colors 16 PNG8:$picture} message]} {
  puts $message
  file delete $picture
  exit 1
}
exit

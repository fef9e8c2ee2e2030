# Port buffers on every data port

# Each input and output gets one buffer beside its pin, so the top drives a
# single known load and hold cells go behind the buffer, not on the top's net.
# The clock and a port whose net already reaches only buffers (the root of the
# scan_en tree) are left alone.
set block [ord::get_db_block]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set tree_root 1
  foreach iterm $loads {
    if {[cell_class [[$iterm getInst] getMaster]] ne "buffer"} {
      set tree_root 0
    }
  }
  if {$tree_root} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] < $die_height / 2 ? 2.0 : $die_height - 2.0}]
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name "port_[string map {[ _ ] {}} [$bterm getName]]"
  lappend buffered [$bterm getName]
}
puts "port buffers: [llength $buffered] of $port_buffer"

# Port buffers on every data port

# Each input and output gets one buffer, so the top drives a single known
# load and hold cells go behind the buffer, not on the top's net. An input's
# buffer drives only local loads and is the smaller cell. The clock and
# scan_en, whose port is the root of its own tree, are left alone.
proc add_port_buffers {patterns skip} {
  set block [ord::get_db_block]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL" || $name in {clk scan_en}} {
      continue
    }
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set wanted 0
      }
    }
    if {!$wanted || [llength [$net getITerms]] == 0} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[ord::dbu_to_microns [$box yMin]] < $::die_height / 2 ? 2.0 : $::die_height - 2.0}]
    set cell [expr {[$bterm getIoType] eq "INPUT" ? $::port_input_buffer : $::port_buffer}]
    insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
      -buffer_name "port_[string map {[ _ ] {}} $name]"
    incr buffered
  }
  return $buffered
}

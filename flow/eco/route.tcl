# ECO detailed route, fill and final views of one level (ECO_LEVEL: pipe or top)

set level $::env(ECO_LEVEL)
set kit_corners {SS SS}
source flow/eco/${level}_session.tcl
source flow/eco/eco.tcl

read_db $build/5_eco_grt.odb
setup_level

# Pins that an earlier attempt left without an access point (DRT-1231). The
# nets of their cells and of the cells beside them lose their old wires, and
# the router then finds those pins afresh.
set pin_file [report_file eco_route access_pins]
set pins {}
if {[file exists $pin_file]} {
  set file [open $pin_file]
  set pins [split [string trim [read $file]] \n]
  close $file
}
set cells {}
foreach pin $pins {
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "DRT-1231 pin $pin is not in the database"
  }
  lappend cells [$iterm getInst]
}
lassign [nets_to_reroute $cells $eco_reach 0] count nets
puts "== eco_route access pins\n[llength $pins] pins from earlier attempts, [destroy_wires $nets] nets of $count cells cleared"

# Last resort, when cleared nets only move the fault elsewhere: every signal
# wire goes, and the router follows the guides of the whole level afresh.
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
  puts "== eco_route all nets\n[destroy_wires $nets] signal nets cleared"
}

# A pin without an access point stops the router with DRT-1231. The make
# recipe then reads the pin from the log, adds it to the list above and
# runs this script again.
set markers [report_file eco_route drc_markers]
detailed_route -droute_end_iter $route_iterations -output_drc $markers -verbose 1

set file [open $markers]
set count [regexp -all -line {^violation type:} [read $file]]
close $file
write_text [report_file eco_route drc] "detailed route: $count DRC markers after the last iteration"
if {$count} {
  error "detailed route: $count DRC markers after the last iteration"
}

# Fill, with the taps kept
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $tap_master $fill_cells] $build/6_final.v

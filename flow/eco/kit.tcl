# Updated kit for the ECO sessions (build/kit/asap7, from make kit)

set kit_dir $::env(ECO_KIT)
set kit_lib_dir $kit_dir/lib/NLDM
set kit_rules $kit_dir/rcx_patterns.rules
set kit_rc $kit_dir/setRC.tcl
set kit_banned_list $::env(ECO_BANNED)
set installed_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set eco_threads $::env(ECO_THREADS)

foreach file [list $kit_lib_dir $kit_rules $kit_rc $kit_banned_list] {
  if {![file exists $file]} {
    error "updated kit: $file is missing (make kit)"
  }
}

# Barred cells, one a line with the reason after the name
set banned_cells {}
set file [open $kit_banned_list]
foreach line [split [read $file] \n] {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend banned_cells [lindex $line 0]
  }
}
close $file
if {[llength $banned_cells] == 0} {
  error "updated kit: no cell names in $kit_banned_list"
}

# The shared session scripts read the SS Liberty, the kit's from the
# installed platform. Each read is turned into one a corner, and a kit file
# is read from the copy. kit_corners maps STA corner names to kit corners.
proc read_kit_liberty {init} {
  define_corners {*}[dict keys $::kit_corners]
  rename ::read_liberty ::read_liberty_installed
  proc ::read_liberty {args} {
    set file [string map [list $::installed_lib_dir $::kit_lib_dir] [lindex $args end]]
    dict for {corner kit_corner} $::kit_corners {
      set copy [regsub {_SS([_.])} $file "_$kit_corner\\1"]
      if {![file exists $copy]} {
        error "read_liberty: $copy is missing"
      }
      read_liberty_installed -corner $corner $copy
    }
  }
  uplevel #0 [list source $init]
  rename ::read_liberty {}
  rename ::read_liberty_installed ::read_liberty
  set_thread_count $::eco_threads
}

# Cell choice and wires of the updated kit
proc setup_kit {dont_use} {
  set_dont_use $dont_use
  foreach cell $::banned_cells {
    set found [get_lib_cells -quiet */$cell]
    if {[llength $found]} {
      set_dont_use $found
    }
  }
  source $::kit_rc
}

# Parasitics extracted with the kit's rules, the same file at every corner
proc read_kit_spef {spef} {
  foreach corner [dict keys $::kit_corners] {
    read_spef -corner $corner $spef
  }
}

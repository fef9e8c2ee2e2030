# Views of the placed pipe for the top

source flow/srh_slice/settings.tcl

set_thread_count $threads
set view $::env(TOP_VIEW)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
file mkdir $views

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef

# Abstract, from the floorplan or any later database
if {$view eq "lef"} {
  set source $::env(TOP_PIPE_DB)
  read_db $source
  write_abstract_lef -bloat_occupied_layers $pipe_lef
  puts "views: $pipe_lef from $source"
  exit
}

# With several corners loaded, every model gets the slow clock to output, so
# each corner has a session of its own.
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${view}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${view}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

set source $::env(TOP_PIPE_DB)
read_db $source

# The pipe's own SDC, less its port driver and case analysis. write_timing_model
# counts a driving cell into every arc (about 25 ps on ASAP7), and the case
# analysis would drop the scan arcs that the top's shift mode times.
set file [open $pipe_sdc]
set text [read $file]
close $file
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    continue
  }
  lappend kept $line
}
set view_sdc $views/srh_pipe_views.sdc
set file [open $view_sdc w]
puts $file [join $kept \n]
close $file
read_sdc $view_sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# The model holds the pipe's own paths, and the top supplies the clock's source latency.
set_clock_latency -source 0 [all_clocks]
set model $views/srh_pipe_$view.lib
write_timing_model -library_name srh_pipe_$view -cell_name $pipe_master $model

# The placed pipe has no clock tree, so its arcs are found with an ideal clock,
# yet this OpenSTA still writes the propagated delay through the unbuffered
# clock gates (about 2 ns) as the model's clock tree path, and the top then
# takes that delay off every output arc. The clock tree path groups are dropped,
# as a model made with ideal clocks should have none.
set file [open $model]
set lines [split [read $file] \n]
close $file
set kept {}
set dropped 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    lappend kept $line
    continue
  }
  set group [list $line]
  set depth 1
  while {$depth > 0} {
    incr index
    set line [lindex $lines $index]
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  }
  if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $group \n]]} {
    incr dropped
  } else {
    lappend kept {*}$group
  }
}
if {$dropped != 2} {
  error "expected two clock tree path groups in $model, found $dropped"
}
set file [open $model w]
puts -nonewline $file [join $kept \n]
close $file
puts "views: $model from $source"

# srh_pipe views for the top, one kind or one corner a session (view: lef, or SS, TT, FF)

source flow/srh_pipe/settings.tcl
set view $::env(PIPE_VIEW)
file mkdir $build/views

# Abstract, with the M6 straps as supply pins
if {$view eq "lef"} {
  source flow/common/asap7_init.tcl
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  exit
}

set pipe_corners [list [string tolower $view] $view]
source flow/srh_pipe/corners.tcl
source flow/srh_pipe/report.tcl
read_db $build/6_final.odb
setup_block

# Timing with extracted wires, against the flow's constraints
if {$::env(PIPE_STEP) eq "report"} {
  set ::clock_tree_built 1
  read_constraints $flow_sdc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/views/${design}_$view.spef
  read_spef $build/views/${design}_$view.spef
  report_corner_slack 6_final_$view [string tolower $view]
  report_clock_tree 6_final_$view [string tolower $view]
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file 6_final_$view electrical]
  exit
}

# Timing model from the same wires, without port drivers
read_spef $build/views/${design}_$view.spef
set ::clock_tree_built 1
read_constraints $views_sdc
write_timing_model -library_name ${design}_$view -cell_name $design $build/views/${design}_$view.lib

# Pin limits, which write_timing_model leaves out. The inputs carry the slew
# at which the model was written, and the outputs the port buffer's load limit
# less 24 fF for its own wire inside the pipe.
set model $build/views/${design}_$view.lib
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set limited {}
set pin ""
foreach line $lines {
  lappend limited $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^(\s*)direction : (input|output);} $line -> indent direction]} {
    if {$direction eq "input" && $pin ne "clk"} {
      lappend limited "${indent}max_transition : $model_input_slew;"
    } elseif {$direction eq "output"} {
      lappend limited "${indent}max_capacitance : $model_output_load;"
    }
    set pin ""
  }
}
set file [open $model w]
puts -nonewline $file [join $limited "\n"]
close $file

# srh_pipe views under the updated kit, one kind or one corner a session
# (ECO_VIEW: lef, extract, or SS, TT, FF with ECO_STEP report or model)

set view $::env(ECO_VIEW)

# Abstract, with the M6 straps as supply pins
if {$view eq "lef"} {
  source flow/srh_pipe/settings.tcl
  set build $::env(ECO_OUT)
  file mkdir $build/views
  read_db $build/6_final.odb
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  exit
}

# Parasitics, written once in their own session: the updated rules have one
# model, so every corner reads the same file.
if {$view eq "extract"} {
  source flow/srh_pipe/settings.tcl
  set build $::env(ECO_OUT)
  file mkdir $build/views
  source flow/eco/kit.tcl
  set_thread_count $eco_threads
  read_db $build/6_final.odb
  extract_parasitics -ext_model_file $kit_rules
  write_spef $build/views/$design.spef
  exit
}

set kit_corners [list $view $view]
source flow/eco/pipe_session.tcl
read_db $build/6_final.odb
setup_kit $eco_dont_use
set spef $build/views/$design.spef
set ::clock_tree_built 1

# Timing with extracted wires, against the flow's constraints
if {$::env(ECO_STEP) eq "report"} {
  read_constraints $flow_sdc
  read_spef $spef
  report_corner_slack 6_final_$view $view
  report_clock_tree 6_final_$view $view
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file 6_final_$view electrical]
  exit
}

# Timing model from the same wires, without port drivers
read_spef $spef
read_constraints $views_sdc
set model $build/views/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $model

# Pin limits, which write_timing_model leaves out. The inputs carry the slew
# at which the model was written, and the outputs the port buffer's load limit
# less 24 fF for its own wire inside the pipe.
set file [open $model]
set lines [split [read $file] \n]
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
puts -nonewline $file [join $limited \n]
close $file

# srh_slice hand-off views of the ECO'd database under the updated kit, one
# kind or one corner a session (ECO_VIEW: lef, extract, or SS, TT, FF)

set handoff_view $::env(ECO_VIEW)
set handoff $::env(ECO_HANDOFF)
file mkdir $handoff
set kit_corners [expr {$handoff_view in {SS TT FF} ? [list $handoff_view $handoff_view] : {SS SS}}]
source flow/eco/top_session.tcl
read_db $build/6_final.odb

# Abstract, with the M9 straps as supply pins
if {$handoff_view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  exit
}

# The top's wires, once: the updated rules have one model for every corner
if {$handoff_view eq "extract"} {
  extract_parasitics -ext_model_file $kit_rules
  write_spef $handoff/$design.spef
  exit
}

setup_level
set ::clock_tree_built 1
source flow/eco/early_model.tcl

# The pipe's hand-off models, the early one for the earliest paths
read_liberty -corner $handoff_view -min $views/srh_pipe_${handoff_view}_early.lib

# The functional SDC less its port drivers, because write_timing_model counts a
# driving cell into every arc
set file [open $func_sdc]
set kept {}
foreach line [split [read $file] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
close $file
set model_sdc $handoff/${design}_model_$handoff_view.sdc
set file [open $model_sdc w]
puts $file [join $kept \n]
close $file

# Timing model from the extracted wires; the pipes' own wires are inside their models
read_spef $handoff/$design.spef
read_sdc $model_sdc
set late $handoff/${design}_$handoff_view.lib
write_timing_model -library_name ${design}_$handoff_view -cell_name $design $late
puts "handoff: $late"

# Early companion, derated checks and the reset bounds. HANDOFF_BOUNDS=off
# leaves the bounds out, for the comparison's fail-once test only.
set arrivals [early_arrivals $late]
derate_checks $late $model_sdc
if {[info exists ::env(HANDOFF_BOUNDS)] && $::env(HANDOFF_BOUNDS) eq "off"} {
  puts "handoff: path bounds left out of $late (HANDOFF_BOUNDS=off)"
} else {
  carry_path_bounds $late $model_sdc
}
write_early_model $late $handoff/${design}_${handoff_view}_early.lib $arrivals
file delete $model_sdc

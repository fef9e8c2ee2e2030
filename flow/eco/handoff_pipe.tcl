# srh_pipe hand-off timing models, one corner a session (ECO_VIEW: SS, TT or FF)

set view $::env(ECO_VIEW)
set handoff $::env(ECO_HANDOFF)
set kit_corners [list $view $view]
source flow/eco/pipe_session.tcl
source flow/eco/early_model.tcl
read_db $build/6_final.odb
setup_kit $eco_dont_use
set ::clock_tree_built 1
read_spef $build/views/$design.spef
read_constraints $views_sdc
set late $handoff/${design}_$view.lib
file copy -force $build/views/${design}_$view.lib $late
set arrivals [early_arrivals $late]
derate_checks $late constraints/srh_pipe_func.sdc
write_early_model $late $handoff/${design}_${view}_early.lib $arrivals

# srh_pipe, constraints of the timing views for the top: the flow's, without port drivers

set pipe_views 1
source constraints/srh_pipe_flow.sdc

# Input slew
# The model's setup arcs are written at a 150 ps input slew, the limit that
# the model then carries on its input pins, so the top keeps its nets under it.
# Hold arcs stay at an ideal input slew.
set_input_transition -max 150 [delete_from_list [all_inputs] [get_ports clk]]
set_input_transition -min 0 [delete_from_list [all_inputs] [get_ports clk]]

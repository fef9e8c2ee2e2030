# srh_pipe, the layout flow's constraints: functional mode with the test inputs free

source constraints/srh_pipe_func.sdc

# Parser interface
# The views write their setup arcs at a 150 ps input slew, which makes a
# delay cell on the hdr_valid stem about 40 ps slower than the flow sees
# (setup 206 ps in the model against 166 ps here, and 6.7 ps short at the
# top). The flow keeps those 40 ps, so that hold repair pads the branches
# instead of the stem into the input register's clock gate.
set_input_delay {*}$core -max 550 [get_ports {hdr_valid hdr_data[*] hdr_meta[*]}]
# hdr_valid feeds the clock gate's enable, which holds the pin's setup, and
# u_ctrl.valid[0], which holds its hold: 9.3 ps at FF against the input at
# the mean arrival, and 224 ps of setup here. The top can only delay the
# whole pin, which its setup through the gate does not allow: in the release
# run of 67bbefc the top's repair stopped at -10.0 ps of hold at FF on
# u_pipeN/hdr_valid, 30 ps short of its 20 ps margin. The flow therefore
# times the pin's hold from 40 ps before the mean, so that the pipe's repair
# delays the branch into u_ctrl.valid[0] and leaves the gate's branch alone.
set_input_delay {*}$core -min -40 [get_ports hdr_valid]

# Test inputs
# Sign-off holds scan_en and scan_mode in each mode, but the flow frees them.
# Repair skips a net held by case analysis, so scan_en would reach its 7,840
# pins unbuffered, and OpenSTA passes no clock through a gate whose SE is held
# at 1, so the shift paths behind the gates would get no hold repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 550 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]

# Multicycle: both change only between shift and capture, with the clock
# at the shift period (10 ns), so they get ten core cycles for setup and keep
# the hold check of the launching edge.
set_multicycle_path 10 -setup -from [get_ports {scan_en scan_mode}]
set_multicycle_path 9 -hold -from [get_ports {scan_en scan_mode}]

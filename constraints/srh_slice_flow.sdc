# srh_slice, the layout flow's constraints: functional mode with the test inputs free

source constraints/srh_slice_func.sdc

# Requests from the pipes
# The pipe's model gives each output one clock-to-output arc from the late
# path and derives the early one at 0.95 of it, about 60 ps later than the
# flat early path on req_ (222 against 160 ps at FF). The arbiter's queue
# registers, which take only the requests, get 60 ps more hold uncertainty,
# so that repair pads those paths as flat timing needs.
set_clock_uncertainty -hold 70 [get_pins {u_arbiter.g_queue*.in_*/CLK}]

# Test inputs
# Sign-off holds scan_en and scan_mode in each mode, but the flow frees them,
# because repair skips a net under case analysis and scan_en reaches every
# scan flop of the top and the four pipes.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 550 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]

# Multicycle: both change only between shift and capture, with the clocks at
# the shift period (10 ns), so they get ten core cycles or two ring cycles for
# setup and keep the hold check of the launching edge. The ring's hold is moved
# on its own edges, because a hold multicycle counts the launching clock's by
# default and put the check 26 ns late.
set test_inputs [get_ports {scan_en scan_mode}]
set_multicycle_path 10 -setup -from $test_inputs -to [get_clocks core_clk]
set_multicycle_path 9 -hold -from $test_inputs -to [get_clocks core_clk]
set_multicycle_path 2 -setup -from $test_inputs -to [get_clocks ring_clk]
set_multicycle_path 1 -hold -end -from $test_inputs -to [get_clocks ring_clk]

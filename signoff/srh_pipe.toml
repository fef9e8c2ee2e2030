include = "signoff/srh_pipe.limits.toml"
design = "designs/srh_pipe.json"

[files]
synth = "build/srh_pipe/1_synth.v"
odb = "build/srh_pipe/6_final.odb"
gds = "build/srh_pipe/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/srh_pipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srh_pipe_shift.sdc"]

# Port budgets, from the top's less about 60 ps of port buffer and band wire
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = ["rw_*"]
modes = ["func"]
output_ns = [0.0, 0.46]

# Top registers across the north band
[[timing.port]]
name = ["lst_*", "tw_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

# Any port in shift
[[timing.port]]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SID table banks, and the list store that the shared bench builds around the pipe
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Scan flops are swapped in after the floorplan and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; scan_en is 0 in functional mode"

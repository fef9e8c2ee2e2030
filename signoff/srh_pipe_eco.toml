include = "signoff/srh_pipe.limits.toml"
design = "designs/srh_pipe.json"

# The kit-update ECO of the signed-off pipe. The start and the ECO's build
# can be named on the command line (-D start=... -D eco=...).
[vars]
start = "build/srh_pipe"
eco = "build/srh_pipe_eco"

[files]
synth = "$start/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# Updated kit: barred cells marked dont_use, M1 to M5 capacitance x1.12
[[corner]]
name = "SS"
rcx = "build/kit/asap7/rcx_patterns.rules"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
rcx = "build/kit/asap7/rcx_patterns.rules"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
rcx = "build/kit/asap7/rcx_patterns.rules"
lib = [
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "build/kit/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

# Macro placement is held too, which scripts/eco_macros.py checks, so that
# placement need not list every new and resized cell as an exception.
[frozen]
start = "$start/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline"]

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

# Top registers across the north band. Their minimum is the fastest top
# register's clock to output at FF, which the top's sign-off checks at these
# pins through the pipe's timing model.
[[timing.port]]
name = ["lst_*", "tw_*", "rst_n"]
modes = ["func"]
input_ns = [0.02, 0.55]

[[timing.port]]
name = ["lst_*", "tw_*", "rst_n"]
modes = ["shift"]
input_ns = [0.02, 3.0]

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

# Ports that the specification leaves unused or constant
[[allow]]
what = "unread_input"
names = [
  "hdr_meta[20]", "hdr_meta[21]", "hdr_meta[22]", "hdr_meta[23]", "hdr_meta[24]",
  "hdr_meta[25]", "hdr_meta[26]", "hdr_meta[27]", "hdr_meta[28]", "hdr_meta[29]",
  "hdr_meta[30]", "hdr_meta[31]", "hdr_meta[32]", "hdr_meta[33]", "hdr_meta[34]",
  "hdr_meta[35]", "hdr_meta[36]", "hdr_meta[37]", "hdr_meta[38]", "hdr_meta[39]",
  "hdr_meta[40]", "hdr_meta[41]", "hdr_meta[42]", "hdr_meta[43]", "hdr_meta[44]",
  "hdr_meta[45]", "hdr_meta[46]", "hdr_meta[47]", "hdr_meta[48]", "hdr_meta[49]",
  "hdr_meta[50]", "hdr_meta[51]", "hdr_meta[52]", "hdr_meta[53]", "hdr_meta[54]",
  "hdr_meta[55]", "hdr_meta[56]", "hdr_meta[57]", "hdr_meta[58]", "hdr_meta[59]",
  "hdr_meta[60]", "hdr_meta[61]", "hdr_meta[62]", "hdr_meta[63]",
  "lst_list[386]", "lst_list[387]", "lst_list[388]", "lst_list[389]", "lst_list[390]",
  "lst_list[391]",
  "lst_list[424]", "lst_list[425]", "lst_list[426]", "lst_list[427]", "lst_list[428]",
  "lst_list[429]", "lst_list[430]", "lst_list[431]", "lst_list[432]", "lst_list[433]",
  "lst_list[434]", "lst_list[435]", "lst_list[436]", "lst_list[437]", "lst_list[438]",
  "lst_list[439]", "lst_list[440]", "lst_list[441]", "lst_list[442]", "lst_list[443]",
  "lst_list[444]", "lst_list[445]", "lst_list[446]", "lst_list[447]",
]
reason = "meta[63:20] is ignored, and policy word bits 7:2 and 63:40 (lst_list 391:386 and 447:424) are reserved (Cremona-SRH interface, Metadata and Encapsulating actions)"

[[allow]]
what = "constant_output"
names = ["rw_len[0]", "rw_len[1]", "rw_len[2]", "rw_strip[0]", "rw_strip[1]", "rw_strip[2]"]
reason = "every rewrite length (0, 40, 48 + 16n) and strip length (0, 40, 40 + SRH length, 48) is a multiple of 8 bytes"

# Scan flops are swapped in after the floorplan and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; scan_en is 0 in functional mode"

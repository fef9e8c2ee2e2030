include = "signoff/srh_slice.limits.toml"
design = "design.json"

# The kit-update ECO of the routed slice, with the ECO'd pipe inside. The
# start, the builds and the pipe's sign-off run can be named on the command
# line (-D start=... -D eco=... -D pipe=... -D pipe_signoff=...).
[vars]
start = "build/srh_slice"
eco = "build/srh_slice_eco"
pipe = "build/srh_pipe_eco"
pipe_signoff = "build/signoff/srh_pipe_eco"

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

# Macro placement, the four pipes and the SRAMs, is held too, which
# scripts/eco_macros.py checks, so that placement need not list every new
# and resized cell as an exception.
[frozen]
start = "$start/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/srh_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srh_slice_shift.sdc"]

# Hardened pipe, placed four times: the ECO'd pipe's views, written under the updated kit, and its GDS
[[macro]]
name = "srh_pipe"
lef = "$pipe/views/srh_pipe.lef"
lib = { slow = "$pipe/views/srh_pipe_SS.lib", typical = "$pipe/views/srh_pipe_TT.lib", fast = "$pipe/views/srh_pipe_FF.lib" }
gds = "$pipe/6_final.gds"
report = "$pipe_signoff/report.json"

# List store and SID table SRAMs
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Resets, asynchronous to both clocks (Cremona-SRH interface, Resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin; a two-flop synchronizer in the clk domain takes it in assertion and release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset pin; a two-flop synchronizer in the ring_clk domain takes it in assertion and release"

# Ring write handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req"]
reason = "four-phase request from the ring node into the core's write engine"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack"]
reason = "four-phase acknowledge from the write engine back to the ring node"

# Reset state seen across the domains
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "the ring node answers BUSY while the core is in reset, from its two-flop view of the core reset"

# Held write
[[crossing]]
scheme = "qualified"
from = ["u_ring.held_target", "u_ring.held_index", "u_ring.held_data"]
reason = "loaded only when a frame is accepted and unchanged while req or ack is high; the core copies it once, enabled by the synchronized req"

# Scan inputs of the pipes in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_pipe*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so no pipe selects a scan input; the functional SDC gives these ports a setup false path, and the equivalence check with scan_en held at 0 shows that no register depends on scan_in"

# Scan flops are swapped in after the floorplan and the top's chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow; scan_en is 0 in functional mode"

# Assumed bump array: each rail's bumps on a 40 um lattice, 16 um pads, fed at the
# M9 straps under each pad. Written by scripts/srh_slice_bumps.py from the floorplan.
[power]
sources.VDD = [
  ["M9", 23.16, 12.0],
  ["M9", 23.16, 16.0],
  ["M9", 23.16, 20.0],
  ["M9", 23.16, 24.0],
  ["M9", 23.16, 28.0],
  ["M9", 15.16, 12.0],
  ["M9", 15.16, 16.0],
  ["M9", 15.16, 20.0],
  ["M9", 15.16, 24.0],
  ["M9", 15.16, 28.0],
  ["M9", 63.16, 12.0],
  ["M9", 63.16, 16.0],
  ["M9", 63.16, 20.0],
  ["M9", 63.16, 24.0],
  ["M9", 63.16, 28.0],
  ["M9", 55.16, 12.0],
  ["M9", 55.16, 16.0],
  ["M9", 55.16, 20.0],
  ["M9", 55.16, 24.0],
  ["M9", 55.16, 28.0],
  ["M9", 103.16, 12.0],
  ["M9", 103.16, 16.0],
  ["M9", 103.16, 20.0],
  ["M9", 103.16, 24.0],
  ["M9", 103.16, 28.0],
  ["M9", 95.16, 12.0],
  ["M9", 95.16, 16.0],
  ["M9", 95.16, 20.0],
  ["M9", 95.16, 24.0],
  ["M9", 95.16, 28.0],
  ["M9", 143.16, 12.0],
  ["M9", 143.16, 16.0],
  ["M9", 143.16, 20.0],
  ["M9", 143.16, 24.0],
  ["M9", 143.16, 28.0],
  ["M9", 135.16, 12.0],
  ["M9", 135.16, 16.0],
  ["M9", 135.16, 20.0],
  ["M9", 135.16, 24.0],
  ["M9", 135.16, 28.0],
  ["M9", 183.16, 12.0],
  ["M9", 183.16, 16.0],
  ["M9", 183.16, 20.0],
  ["M9", 183.16, 24.0],
  ["M9", 183.16, 28.0],
  ["M9", 175.16, 12.0],
  ["M9", 175.16, 16.0],
  ["M9", 175.16, 20.0],
  ["M9", 175.16, 24.0],
  ["M9", 175.16, 28.0],
  ["M9", 223.16, 12.0],
  ["M9", 223.16, 16.0],
  ["M9", 223.16, 20.0],
  ["M9", 223.16, 24.0],
  ["M9", 223.16, 28.0],
  ["M9", 215.16, 12.0],
  ["M9", 215.16, 16.0],
  ["M9", 215.16, 20.0],
  ["M9", 215.16, 24.0],
  ["M9", 215.16, 28.0],
  ["M9", 263.16, 12.0],
  ["M9", 263.16, 16.0],
  ["M9", 263.16, 20.0],
  ["M9", 263.16, 24.0],
  ["M9", 263.16, 28.0],
  ["M9", 255.16, 12.0],
  ["M9", 255.16, 16.0],
  ["M9", 255.16, 20.0],
  ["M9", 255.16, 24.0],
  ["M9", 255.16, 28.0],
  ["M9", 303.16, 12.0],
  ["M9", 303.16, 16.0],
  ["M9", 303.16, 20.0],
  ["M9", 303.16, 24.0],
  ["M9", 303.16, 28.0],
  ["M9", 295.16, 12.0],
  ["M9", 295.16, 16.0],
  ["M9", 295.16, 20.0],
  ["M9", 295.16, 24.0],
  ["M9", 295.16, 28.0],
  ["M9", 343.16, 12.0],
  ["M9", 343.16, 16.0],
  ["M9", 343.16, 20.0],
  ["M9", 343.16, 24.0],
  ["M9", 343.16, 28.0],
  ["M9", 335.16, 12.0],
  ["M9", 335.16, 16.0],
  ["M9", 335.16, 20.0],
  ["M9", 335.16, 24.0],
  ["M9", 335.16, 28.0],
  ["M9", 383.16, 12.0],
  ["M9", 383.16, 16.0],
  ["M9", 383.16, 20.0],
  ["M9", 383.16, 24.0],
  ["M9", 383.16, 28.0],
  ["M9", 375.16, 12.0],
  ["M9", 375.16, 16.0],
  ["M9", 375.16, 20.0],
  ["M9", 375.16, 24.0],
  ["M9", 375.16, 28.0],
  ["M9", 23.16, 52.0],
  ["M9", 23.16, 56.0],
  ["M9", 23.16, 60.0],
  ["M9", 23.16, 64.0],
  ["M9", 23.16, 68.0],
  ["M9", 15.16, 52.0],
  ["M9", 15.16, 56.0],
  ["M9", 15.16, 60.0],
  ["M9", 15.16, 64.0],
  ["M9", 15.16, 68.0],
  ["M9", 63.16, 52.0],
  ["M9", 63.16, 56.0],
  ["M9", 63.16, 60.0],
  ["M9", 63.16, 64.0],
  ["M9", 63.16, 68.0],
  ["M9", 55.16, 52.0],
  ["M9", 55.16, 56.0],
  ["M9", 55.16, 60.0],
  ["M9", 55.16, 64.0],
  ["M9", 55.16, 68.0],
  ["M9", 103.16, 52.0],
  ["M9", 103.16, 56.0],
  ["M9", 103.16, 60.0],
  ["M9", 103.16, 64.0],
  ["M9", 103.16, 68.0],
  ["M9", 95.16, 52.0],
  ["M9", 95.16, 56.0],
  ["M9", 95.16, 60.0],
  ["M9", 95.16, 64.0],
  ["M9", 95.16, 68.0],
  ["M9", 143.16, 52.0],
  ["M9", 143.16, 56.0],
  ["M9", 143.16, 60.0],
  ["M9", 143.16, 64.0],
  ["M9", 143.16, 68.0],
  ["M9", 135.16, 52.0],
  ["M9", 135.16, 56.0],
  ["M9", 135.16, 60.0],
  ["M9", 135.16, 64.0],
  ["M9", 135.16, 68.0],
  ["M9", 183.16, 52.0],
  ["M9", 183.16, 56.0],
  ["M9", 183.16, 60.0],
  ["M9", 183.16, 64.0],
  ["M9", 183.16, 68.0],
  ["M9", 175.16, 52.0],
  ["M9", 175.16, 56.0],
  ["M9", 175.16, 60.0],
  ["M9", 175.16, 64.0],
  ["M9", 175.16, 68.0],
  ["M9", 223.16, 52.0],
  ["M9", 223.16, 56.0],
  ["M9", 223.16, 60.0],
  ["M9", 223.16, 64.0],
  ["M9", 223.16, 68.0],
  ["M9", 215.16, 52.0],
  ["M9", 215.16, 56.0],
  ["M9", 215.16, 60.0],
  ["M9", 215.16, 64.0],
  ["M9", 215.16, 68.0],
  ["M9", 263.16, 52.0],
  ["M9", 263.16, 56.0],
  ["M9", 263.16, 60.0],
  ["M9", 263.16, 64.0],
  ["M9", 263.16, 68.0],
  ["M9", 255.16, 52.0],
  ["M9", 255.16, 56.0],
  ["M9", 255.16, 60.0],
  ["M9", 255.16, 64.0],
  ["M9", 255.16, 68.0],
  ["M9", 303.16, 52.0],
  ["M9", 303.16, 56.0],
  ["M9", 303.16, 60.0],
  ["M9", 303.16, 64.0],
  ["M9", 303.16, 68.0],
  ["M9", 295.16, 52.0],
  ["M9", 295.16, 56.0],
  ["M9", 295.16, 60.0],
  ["M9", 295.16, 64.0],
  ["M9", 295.16, 68.0],
  ["M9", 343.16, 52.0],
  ["M9", 343.16, 56.0],
  ["M9", 343.16, 60.0],
  ["M9", 343.16, 64.0],
  ["M9", 343.16, 68.0],
  ["M9", 335.16, 52.0],
  ["M9", 335.16, 56.0],
  ["M9", 335.16, 60.0],
  ["M9", 335.16, 64.0],
  ["M9", 335.16, 68.0],
  ["M9", 383.16, 52.0],
  ["M9", 383.16, 56.0],
  ["M9", 383.16, 60.0],
  ["M9", 383.16, 64.0],
  ["M9", 383.16, 68.0],
  ["M9", 375.16, 52.0],
  ["M9", 375.16, 56.0],
  ["M9", 375.16, 60.0],
  ["M9", 375.16, 64.0],
  ["M9", 375.16, 68.0],
  ["M9", 23.16, 92.0],
  ["M9", 23.16, 96.0],
  ["M9", 23.16, 100.0],
  ["M9", 23.16, 104.0],
  ["M9", 23.16, 108.0],
  ["M9", 15.16, 92.0],
  ["M9", 15.16, 96.0],
  ["M9", 15.16, 100.0],
  ["M9", 15.16, 104.0],
  ["M9", 15.16, 108.0],
  ["M9", 63.16, 92.0],
  ["M9", 63.16, 96.0],
  ["M9", 63.16, 100.0],
  ["M9", 63.16, 104.0],
  ["M9", 63.16, 108.0],
  ["M9", 55.16, 92.0],
  ["M9", 55.16, 96.0],
  ["M9", 55.16, 100.0],
  ["M9", 55.16, 104.0],
  ["M9", 55.16, 108.0],
  ["M9", 103.16, 92.0],
  ["M9", 103.16, 96.0],
  ["M9", 103.16, 100.0],
  ["M9", 103.16, 104.0],
  ["M9", 103.16, 108.0],
  ["M9", 95.16, 92.0],
  ["M9", 95.16, 96.0],
  ["M9", 95.16, 100.0],
  ["M9", 95.16, 104.0],
  ["M9", 95.16, 108.0],
  ["M9", 143.16, 92.0],
  ["M9", 143.16, 96.0],
  ["M9", 143.16, 100.0],
  ["M9", 143.16, 104.0],
  ["M9", 143.16, 108.0],
  ["M9", 135.16, 92.0],
  ["M9", 135.16, 96.0],
  ["M9", 135.16, 100.0],
  ["M9", 135.16, 104.0],
  ["M9", 135.16, 108.0],
  ["M9", 183.16, 92.0],
  ["M9", 183.16, 96.0],
  ["M9", 183.16, 100.0],
  ["M9", 183.16, 104.0],
  ["M9", 183.16, 108.0],
  ["M9", 175.16, 92.0],
  ["M9", 175.16, 96.0],
  ["M9", 175.16, 100.0],
  ["M9", 175.16, 104.0],
  ["M9", 175.16, 108.0],
  ["M9", 223.16, 92.0],
  ["M9", 223.16, 96.0],
  ["M9", 223.16, 100.0],
  ["M9", 223.16, 104.0],
  ["M9", 223.16, 108.0],
  ["M9", 215.16, 92.0],
  ["M9", 215.16, 96.0],
  ["M9", 215.16, 100.0],
  ["M9", 215.16, 104.0],
  ["M9", 215.16, 108.0],
  ["M9", 263.16, 92.0],
  ["M9", 263.16, 96.0],
  ["M9", 263.16, 100.0],
  ["M9", 263.16, 104.0],
  ["M9", 263.16, 108.0],
  ["M9", 255.16, 92.0],
  ["M9", 255.16, 96.0],
  ["M9", 255.16, 100.0],
  ["M9", 255.16, 104.0],
  ["M9", 255.16, 108.0],
  ["M9", 303.16, 92.0],
  ["M9", 303.16, 96.0],
  ["M9", 303.16, 100.0],
  ["M9", 303.16, 104.0],
  ["M9", 303.16, 108.0],
  ["M9", 295.16, 92.0],
  ["M9", 295.16, 96.0],
  ["M9", 295.16, 100.0],
  ["M9", 295.16, 104.0],
  ["M9", 295.16, 108.0],
  ["M9", 343.16, 92.0],
  ["M9", 343.16, 96.0],
  ["M9", 343.16, 100.0],
  ["M9", 343.16, 104.0],
  ["M9", 343.16, 108.0],
  ["M9", 335.16, 92.0],
  ["M9", 335.16, 96.0],
  ["M9", 335.16, 100.0],
  ["M9", 335.16, 104.0],
  ["M9", 335.16, 108.0],
  ["M9", 383.16, 92.0],
  ["M9", 383.16, 96.0],
  ["M9", 383.16, 100.0],
  ["M9", 383.16, 104.0],
  ["M9", 383.16, 108.0],
  ["M9", 375.16, 92.0],
  ["M9", 375.16, 96.0],
  ["M9", 375.16, 100.0],
  ["M9", 375.16, 104.0],
  ["M9", 375.16, 108.0],
  ["M9", 23.16, 132.0],
  ["M9", 23.16, 136.0],
  ["M9", 23.16, 140.0],
  ["M9", 23.16, 144.0],
  ["M9", 23.16, 148.0],
  ["M9", 15.16, 132.0],
  ["M9", 15.16, 136.0],
  ["M9", 15.16, 140.0],
  ["M9", 15.16, 144.0],
  ["M9", 15.16, 148.0],
  ["M9", 63.16, 132.0],
  ["M9", 63.16, 136.0],
  ["M9", 63.16, 140.0],
  ["M9", 63.16, 144.0],
  ["M9", 63.16, 148.0],
  ["M9", 55.16, 132.0],
  ["M9", 55.16, 136.0],
  ["M9", 55.16, 140.0],
  ["M9", 55.16, 144.0],
  ["M9", 55.16, 148.0],
  ["M9", 103.16, 132.0],
  ["M9", 103.16, 136.0],
  ["M9", 103.16, 140.0],
  ["M9", 103.16, 144.0],
  ["M9", 103.16, 148.0],
  ["M9", 95.16, 132.0],
  ["M9", 95.16, 136.0],
  ["M9", 95.16, 140.0],
  ["M9", 95.16, 144.0],
  ["M9", 95.16, 148.0],
  ["M9", 143.16, 132.0],
  ["M9", 143.16, 136.0],
  ["M9", 143.16, 140.0],
  ["M9", 143.16, 144.0],
  ["M9", 143.16, 148.0],
  ["M9", 135.16, 132.0],
  ["M9", 135.16, 136.0],
  ["M9", 135.16, 140.0],
  ["M9", 135.16, 144.0],
  ["M9", 135.16, 148.0],
  ["M9", 183.16, 132.0],
  ["M9", 183.16, 136.0],
  ["M9", 183.16, 140.0],
  ["M9", 183.16, 144.0],
  ["M9", 183.16, 148.0],
  ["M9", 175.16, 132.0],
  ["M9", 175.16, 136.0],
  ["M9", 175.16, 140.0],
  ["M9", 175.16, 144.0],
  ["M9", 175.16, 148.0],
  ["M9", 223.16, 132.0],
  ["M9", 223.16, 136.0],
  ["M9", 223.16, 140.0],
  ["M9", 223.16, 144.0],
  ["M9", 223.16, 148.0],
  ["M9", 215.16, 132.0],
  ["M9", 215.16, 136.0],
  ["M9", 215.16, 140.0],
  ["M9", 215.16, 144.0],
  ["M9", 215.16, 148.0],
  ["M9", 263.16, 132.0],
  ["M9", 263.16, 136.0],
  ["M9", 263.16, 140.0],
  ["M9", 263.16, 144.0],
  ["M9", 263.16, 148.0],
  ["M9", 255.16, 132.0],
  ["M9", 255.16, 136.0],
  ["M9", 255.16, 140.0],
  ["M9", 255.16, 144.0],
  ["M9", 255.16, 148.0],
  ["M9", 303.16, 132.0],
  ["M9", 303.16, 136.0],
  ["M9", 303.16, 140.0],
  ["M9", 303.16, 144.0],
  ["M9", 303.16, 148.0],
  ["M9", 295.16, 132.0],
  ["M9", 295.16, 136.0],
  ["M9", 295.16, 140.0],
  ["M9", 295.16, 144.0],
  ["M9", 295.16, 148.0],
  ["M9", 343.16, 132.0],
  ["M9", 343.16, 136.0],
  ["M9", 343.16, 140.0],
  ["M9", 343.16, 144.0],
  ["M9", 343.16, 148.0],
  ["M9", 335.16, 132.0],
  ["M9", 335.16, 136.0],
  ["M9", 335.16, 140.0],
  ["M9", 335.16, 144.0],
  ["M9", 335.16, 148.0],
  ["M9", 383.16, 132.0],
  ["M9", 383.16, 136.0],
  ["M9", 383.16, 140.0],
  ["M9", 383.16, 144.0],
  ["M9", 383.16, 148.0],
  ["M9", 375.16, 132.0],
  ["M9", 375.16, 136.0],
  ["M9", 375.16, 140.0],
  ["M9", 375.16, 144.0],
  ["M9", 375.16, 148.0],
]
sources.VSS = [
  ["M9", 43.16, 32.0],
  ["M9", 43.16, 36.0],
  ["M9", 43.16, 40.0],
  ["M9", 43.16, 44.0],
  ["M9", 43.16, 48.0],
  ["M9", 35.16, 32.0],
  ["M9", 35.16, 36.0],
  ["M9", 35.16, 40.0],
  ["M9", 35.16, 44.0],
  ["M9", 35.16, 48.0],
  ["M9", 83.16, 32.0],
  ["M9", 83.16, 36.0],
  ["M9", 83.16, 40.0],
  ["M9", 83.16, 44.0],
  ["M9", 83.16, 48.0],
  ["M9", 75.16, 32.0],
  ["M9", 75.16, 36.0],
  ["M9", 75.16, 40.0],
  ["M9", 75.16, 44.0],
  ["M9", 75.16, 48.0],
  ["M9", 123.16, 32.0],
  ["M9", 123.16, 36.0],
  ["M9", 123.16, 40.0],
  ["M9", 123.16, 44.0],
  ["M9", 123.16, 48.0],
  ["M9", 115.16, 32.0],
  ["M9", 115.16, 36.0],
  ["M9", 115.16, 40.0],
  ["M9", 115.16, 44.0],
  ["M9", 115.16, 48.0],
  ["M9", 163.16, 32.0],
  ["M9", 163.16, 36.0],
  ["M9", 163.16, 40.0],
  ["M9", 163.16, 44.0],
  ["M9", 163.16, 48.0],
  ["M9", 155.16, 32.0],
  ["M9", 155.16, 36.0],
  ["M9", 155.16, 40.0],
  ["M9", 155.16, 44.0],
  ["M9", 155.16, 48.0],
  ["M9", 203.16, 32.0],
  ["M9", 203.16, 36.0],
  ["M9", 203.16, 40.0],
  ["M9", 203.16, 44.0],
  ["M9", 203.16, 48.0],
  ["M9", 195.16, 32.0],
  ["M9", 195.16, 36.0],
  ["M9", 195.16, 40.0],
  ["M9", 195.16, 44.0],
  ["M9", 195.16, 48.0],
  ["M9", 243.16, 32.0],
  ["M9", 243.16, 36.0],
  ["M9", 243.16, 40.0],
  ["M9", 243.16, 44.0],
  ["M9", 243.16, 48.0],
  ["M9", 235.16, 32.0],
  ["M9", 235.16, 36.0],
  ["M9", 235.16, 40.0],
  ["M9", 235.16, 44.0],
  ["M9", 235.16, 48.0],
  ["M9", 283.16, 32.0],
  ["M9", 283.16, 36.0],
  ["M9", 283.16, 40.0],
  ["M9", 283.16, 44.0],
  ["M9", 283.16, 48.0],
  ["M9", 275.16, 32.0],
  ["M9", 275.16, 36.0],
  ["M9", 275.16, 40.0],
  ["M9", 275.16, 44.0],
  ["M9", 275.16, 48.0],
  ["M9", 323.16, 32.0],
  ["M9", 323.16, 36.0],
  ["M9", 323.16, 40.0],
  ["M9", 323.16, 44.0],
  ["M9", 323.16, 48.0],
  ["M9", 315.16, 32.0],
  ["M9", 315.16, 36.0],
  ["M9", 315.16, 40.0],
  ["M9", 315.16, 44.0],
  ["M9", 315.16, 48.0],
  ["M9", 363.16, 32.0],
  ["M9", 363.16, 36.0],
  ["M9", 363.16, 40.0],
  ["M9", 363.16, 44.0],
  ["M9", 363.16, 48.0],
  ["M9", 355.16, 32.0],
  ["M9", 355.16, 36.0],
  ["M9", 355.16, 40.0],
  ["M9", 355.16, 44.0],
  ["M9", 355.16, 48.0],
  ["M9", 403.16, 32.0],
  ["M9", 403.16, 36.0],
  ["M9", 403.16, 40.0],
  ["M9", 403.16, 44.0],
  ["M9", 403.16, 48.0],
  ["M9", 395.16, 32.0],
  ["M9", 395.16, 36.0],
  ["M9", 395.16, 40.0],
  ["M9", 395.16, 44.0],
  ["M9", 395.16, 48.0],
  ["M9", 43.16, 72.0],
  ["M9", 43.16, 76.0],
  ["M9", 43.16, 80.0],
  ["M9", 43.16, 84.0],
  ["M9", 43.16, 88.0],
  ["M9", 35.16, 72.0],
  ["M9", 35.16, 76.0],
  ["M9", 35.16, 80.0],
  ["M9", 35.16, 84.0],
  ["M9", 35.16, 88.0],
  ["M9", 83.16, 72.0],
  ["M9", 83.16, 76.0],
  ["M9", 83.16, 80.0],
  ["M9", 83.16, 84.0],
  ["M9", 83.16, 88.0],
  ["M9", 75.16, 72.0],
  ["M9", 75.16, 76.0],
  ["M9", 75.16, 80.0],
  ["M9", 75.16, 84.0],
  ["M9", 75.16, 88.0],
  ["M9", 123.16, 72.0],
  ["M9", 123.16, 76.0],
  ["M9", 123.16, 80.0],
  ["M9", 123.16, 84.0],
  ["M9", 123.16, 88.0],
  ["M9", 115.16, 72.0],
  ["M9", 115.16, 76.0],
  ["M9", 115.16, 80.0],
  ["M9", 115.16, 84.0],
  ["M9", 115.16, 88.0],
  ["M9", 163.16, 72.0],
  ["M9", 163.16, 76.0],
  ["M9", 163.16, 80.0],
  ["M9", 163.16, 84.0],
  ["M9", 163.16, 88.0],
  ["M9", 155.16, 72.0],
  ["M9", 155.16, 76.0],
  ["M9", 155.16, 80.0],
  ["M9", 155.16, 84.0],
  ["M9", 155.16, 88.0],
  ["M9", 203.16, 72.0],
  ["M9", 203.16, 76.0],
  ["M9", 203.16, 80.0],
  ["M9", 203.16, 84.0],
  ["M9", 203.16, 88.0],
  ["M9", 195.16, 72.0],
  ["M9", 195.16, 76.0],
  ["M9", 195.16, 80.0],
  ["M9", 195.16, 84.0],
  ["M9", 195.16, 88.0],
  ["M9", 243.16, 72.0],
  ["M9", 243.16, 76.0],
  ["M9", 243.16, 80.0],
  ["M9", 243.16, 84.0],
  ["M9", 243.16, 88.0],
  ["M9", 235.16, 72.0],
  ["M9", 235.16, 76.0],
  ["M9", 235.16, 80.0],
  ["M9", 235.16, 84.0],
  ["M9", 235.16, 88.0],
  ["M9", 283.16, 72.0],
  ["M9", 283.16, 76.0],
  ["M9", 283.16, 80.0],
  ["M9", 283.16, 84.0],
  ["M9", 283.16, 88.0],
  ["M9", 275.16, 72.0],
  ["M9", 275.16, 76.0],
  ["M9", 275.16, 80.0],
  ["M9", 275.16, 84.0],
  ["M9", 275.16, 88.0],
  ["M9", 323.16, 72.0],
  ["M9", 323.16, 76.0],
  ["M9", 323.16, 80.0],
  ["M9", 323.16, 84.0],
  ["M9", 323.16, 88.0],
  ["M9", 315.16, 72.0],
  ["M9", 315.16, 76.0],
  ["M9", 315.16, 80.0],
  ["M9", 315.16, 84.0],
  ["M9", 315.16, 88.0],
  ["M9", 363.16, 72.0],
  ["M9", 363.16, 76.0],
  ["M9", 363.16, 80.0],
  ["M9", 363.16, 84.0],
  ["M9", 363.16, 88.0],
  ["M9", 355.16, 72.0],
  ["M9", 355.16, 76.0],
  ["M9", 355.16, 80.0],
  ["M9", 355.16, 84.0],
  ["M9", 355.16, 88.0],
  ["M9", 403.16, 72.0],
  ["M9", 403.16, 76.0],
  ["M9", 403.16, 80.0],
  ["M9", 403.16, 84.0],
  ["M9", 403.16, 88.0],
  ["M9", 395.16, 72.0],
  ["M9", 395.16, 76.0],
  ["M9", 395.16, 80.0],
  ["M9", 395.16, 84.0],
  ["M9", 395.16, 88.0],
  ["M9", 43.16, 112.0],
  ["M9", 43.16, 116.0],
  ["M9", 43.16, 120.0],
  ["M9", 43.16, 124.0],
  ["M9", 43.16, 128.0],
  ["M9", 35.16, 112.0],
  ["M9", 35.16, 116.0],
  ["M9", 35.16, 120.0],
  ["M9", 35.16, 124.0],
  ["M9", 35.16, 128.0],
  ["M9", 83.16, 112.0],
  ["M9", 83.16, 116.0],
  ["M9", 83.16, 120.0],
  ["M9", 83.16, 124.0],
  ["M9", 83.16, 128.0],
  ["M9", 75.16, 112.0],
  ["M9", 75.16, 116.0],
  ["M9", 75.16, 120.0],
  ["M9", 75.16, 124.0],
  ["M9", 75.16, 128.0],
  ["M9", 123.16, 112.0],
  ["M9", 123.16, 116.0],
  ["M9", 123.16, 120.0],
  ["M9", 123.16, 124.0],
  ["M9", 123.16, 128.0],
  ["M9", 115.16, 112.0],
  ["M9", 115.16, 116.0],
  ["M9", 115.16, 120.0],
  ["M9", 115.16, 124.0],
  ["M9", 115.16, 128.0],
  ["M9", 163.16, 112.0],
  ["M9", 163.16, 116.0],
  ["M9", 163.16, 120.0],
  ["M9", 163.16, 124.0],
  ["M9", 163.16, 128.0],
  ["M9", 155.16, 112.0],
  ["M9", 155.16, 116.0],
  ["M9", 155.16, 120.0],
  ["M9", 155.16, 124.0],
  ["M9", 155.16, 128.0],
  ["M9", 203.16, 112.0],
  ["M9", 203.16, 116.0],
  ["M9", 203.16, 120.0],
  ["M9", 203.16, 124.0],
  ["M9", 203.16, 128.0],
  ["M9", 195.16, 112.0],
  ["M9", 195.16, 116.0],
  ["M9", 195.16, 120.0],
  ["M9", 195.16, 124.0],
  ["M9", 195.16, 128.0],
  ["M9", 243.16, 112.0],
  ["M9", 243.16, 116.0],
  ["M9", 243.16, 120.0],
  ["M9", 243.16, 124.0],
  ["M9", 243.16, 128.0],
  ["M9", 235.16, 112.0],
  ["M9", 235.16, 116.0],
  ["M9", 235.16, 120.0],
  ["M9", 235.16, 124.0],
  ["M9", 235.16, 128.0],
  ["M9", 283.16, 112.0],
  ["M9", 283.16, 116.0],
  ["M9", 283.16, 120.0],
  ["M9", 283.16, 124.0],
  ["M9", 283.16, 128.0],
  ["M9", 275.16, 112.0],
  ["M9", 275.16, 116.0],
  ["M9", 275.16, 120.0],
  ["M9", 275.16, 124.0],
  ["M9", 275.16, 128.0],
  ["M9", 323.16, 112.0],
  ["M9", 323.16, 116.0],
  ["M9", 323.16, 120.0],
  ["M9", 323.16, 124.0],
  ["M9", 323.16, 128.0],
  ["M9", 315.16, 112.0],
  ["M9", 315.16, 116.0],
  ["M9", 315.16, 120.0],
  ["M9", 315.16, 124.0],
  ["M9", 315.16, 128.0],
  ["M9", 363.16, 112.0],
  ["M9", 363.16, 116.0],
  ["M9", 363.16, 120.0],
  ["M9", 363.16, 124.0],
  ["M9", 363.16, 128.0],
  ["M9", 355.16, 112.0],
  ["M9", 355.16, 116.0],
  ["M9", 355.16, 120.0],
  ["M9", 355.16, 124.0],
  ["M9", 355.16, 128.0],
  ["M9", 403.16, 112.0],
  ["M9", 403.16, 116.0],
  ["M9", 403.16, 120.0],
  ["M9", 403.16, 124.0],
  ["M9", 403.16, 128.0],
  ["M9", 395.16, 112.0],
  ["M9", 395.16, 116.0],
  ["M9", 395.16, 120.0],
  ["M9", 395.16, 124.0],
  ["M9", 395.16, 128.0],
  ["M9", 43.16, 152.0],
  ["M9", 43.16, 156.0],
  ["M9", 43.16, 160.0],
  ["M9", 43.16, 164.0],
  ["M9", 43.16, 168.0],
  ["M9", 35.16, 152.0],
  ["M9", 35.16, 156.0],
  ["M9", 35.16, 160.0],
  ["M9", 35.16, 164.0],
  ["M9", 35.16, 168.0],
  ["M9", 83.16, 152.0],
  ["M9", 83.16, 156.0],
  ["M9", 83.16, 160.0],
  ["M9", 83.16, 164.0],
  ["M9", 83.16, 168.0],
  ["M9", 75.16, 152.0],
  ["M9", 75.16, 156.0],
  ["M9", 75.16, 160.0],
  ["M9", 75.16, 164.0],
  ["M9", 75.16, 168.0],
  ["M9", 123.16, 152.0],
  ["M9", 123.16, 156.0],
  ["M9", 123.16, 160.0],
  ["M9", 123.16, 164.0],
  ["M9", 123.16, 168.0],
  ["M9", 115.16, 152.0],
  ["M9", 115.16, 156.0],
  ["M9", 115.16, 160.0],
  ["M9", 115.16, 164.0],
  ["M9", 115.16, 168.0],
  ["M9", 163.16, 152.0],
  ["M9", 163.16, 156.0],
  ["M9", 163.16, 160.0],
  ["M9", 163.16, 164.0],
  ["M9", 163.16, 168.0],
  ["M9", 155.16, 152.0],
  ["M9", 155.16, 156.0],
  ["M9", 155.16, 160.0],
  ["M9", 155.16, 164.0],
  ["M9", 155.16, 168.0],
  ["M9", 203.16, 152.0],
  ["M9", 203.16, 156.0],
  ["M9", 203.16, 160.0],
  ["M9", 203.16, 164.0],
  ["M9", 203.16, 168.0],
  ["M9", 195.16, 152.0],
  ["M9", 195.16, 156.0],
  ["M9", 195.16, 160.0],
  ["M9", 195.16, 164.0],
  ["M9", 195.16, 168.0],
  ["M9", 243.16, 152.0],
  ["M9", 243.16, 156.0],
  ["M9", 243.16, 160.0],
  ["M9", 243.16, 164.0],
  ["M9", 243.16, 168.0],
  ["M9", 235.16, 152.0],
  ["M9", 235.16, 156.0],
  ["M9", 235.16, 160.0],
  ["M9", 235.16, 164.0],
  ["M9", 235.16, 168.0],
  ["M9", 283.16, 152.0],
  ["M9", 283.16, 156.0],
  ["M9", 283.16, 160.0],
  ["M9", 283.16, 164.0],
  ["M9", 283.16, 168.0],
  ["M9", 275.16, 152.0],
  ["M9", 275.16, 156.0],
  ["M9", 275.16, 160.0],
  ["M9", 275.16, 164.0],
  ["M9", 275.16, 168.0],
  ["M9", 323.16, 152.0],
  ["M9", 323.16, 156.0],
  ["M9", 323.16, 160.0],
  ["M9", 323.16, 164.0],
  ["M9", 323.16, 168.0],
  ["M9", 315.16, 152.0],
  ["M9", 315.16, 156.0],
  ["M9", 315.16, 160.0],
  ["M9", 315.16, 164.0],
  ["M9", 315.16, 168.0],
  ["M9", 363.16, 152.0],
  ["M9", 363.16, 156.0],
  ["M9", 363.16, 160.0],
  ["M9", 363.16, 164.0],
  ["M9", 363.16, 168.0],
  ["M9", 355.16, 152.0],
  ["M9", 355.16, 156.0],
  ["M9", 355.16, 160.0],
  ["M9", 355.16, 164.0],
  ["M9", 355.16, 168.0],
  ["M9", 403.16, 152.0],
  ["M9", 403.16, 156.0],
  ["M9", 403.16, 160.0],
  ["M9", 403.16, 164.0],
  ["M9", 403.16, 168.0],
  ["M9", 395.16, 152.0],
  ["M9", 395.16, 156.0],
  ["M9", 395.16, 160.0],
  ["M9", 395.16, 164.0],
  ["M9", 395.16, 168.0],
]

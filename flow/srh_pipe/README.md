# srh_pipe physical flow

The pipe is hardened once and placed four times in the slice, at origins on
the top's grid of 1.728 um by 8.64 um. Headers enter on the south
edge and rewrites leave on the north edge, and byte i of `hdr_data` and of
`rw_data` share one column, so the datapath runs straight up the block. The
two SID-table SRAMs stand flush with the west and east edges in the southern
third, beside the lookup stage, with their pins facing inward.

Synthesis runs in ORFS (`config.mk`). The later stages are our own Tcl
scripts, run in OpenROAD with 8 threads:

| Target | Scripts | Output |
| --- | --- | --- |
| `make pipe-synth` | ORFS, then `synth_report.tcl` | `build/srh_pipe/1_synth.v` |
| `make pipe-floorplan` | `floorplan.tcl` (sources `macros.tcl`, `scan_swap.tcl`, `pdn.tcl`, `pins.tcl`) | `2_floorplan.odb` |
| `make pipe-place` | `place_global.tcl` (sources `scan_stitch.tcl`), `place.tcl` (sources `port_buffers.tcl`) | `3_1_place_gp.odb`, `3_place.odb` |
| `make pipe-cts` | `cts.tcl` (sources `sram_clock.tcl`, `scan_reorder.tcl`), `cts_repair.tcl` | `4_1_cts.odb`, `4_cts.odb` |
| `make pipe-route` | `grt.tcl`, `route.tcl` | `5_1_grt.odb`, `5_route.odb` |
| `make pipe-eco` | `eco_hold.tcl`, extraction, repair and route in sessions of their own | `5_2_eco.odb` |
| `make pipe-final` | `final.tcl` | `6_final.odb`, `6_final.def`, `6_final.v` |
| `make pipe-gds` | `gds.py` (KLayout) | `6_final.gds` |
| `make pipe-views` | `views.tcl`, one session a view | `views/` |
| `make pipe-check` | `scripts/check_floorplan.py` | |
| `make pipe-signoff` | `signoff run` | `build/signoff/srh_pipe` |

The stages from the clock tree on load the SS and FF Liberty together
(`corners.tcl`); the earlier ones load SS alone. A stage reruns only when
the content of one of its inputs changes, which `flow/common/stamp.py`
decides from a hash of the files. Reports go to `build/srh_pipe/reports`.
A stage fails on an SDC name that matches nothing, on any `check_setup`
finding (unconstrained endpoints included), on an illegal placement or
macro, and on a supply pin or shape that is not on its grid. Global
routing fails on any overflow, and detailed routing is not started if
setup at global route is below -20 ps or hold below -5 ps.

## Cells

Yosys maps every register to DFFHQNx1, since DFFHQx4 has no scan twin and is
kept out on make's command line with the cells that the kit update bans
(`flow/common/asap7.mk`). After the floorplan, `scan_swap.tcl` replaces each
flop by SDFHx1 (LVT, QN only) and ties SI and SE low, one TIELO for every
eight flops that sort together by name, until the chains are stitched. The
pipe has no synchronizer.

| Class | Synthesis | Placed | Final |
| --- | --- | --- | --- |
| Logic | 5,962 (582 um2) | 5,962 (582 um2) | 5,962 (582 um2) |
| Inverters | 5,073 (222 um2) | 5,073 (222 um2) | 5,102 (228 um2) |
| Buffers | 1,064 (78 um2) | 604 (64 um2) | 2,990 (346 um2) |
| Hold cells (HB1xp67 to HB4xp67) | | | 3,878 (396 um2) |
| Flops | 7,827 DFFHQNx1 (2,282 um2) | 7,827 SDFHx1 (2,853 um2) | 7,827 SDFHx1 (2,853 um2) |
| Clock gates | 13 ICGx1 | 13 ICGx1 | 13 ICGx4 (4 um2) |
| Ties | 1 | 1 | 1 |
| Taps and end caps | | 1,508 (44 um2) | 1,557 (45 um2) |
| SRAMs | 2 (1,404 um2) | 2 (1,404 um2) | 2 (1,404 um2) |
| Placed cells | | | 27,332 (5,859 um2) |

Most inverters stand behind the flops' QN outputs. The final buffers
include the port buffers on every port, the scan enable's tree and the
clock tree. The final column comes from `scripts/cell_classes.py` on
`6_final.odb` of the flow of commit 4590944; fill and decap (174,691
cells) are not counted.

## Outline

We size the core for 52% final utilization, counting standard cells, taps
and SRAMs over the core area, fill and decap left out. The outline is set
from the routed design's area rather than from an estimate, because the
tree, the hold cells and the port buffers add about a quarter to the placed
cells.

| Outline | Ratio | Die | Core | Routed cells, taps and SRAMs | Utilization |
| --- | --- | --- | --- | --- | --- |
| 84.672 x 129.6 um (first) | 1:1.53 | 10,973 um2 | 10,882 um2 | 5,745 um2 | 52.8% |
| 82.944 x 132.84 um | 1:1.602 | 11,018 um2 | 10,929 um2 | 5,840 um2 | 53.4% |
| 83.808 x 133.38 um (now) | 1:1.591 | 11,178 um2 | 11,088 um2 | 5,859 um2 | 52.8% |

The width steps by 0.864 um, which is a whole number of sites (0.054 um)
and of M1, M3 and M5 tracks (0.036, 0.036 and 0.048 um). The height steps
by two rows (0.54 um), and the core leaves 0.54 um at the north and south
edges. The pipes' origins in the top, not their width, keep the top's
1.728 um by 8.64 um grid. Under the 11,200 um2 goal on the die and within
1% of 1:1.6, 83.808 x 133.38 um gives the largest core. The second outline
missed the utilization band by 0.4 points because the port buffers added
about 180 um2.

The SRAMs sit at y = 4.32 um, a multiple of 4.32 um that keeps their M4 pins
on the M4 tracks and their edges on the rows. The west one is mirrored (MY).
Rows are cut 2.16 um beside and 1.08 um above and below each SRAM, and every
cut row ends in a tap.

## Pins

| Edge | Layer | Ports | Placement |
| --- | --- | --- | --- |
| South | M3 | `hdr_data` | byte i centred at (i + 0.5) W / 96, bits 0.108 um apart |
| South | M5 | `hdr_valid`, `hdr_meta`, `hdr_ready`, scan ports | outward from the middle, 0.096 um apart |
| North | M3 | `rw_data` | in the column of the same `hdr_data` byte |
| North | M5 | `clk` at the middle, `rst_n`, `req_`, `tw_`, `lst_`, the other `rw_` | outward from `clk`, 0.096 um apart |

Every pin is on a track of its layer, and the M5 pins stay 0.1 um clear of
the M5 straps.

## Supply grid

M1 and M2 carry the rails. M5 straps (0.12 um, 2.7 um pitch) and M6 straps
(0.288 um, 5.4 um pitch) cover the block, and the M6 straps are the block's
supply pins, on which the top lands its M7 straps. The M5 straps cross the
SRAMs' M4 supply bars. The M5 offset (0.6 um) keeps every strap clear of
the SRAMs' edges, because a strap that half covers the end of a bar gets
no via.

The stock M5 pitch of 5.4 um dropped 0.36% on VDD and 0.49% on VSS in
sign-off, against the pipe's share of 0.3%. Most of it is in the 18 nm M1
and M2 rails between straps, so halving the pitch cut the drop on a quick
placement in OpenROAD by 35% on VDD and 61% on VSS.

## Constraints

The SDCs are in ps and fF. Port budgets count from the mean clock arrival
(`at_mean_arrival`), which is the ideal clock before the tree, so no clock
latency is assumed at placement.

| Ports | Mode | Delay | Derivation |
| --- | --- | --- | --- |
| `hdr_` in, `hdr_ready` out | func | 510 ps | top's 450 ps plus about 60 ps of port buffer and 6 um band |
| `rw_` out | func | 460 ps | top's 400 ps plus about 60 ps of port buffer and 32 um band |
| `lst_`, `tw_`, `rst_n` in | func | 550 ps | top register and up to 350 um of repeated wire |
| `req_` out | func | 500 ps | the same wire into a top register |
| every port | shift | 3000 ps | |

Sign-off reads `srh_pipe_func.sdc` and `srh_pipe_shift.sdc`, which hold
`scan_en` and `scan_mode` at 0 and at 1. The flow reads
`srh_pipe_flow.sdc`, the functional SDC with both test inputs free, timed
from the top at 550 ps with a multicycle of ten for setup. Repair skips a
net held by case analysis, so held test inputs would leave `scan_en`
unbuffered, and OpenSTA passes no clock through a gate whose SE is held at
1, so the shift paths behind the gates would get no hold repair. The shift
paths (QN to the next SI) are timed in both SDCs, since the SI checks of
SDFHx1 do not depend on SE. The timing views are written from
`srh_pipe_views.sdc`, which is the flow's SDC without port drivers.

## Scan chains

Eight chains are stitched on the global placement (`scan_stitch.tcl`).
The flops are split by x into eight strips of 978 or 979, and each chain
runs north up the west half of its strip and back south down the east
half, snaking east and west in bands of 1.08 um, so both ends lie near the
scan pins in the middle of the south edge. Chain c runs from `scan_in[c]`
to `scan_out[c]`, whose last QN takes over the buffer that the RTL's
constant left on the port. The 979 scan ties are removed, every SE goes to
`scan_en` with the 13 clock gates' SE, and `scan_en` gets a tree of 265
BUFx4f over clusters of at most 32 loads, because `repair_design` buffers a
net of 7,840 loads as one chain of buffers over 1 ns deep.

After the clock tree, `scan_reorder.tcl` keeps each chain's flops but
visits them one clock leaf at a time, in the order in which the placement
order meets each leaf. Between two gated trees a shift path sees their skew
and the derate on the paths that they do not share, and the placement
order alone took 1,743 hold cells on SI pins. The final chains are in
`reports/scan_chains.txt`:

| Chain | Flops | Leaves | Wire (um) | First flop | Last flop |
| --- | --- | --- | --- | --- | --- |
| 0 | 979 | 55 | 2,032 | `u_decode.in_window[752]` | `u_decode.in_window[669]` |
| 1 | 979 | 81 | 1,847 | `u_decode.in_window[665]` | `u_decode.in_window[574]` |
| 2 | 979 | 86 | 2,017 | `u_decode.in_window[533]` | `u_decode.in_window[509]` |
| 3 | 978 | 79 | 1,830 | `u_decode.in_window[479]` | `u_decode.in_window[441]` |
| 4 | 978 | 87 | 1,997 | `u_decode.in_fields[19]` | `u_decode.e1_window[354]` |
| 5 | 978 | 90 | 2,072 | `u_decode.in_window[333]` | `u_decode.in_window[285]` |
| 6 | 978 | 70 | 2,009 | `u_decode.in_window[241]` | `u_decode.in_window[174]` |
| 7 | 978 | 54 | 2,405 | `u_decode.in_window[96]` | `u_format.rw_data[2]` |

Wire is the sum of the distances between neighbours. Every register name
ends in the Yosys suffix (`$_DFF_P_` and the like), left out here.

## Clock tree

The tree is built from a BUFx16f placed at the clk pin, with BUFx12f and
BUFx16f (LVT), 30 sinks within 60 um a cluster, and clock wires estimated
on M5 (`set_wire_rc -clock -layer M5`). Before the tree every clock gate is
upsized from ICGx1 to ICGx4, whose 93 ps output slew had added a level to
each gated branch, and the SRAMs' clock pins are taken off the net. After
it each SRAM gets a leaf buffer of its own beside its clock pin, fed from
the level of the free tree that brings it nearest the flops' mean arrival
(`sram_clock.tcl`). Insertion is the midpoint of early and late arrival,
so the 5% derate is not in it:

| Corner | Wires | Flops min / mean / max | Flop skew | SRAMs | Late max |
| --- | --- | --- | --- | --- | --- |
| SS | extracted, final | 222 / 238 / 263 ps | 41.1 ps | 240, 243 ps | 283 ps |
| FF | extracted, final | 136 / 148 / 166 ps | 29.4 ps | 151, 154 ps | 178 ps |

The mean insertion meets the 270 ps budget at SS. The flop skew, 41.1 ps
at SS once routed and extracted, is over the 30 ps share of the first
plan; the plan's split now gives the pipe 45 ps from measured figures.

## Repair and routing

After the tree the SDC is read again with `::clock_tree_built` set, so port
budgets count from the tree's mean arrival, and setup and hold are
repaired with SS and FF loaded together. Hold gets a 10 ps margin, because
hold inside a block reads 4 to 6 ps worse in flat timing at the top. Every
input bit that meets a flop needs about 65 ps at SS against its 0 ps
minimum budget, so the hold repair uses the kit's HB delay cells, which
only the platform's `*xp*` pattern bars (the kit update does not). Global
routing runs on M2 to M6 with a quarter of each layer kept back, and
repair on its wires uses a 30 ps setup margin and a 30% slew margin,
because extraction after detailed routing read the worst port paths 27 ps
slower and one long net's slew 0.334 ns at FF, over the 0.32 ns limit,
where the global-route estimate had them met. M1 holds the cells' pins and
is reached by the detailed router for access only. Fill covers every row
between the taps.

Hold at global route reads better than extracted: the 10 ps margin came
out at -2.9 ps at FF on one SRAM write-data input. `eco_hold.tcl` then
repairs hold on the routed database against extracted wires. Extraction
runs in a session of its own, because the repair session must keep the
router's wires as they were written. Hold is repaired first to 5 ps
everywhere (0 ps left one input path at -2.3 ps in the sign-off), then to
the 10 ps margin on every path that does not start at an input. A hold cell on an input net delays every branch of the net, and
the timing model then charges it to the top's setup at the pin (an
HB4xp67 on `hdr_valid` cost the top 110 ps at SS in a trial). The top
checks input hold through the model's hold arcs, and flat timing checks it
whole. Only the new cells may move, each keeps a site clear on both sides,
and the nets of the new cells and of their neighbours in the row are
routed again, because a new cell that abuts a pin can leave it without an
access point (DRT-1231). The repair writes `5_2_eco_repair.odb` and the
detailed route runs in a session of its own: when the router stops on a
pin without an access point, the make recipe lists the pin and runs the
route again on the repaired database, with the nets of that pin's cell and
of its row neighbours cleared (at most five attempts; a scratch rebuild
needed four, and the release run of ba38928 all five). A second route in
the failed session stalled at 188 markers on untouched nets.

## GDS and views

`gds.py` streams `6_final.def` with KLayout, the platform's `asap7.lyt`
and its layer map, with the LEF paths given in full (relative to the DEF
they would lose every via). The standard cells stay instances of the kit's
layouts (`asap7sc7p5t_28_{L,R,SL}_220121a.gds`, as ORFS merges them). The
platform ships no layout for `fakeram_256x64`, and ORFS leaves its cell
empty (`GDS_ALLOW_EMPTY = fakeram.*`), so the GDS holds an empty cell
there and sign-off takes the SRAMs as black boxes by their LEF pins.

`make pipe-views` writes into `build/srh_pipe/views/`:

| File | Content |
| --- | --- |
| `srh_pipe.lef` | abstract (`write_abstract_lef -bloat_occupied_layers`), supply pins on the M6 straps |
| `srh_pipe_SS.lib`, `_TT.lib`, `_FF.lib` | timing models, each in a session with that corner alone, from `srh_pipe_views.sdc` |
| `srh_pipe_SS.spef`, `_TT.spef`, `_FF.spef` | extracted with `rcx_patterns.rules` |
| `srh_pipe.v` | final netlist, without taps and fill |
| `srh_pipe_func.sdc`, `srh_pipe_shift.sdc` | the sign-off constraints |

The platform has one set of RC rules, so the three SPEF files are alike.

## Results

Timing is with 5% derates, 10% on the SRAMs, 30 ps of setup and 10 ps of
hold uncertainty, against the flow's SDC. Before the tree the clocks are
ideal. Routing use and overflow are the global router's. The figures come
from `build/srh_pipe/reports` of the flow of commit 4590944 (the stages
up to detailed route ran unchanged from commit f833cab).

| Stage | Wires | Utilization | Setup WNS (SS) | Hold WNS (FF) | Routing use | Overflow |
| --- | --- | --- | --- | --- | --- | --- |
| Floorplan | none | 47.2% | +147.1 ps | | | |
| Global placement, chains stitched | placement | 48.2% | +51.8 ps | | 17.8% | 2 |
| Detailed placement, port buffers | placement | 48.2% | +45.3 ps | | 18.0% | 0 |
| Clock tree, before repair | placement | 49.2% | +22.3 ps | -43.6 ps | | |
| After repair | placement | 52.2% | +20.2 ps | +8.1 ps | | |
| Global route, before repair | global route | 52.2% | -2.3 ps | -0.2 ps | | |
| Global route, after repair | global route | 52.7% | +35.2 ps | +10.0 ps | 27.9% (M3 50%) | 0 |
| Detailed route | extracted | 52.7% | +38.8 ps | -2.9 ps | | |
| Hold ECO, fill | extracted | 52.8% | +39.2 ps | +0.5 ps | | |

After the hold ECO the worst hold at FF, +0.5 ps, is the input path from
`hdr_valid` to `u_ctrl.valid[0]`, which the ECO leaves at zero margin as
above. The worst path that does not start at an input holds by about
10 ps. Extracted, TT gives +142.2 ps of setup and +10.0 ps of hold, and FF
+194.1 ps of setup. The detailed router ended with no violation (6,997,
775, 437, 6, 1, 1 and 0 after its iterations), and the hold ECO's route
with none (1,537, 188, 139, 10 and 0). The ECO added 193 hold cells.

The worst setup path at SS runs from `lst_list[75]` (550 ps input
budget) into `u_encap.containers`.

The pictures are of the release run of ba38928.

![Placed pipe](../../doc/images/srh_pipe_place.png)
![Routed pipe](../../doc/images/srh_pipe_route.png)

## Open items

- Hold cells are 14% of the placed cells: 3,878 HB4xp67, of which 2,332
  pad register-to-register paths, 1,106 pad input bits against their
  minimum budgets (806 on `hdr_`, 291 on `lst_`) and 440 pad shift paths
  (`scripts/hold_cells.py` on the final database).

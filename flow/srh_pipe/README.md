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
| Inverters | 5,073 (222 um2) | 5,073 (222 um2) | 5,100 (227 um2) |
| Buffers | 1,064 (78 um2) | 604 (64 um2) | 5,399 (631 um2) |
| Flops | 7,827 DFFHQNx1 (2,282 um2) | 7,827 SDFHx1 (2,853 um2) | 7,827 SDFHx1 (2,853 um2) |
| Clock gates | 13 ICGx1 | 13 ICGx1 | 13 ICGx4 (4 um2) |
| Ties | 1 | 1 | 1 |
| Standard cells | 19,940 (3,168 um2) | 19,480 (3,724 um2) | 24,302 (4,298 um2) |
| Taps and end caps | | 1,508 (44 um2) | 1,508 (44 um2) |
| SRAMs | 2 (1,404 um2) | 2 (1,404 um2) | 2 (1,404 um2) |

Most inverters stand behind the flops' QN outputs. The final buffers are
4,422 hold cells (HB4xp67, 451 um2), 265 on the scan enable, 73 at ports,
and the clock tree's. The final cells are 35% LVT, 64% RVT and 1.4% SLVT.
Fill (170,990 cells) is not counted.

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
| 83.808 x 133.38 um (now) | 1:1.591 | 11,178 um2 | 11,088 um2 | 5,839 um2 | 52.7% |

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
| SS | placement, after the tree | 237 / 249 / 267 ps | 29.7 ps | 245, 248 ps | 286 ps |
| FF | placement, after the tree | 145 / 154 / 166 ps | 20.7 ps | 153, 156 ps | 179 ps |
| SS | global route, after repair | 244 / 259 / 278 ps | 33.6 ps | 254, 259 ps | 298 ps |
| SS | extracted, final | 230 / 244 / 266 ps | 36.3 ps | 239, 242 ps | 286 ps |
| TT | extracted, final | 173 / 185 / 203 ps | 30.0 ps | 181, 184 ps | 220 ps |
| FF | extracted, final | 141 / 153 / 172 ps | 30.7 ps | 150, 153 ps | 187 ps |

The mean insertion meets the 270 ps budget at SS, but the skew grew from
29.7 ps at the tree to 36.3 ps once routed and extracted, 6 ps over the
30 ps budget.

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
ideal; hold is given at the worse of SS and FF. Routing use and overflow
are the global router's.

| Stage | Wires | Utilization | Setup WNS (SS) | Setup TNS | Hold WNS | Routing use | Overflow |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Floorplan | none | 48.1% | +147.1 ps | 0 | | | |
| Global placement, chains stitched | placement | 47.5% | +70.2 ps | 0 | | 17.6% | 0 |
| Detailed placement, port buffers | placement | 47.5% | +23.1 ps | 0 | | 17.8% | 0 |
| Clock tree, before repair | placement | 48.6% | 0.0 ps | 0 | -67.4 ps (SS) | | |
| After repair | placement | 52.4% | +4.0 ps | 0 | +5.8 ps (FF) | | |
| Global route, before repair | global route | 52.4% | -9.9 ps | -75.9 ps | -0.8 ps (FF) | 27.6% | 0 |
| Global route, after repair | global route | 52.8% | +30.8 ps | 0 | +10.0 ps (FF) | 28.3% (M3 51%) | 0 |
| Detailed route and fill | extracted | 52.8% | +32.9 ps | 0 | +4.7 ps (FF) | | |

Extracted, TT gives +154.5 ps of setup and +14.0 ps of hold, and FF
+215.5 ps and +4.7 ps. The detailed router ended with no violation (7,578,
1,059, 705, 31 and 0 after its iterations), and wires from M2 to M6 only.
The hold margin of 10 ps at global route came out at 4.7 ps at FF once
extracted.

The worst setup path at the end runs from `u_ctrl.return_valid` through
five gates of the elastic chain's ready to `hdr_ready` (510 ps output
budget), with +32.9 ps. Until global-route repair the worst path ran from
`tw_valid` (550 ps input budget) through the decode of the table write and
one buffer with about 110 loads to the enable of `u_encap.source`, 128
flops spread over the whole width of the block. Its cause is in the RTL:
the table write is decoded straight from the ports into a one-cycle
enable, with no register between, and extraction read it 27 ps slower than
the global route did (-21.8 ps in a trial run before the setup margin).
Registering `tw_` in the pipe would take it off the port budget. The worst
path between registers has +223.7 ps.

Run time on 8 threads, from a clean build: floorplan 46 s, placement 3 min,
clock tree and repair 5.5 min, global route and repair 8 min, detailed
route 38 min, fill and final 1 min, GDS 8 s, views 4.7 min.

![Placed pipe](../../doc/images/srh_pipe_place.png)
![Routed pipe](../../doc/images/srh_pipe_route.png)

## Open items

- The chains are not stitched: SI and SE are tied low, and scan_en reaches
  only the clock gates.
- Only the slow corner is loaded. Hold, the fast corner and the clock tree
  come with the next stage.
- The shift mode is not timed in the flow, because OpenSTA passes no edge
  through a clock gate whose SE is held at 1.

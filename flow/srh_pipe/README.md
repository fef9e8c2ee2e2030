# srh_pipe physical flow

The pipe is hardened once and placed four times in the slice, so its outline
sits on the top's grid of 1.728 um by 8.64 um. Headers enter on the south
edge and rewrites leave on the north edge, and byte i of `hdr_data` and of
`rw_data` share one column, so the datapath runs straight up the block. The
two SID-table SRAMs stand flush with the west and east edges in the southern
third, beside the lookup stage, with their pins facing inward.

Synthesis runs in ORFS (`config.mk`). The later stages are our own Tcl
scripts, run in one OpenROAD session a stage with 8 threads:

| Target | Script | Database |
| --- | --- | --- |
| `make pipe-synth` | ORFS, then `synth_report.tcl` | `build/srh_pipe/1_synth.v` |
| `make pipe-floorplan` | `floorplan.tcl` (sources `macros.tcl`, `scan_swap.tcl`, `pdn.tcl`, `pins.tcl`) | `2_floorplan.odb` |
| `make pipe-place` | `place.tcl` | `3_1_place_gp.odb`, `3_place.odb` |
| `make pipe-check` | `scripts/check_floorplan.py` | |

A stage reruns only when the content of one of its inputs changes, which
`flow/common/stamp.py` decides from a hash of the files. Reports go to
`build/srh_pipe/reports`. A stage fails on an SDC name that matches nothing,
on any `check_setup` finding (unconstrained endpoints included), on an
illegal placement or macro, and on a supply pin or shape that is not on its
grid.

## Cells

Yosys maps every register to DFFHQNx1, since DFFHQx4 has no scan twin and is
kept out on make's command line with the cells that the kit update bans
(`flow/common/asap7.mk`). After the floorplan, `scan_swap.tcl` replaces each
flop by SDFHx1 (LVT, QN only) and ties SI and SE low, one TIELO for every
eight flops that sort together by name, until the chains are stitched. The
pipe has no synchronizer.

| Class | Synthesis | Placed |
| --- | --- | --- |
| Logic | 5,962 (582 um2) | 5,962 (582 um2) |
| Inverters | 5,073 (222 um2) | 5,073 (222 um2) |
| Buffers | 1,064 (78 um2) | 260 (24 um2) |
| Flops | 7,827 DFFHQNx1 (2,282 um2) | 7,827 SDFHx1 (2,853 um2) |
| Clock gates | 13 ICGx1 | 13 ICGx1 |
| Ties | 1 | 980 (43 um2) |
| Standard cells | 19,940 (3,168 um2) | 20,115 (3,728 um2) |
| Taps and end caps | | 1,508 (44 um2) |
| SRAMs | 2 (1,404 um2) | 2 (1,404 um2) |

Most inverters stand behind the flops' QN outputs. At placement 45% of the
cells are LVT, 53% RVT and 1.6% SLVT.

## Outline

We size the core for 52% final utilization, counting standard cells, taps and
SRAMs over the core area. The growth after synthesis was estimated as
follows:

| Item | Area (um2) |
| --- | --- |
| Synthesized standard cells | 3,168 |
| Scan flops, 0.073 um2 more for each of 7,827 | 571 |
| Scan ties, one for each eight flops | 43 |
| Taps and end caps | 44 |
| Clock tree, one buffer for about 20 of 7,840 sinks (about 2%) | 80 |
| Timing and hold repair, about 10% of the scan netlist | 380 |
| SRAMs, 2 x 16.72 x 42 um | 1,404 |
| Total | 5,690 |

At 52% this needs 10,940 um2 of core, which is 82.7 um by 132.4 um at
1:1.6. On the grid the nearest outlines are 84.672 x 129.6 um (49 by 15 grid
steps, 1:1.53) and 81.216 x 138.24 um (1:1.70). We take the first, which is
closer in area. With 0.54 um (two rows) of margin at the north and south
edges the core is 10,882 um2, and the estimate above gives 52.3% there.
Placement reached 47.6%, which leaves the tree and repair 9% of growth
before the block reaches 52%.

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

M1 and M2 carry the rails. M5 straps (0.12 um, 5.4 um pitch) and M6 straps
(0.288 um, 5.4 um pitch) cover the block, and the M6 straps are the block's
supply pins, on which the top lands its M7 straps. The M5 straps cross the
SRAMs' M4 supply bars. The M5 offset (0.2 um) keeps every strap clear of
the SRAMs' edges, because a strap that half covers the end of a bar gets
no via.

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

## Results at SS

Setup at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAMs and 30 ps of
uncertainty, and ideal clocks. Congestion is the global router's estimate.

| Stage | Utilization | WNS | TNS | Routing use | Overflow |
| --- | --- | --- | --- | --- | --- |
| Floorplan (no wires) | 48.1% | +147 ps | 0 | | |
| Global placement | 47.6% | +86 ps | 0 | 16.2% | 0 |
| Detailed placement | 47.6% | +85 ps | 0 | 16.3% (M3 37%) | 0 |

The worst path runs from `tw_valid` (550 ps budget) through the decode of the
register write and a buffer that drives 32 loads to the enable of
`u_encap.source`. The worst path between registers
(`u_segment.e3_da_mode` to `u_segment.e4_rewrite`) has six gates and +305 ps.
A placement density of 0.60 gave +84 ps and 15.4% routing use, but left the
east half of the block above the SRAMs empty, so we place at 0.50.

![Placed pipe](../../doc/images/srh_pipe_place.png)

## Open items

- The chains are not stitched: SI and SE are tied low, and scan_en reaches
  only the clock gates.
- Only the slow corner is loaded. Hold, the fast corner and the clock tree
  come with the next stage.
- The shift mode is not timed in the flow, because OpenSTA passes no edge
  through a clock gate whose SE is held at 1.

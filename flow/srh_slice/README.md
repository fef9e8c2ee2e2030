# srh_slice physical flow

The slice top holds the four routed pipes in one row, the list store's four
SRAMs in three columns against the west edge, and the shared logic in the
west region and the 32 um north band (see "Cremona-SRH design plan",
Floorplan). Synthesis runs in ORFS (`config.mk`); every later stage is our
own Tcl, run in OpenROAD with 8 threads (detailed routing with 12). Placement loads the SS Liberty
alone, and the stages from the clock trees on load SS and FF together, with
the pipe's slow and fast views (`init.tcl`, `top_corners`).

| Target | Scripts | Output |
| --- | --- | --- |
| `make top-synth` | ORFS, `synchronizers.py` | `1_synth.v` |
| `make top-views` | copy of the routed pipe's hand-off views | `views/` |
| `make top-floorplan` | `floorplan.tcl` (`macros.tcl`, `pins.tcl`, `scan_swap.tcl`, `pdn.tcl`) | `2_floorplan.odb` |
| `make top-place` | `place.tcl` (`scan_stitch.tcl`, `bus_repeaters.tcl`, `scan_repeaters.tcl`), `place_report.tcl`, `bus_image.tcl` | `3_place.odb` |
| `make top-cts` | `cts.tcl` (`sram_clock.tcl`), `cts_repair.tcl` | `4_1_cts.odb`, `4_cts.odb` |
| `make top-route` | `grt.tcl`, `congestion_image.tcl`, `route.tcl`, `route_repair.tcl` | `5_1_grt.odb`, `5_2_route.odb`, `5_route.odb` |
| `make top-final` | `final.tcl` | `6_final.odb`, `.def`, `.v` |
| `make top-gds` | `gds.py` (KLayout) | `6_final.gds` |
| `make top-signoff` | `signoff run` | `build/signoff/srh_slice` |

The stages read `constraints/srh_slice_flow.sdc`, the functional mode with
`scan_en` and `scan_mode` free, so that repair buffers their nets and the
shift paths get hold repair. Sign-off holds both by case analysis.

A stage reruns only when the content of one of its inputs changes
(`flow/common/stamp.py`). Placement settings are in `settings.tcl`, those
of the later stages in `settings_cts.tcl` and their clock reports in
`clock_report.tcl`, so that a change to the trees does not rerun placement.
The pipe's `report.tcl` is sourced for `cell_class`, `report_corner_slack`
and `report_congestion`.

## Pipe views

`make top-views` copies `srh_pipe.lef` and the SS, TT and FF Liberty from
`build/srh_pipe/views/`, and the pipe's final SS and FF clock tree reports,
whose mean flop insertion the tree is balanced to. The copy keeps a stage
from reading a set that the pipe's flow is rewriting. The sign-off reads the
pipe's views and GDS where the pipe leaves them.

## Clock trees

The tree builder would put the pipes and the SRAMs on one macro tree and
balance it with the registers to the pipe's `max_clock_tree_path`, averaged
over rise and fall (274 ps at SS), while the pipe's registers sit at
243 ps. We build it in four steps (`cts.tcl`):

1. The builder makes the registers' trees of `clk` and `ring_clk` with the
   pipe and SRAM clock pins off the net, in clusters of 20 within 40 um
   with balanced levels.
2. Each leaf buffer of the `clk` tree that is more than 8 ps early gets a
   chain of BUFx4f in front of it. The flops among the SRAM columns came
   about 90 ps after those in the north band.
3. The pipes' trunk runs from a BUFx16f at the clk pin east along the north
   band to the middle of the pipe row, with a repeater at most 150 um
   apart. From its end a line of repeaters runs to the middle of each pair
   of pipes, and the line's last buffer drives the pair's two clk pins.
   Every other trunk net joins one driver to one load, because a fork at
   the trunk's end (about 200 um with three loads) gave 62 to 73 ps of wire
   delay and 210 ps of slew on routed wires, which spread the pipe pins by
   37.5 ps.
4. The registers' tree hangs on a line of repeaters of its own from one
   trunk net, the latest that leaves the top's flops no later than the
   pipes' registers, with a BUFx4f chain in front of its root as long as
   brings the top's flops closest to the pipe pins' arrival plus the pipe's
   own mean insertion at SS.

Each SRAM clock pin then gets a buffer of its own on the registers' tree,
on the deepest level that clocks it before the flops' mean, with a chain
that closes the gap (`sram_clock.tcl`). The run record "srh_slice: clock
trees balanced to the pipes" gives the trials.

The placement estimate runs every clock wire on M5, while the router lays
the long trunk spans on M6 and M7 and the leaves on M4 with their via
stacks. On global-route wires the top's leaves came 31 to 97 ps after the
pipes' registers. So `grt.tcl` sets the chains again on the global route
(`clock_rebalance.tcl`): the registers' chain gives up what the latest leaf
needs, each leaf and SRAM chain is sized in whole buffers, an SRAM that is
still late with no chain moves one buffer up the tree, and a second pass
corrects each chain by what the first left.

On global-route wires after the rebalance and repair (insertion is the
midpoint of early and late arrival; `reports/5_1_grt_clock_tree.txt` of
the flow of commit 4590944):

| Corner | Top flops min / mean / max | Skew | SRAM pins | Pipe pins | Pipe flops | Top against pipe |
| --- | --- | --- | --- | --- | --- | --- |
| SS | 467.8 / 486.6 / 520.5 ps | 52.7 ps | 513.0 to 522.7 ps | 257.9 ps | 495.9 ps | -9.3 ps |
| FF | 299.6 / 318.9 / 355.0 ps | 55.4 ps | 331.1 to 333.8 ps | 185.5 ps | 333.8 ps | -14.9 ps |

Flat on the routed slice, the arbiter's queue flops are the latest sinks
(516.1 ps at SS), so the top's own spread sets the skew (68.7 ps).

The ring clock's 199 flops sit at 108 ps (SS), 13.0 ps apart.

## Repair and routing

After the tree the SDC is read again with `::clock_tree_built` set, so port
budgets count from the tree's mean arrival, and setup and hold are repaired
with SS and FF loaded, hold with a 10 ps margin and the kit's HB delay cells.
Global routing runs on M2 to M7 with a quarter of each layer kept back and
stops on any overflow; M1 is reached for pin access only, and M8 and M9
carry the grid alone. Repair on its wires uses the pipe's 30 ps setup and
30% slew margins and repairs hold to 20 ps, because extraction took 7.4 ps
from that estimate on the first routed top. Detailed routing is not
started below -20 ps of setup or -5 ps of hold.

## Repair on extracted wires

The 30% margin did not hold everywhere: in one run the list return into
pipe 1 routed to 161.1 ps of slew at SS after extraction, against the
pipe's 150 ps. `route_repair.tcl` therefore extracts the routed top
(`5_2_route.odb`) in a session of its own, puts a BUFx4 at each pipe input
whose slew is within 5% of the pipe's limit, runs repair_design with a 5%
margin, setup repair at SS to 10 ps and hold repair at SS and FF with the
tree's 10 ps margin on the extracted wires, legalizes only the new and resized cells,
clears the wires of their nets and of their neighbours' nets and routes
again, as the kit-update ECO does. With nothing to change, `5_2_route.odb`
goes on as `5_route.odb`. On the routed top of that run it buffered two
pins (161.1 and 142.9 ps) and changed nothing else. Hold repair came later:
in the next run a scan path in the arbiter missed hold at FF by 0.9 ps
after routing, where global routing had left no path under 16.8 ps.
Setup repair to 10 ps at SS came last, ahead of the hold repair: in the
release run of ba38928 the path from an arbiter queue's occupancy flop to
the policy RAM's address read -3.1 ps on extracted wires, which the
session reported and did not repair. On a copy of that routed top the
setup repair swapped one cell's threshold voltage and the session read
+31.6 ps of setup at SS, with 11 of 25,276 cells changed and 0 markers
after the route.

Port registers come first in the same session. A core_clk register that
starts a path to an output port (a chain end that drives `scan_out`) and
sits more than 25 ps from the mean clock arrival of the top's registers at
SS moves to the leaf net, driven within 40 um, whose registers sit closest
to that mean (`port_registers.tcl`); both leaf nets are routed again. The
sign-off holds port registers within 50 ps of the mean at every corner, and
one had read 5 ps late on the balance's global-route estimate, 35.4 ps at
SS and 45.7 ps at FF on extracted wires, and 50.8 ps at FF after the
kit-update ECO.

## List return and table writes

The 448-bit list return and the table-write bus run east along the north
band to every pipe. `bus_repeaters.tcl` finds each net into a pipe's `lst_`
or `tw_` pins, removes the buffers that placement put on it and builds a
tree of LVT BUFx12f at most 100 um apart, on eight trunk rows at the foot
of the band, with a short branch down to each pin. At SS with the kit
update's M4, such a chain takes 0.60 ps/um (0.92 ps/um where the router
lays it on M2). The pipe's timing model limits the slew at its inputs to
150 ps, so repair and sign-off see a bus that is not repeated enough.
`bus_image.tcl` draws the band with the repeaters highlighted
(`doc/images/srh_slice_bus.png`, of the release run of ba38928).

## GDS

`gds.py` streams `6_final.def` with the platform's layer map, takes the
kit's cell layouts as instances, and fills the `srh_pipe` cell from the
pipe's own GDS, so the four pipes are four instances of one cell. The
pipe's standard cells become instances of ours and its via cells are
copied under the name `srh_pipe_VIA...`, since both DEFs give different
vias the same names. The platform ships no layout for fakeram, so those
cells stay empty, as in the pipe.

## Open items

- The router lays about a quarter of the bus trunks on M2, where they are
  half again as slow as on M4. Keeping M2 back over the north band in
  global routing was not tried.
- The congestion picture is coarse: the heat map fills only in a GUI
  session, and the band is 600 by 60 pixels.

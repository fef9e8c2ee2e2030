# Cremona-SRH

Cremona-SRH is the SRv6 header-editing slice of a carrier router network
processor, closed on ASAP7 at 1.0 GHz. Four identical editing pipes
(`srh_pipe`, hardened once and placed four times) each take one header per
cycle: a 96-byte window from the IPv6 header with 64 bits of lookup
metadata. They carry out transit, SRv6 endpoint behaviors (End, End.X,
End.DT6 with PSP, USP, USD, NEXT-C-SID and REPLACE-C-SID) and H.Encaps or
H.Encaps.Red, and return a rewrite header of up to 96 bytes with a strip
length for the deparser. The slice top (`srh_slice`) holds the shared
segment-list store, the policy table, the round-robin fetch arbiter and the
register-ring node that writes every table.

![The routed slice: four pipes in a row, SRAM columns at the west edge, the north band above](doc/images/srh_slice_route.png)

The design is **not signed off**. Both levels were rebuilt in this round:
the pipe on an 83.808 x 133.38 um outline (1:1.591, 52.7% utilization)
and the slice top on it with a new clock trunk. The pipe's whole sign-off
fails only hold at FF on one SRAM input, by 2.9 ps, which is now a
pending row (`SIGNOFF OPEN srh_pipe`, recorded), and the top's reads
`SIGNOFF OPEN srh_slice` on that alone. Flat, the slice meets setup, every
hold path through the top, insertion (522.9 ps) and skew (54.9 ps), and
misses hold only on that same pipe endpoint in each pipe (-3.1 ps). The
kit update's wires leave insertion at 537.0 ps and skew at 53.8 ps. The
kit-update ECO of the pipe passes its sign-off (`SIGNOFF PASS
srh_pipe_eco`); the top's ECO is not yet run on the rebuilt slice. The
RTL is frozen at commit e3add07. CI (`make ci`) passed on a fresh clone of
commit 30faee0, the last commit that changed anything but documents and
records.

## Targets and results

Pipe figures come from its whole sign-off run (recorded in
`runs/signoff.csv`) on the layout that the flow of commit f833cab built.
Top and flat figures come from the slice that the flow of commit 4e71c42
built on that pipe (`make top-gds`), its whole sign-off run (recorded),
`make checks` and `make kit-margins` on it (`runs/srh_slice_closure.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, pipe | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup +39.6 ps, extracted | pipe sign-off |
| Hold, pipe | 10 ps uncertainty, SS and FF | +16.5 ps at SS; -2.9 ps at FF on one SRAM input (fails) | pipe sign-off |
| Core clock at SS, top (pipe as its timing model) | as above | setup +43.5 ps, hold +12.7 ps, every mode and corner | top sign-off |
| Flat timing of the slice | no negative slack | setup +52.3 ps at SS; hold +27.5 ps at SS, -3.1 ps at FF on the pipe's SRAM input in each pipe (fails), +7.3 ps on every other path | `make checks`, flat_timing |
| Clock insertion, flat from `clk` | at most 595 ps | 522.9 ps at SS; 537.0 ps with the kit update's wires | `make checks`, clock_tree; `make kit-margins` |
| Clock skew, flat | at most 100 ps | 54.9 ps at SS; 53.8 ps with the kit update's wires | same |
| Pipe clock tree | 270 ps insertion; skew share 45 ps (plan) | mean 237.9 ps, skew 40.6 ps at SS | pipe sign-off |
| Static IR drop, pipe | 0.3% (share of 2.5%) | 0.257% | pipe sign-off |
| Static IR drop, top | 2.2% (share of 2.5%) | VDD 0.72%, VSS 1.52% (`doc/images/srh_slice_ir_*.png`) | top sign-off |
| DRC and LVS | no class beyond a stock block's | pass at both levels; the top routes with no marker | both sign-offs |
| SLVT share | at most 25% of cells | pipe 1.3%, top 5.2% | both final reports; `make checks`, slvt_share |
| Pipe utilization | 52% final (within 1 point) | 52.66% | pipe sign-off; `make checks`, floorplan_pipe |
| Pipe outline | 1:1.6 within 1%, at most 11,200 um² | 83.808 x 133.38 um, 1:1.591, 11,178 um² | same |
| Top outline | 2.4 to 2.6, at most 76,500 um² | 432.0 x 176.58 um, 2.446:1, 76,283 um² | `make checks`, floorplan_top |
| Channels between pipes | at most 12 um | 4.32 um | same |
| List return and requests, flat | positive slack with the kit update's wires | list return +212.0 ps (+193.8 ps updated), requests +480.1 ps (+455.6 ps); with M4 x 1.12 alone, list return +210.1 ps, requests +471.9 ps, hold +56.3 ps | `make kit-margins`; `make checks`, bus_m4 |
| Throughput | one header per cycle per pipe | 1000 headers per 1000 cycles, worst pipe | pipe sign-off, bench run `workload` |
| Encapsulation | one list per cycle per slice | 1000 lists per 1000 cycles | same |
| Latency, uncontended | at most 13 cycles | 9 cycles | same |
| Coverage | 90% of lines and branches | pipe 99.74% and 98.88% | pipe sign-off |
| Scan | every chain shifts | 35 chains, 32,859 flops, flush passes | `make checks`, scan_flush |
| Cells, all levels | about 108,000 placed | 134,260: 4 x 27,137 pipe cells with taps, 21,751 top cells and 3,961 taps | both final reports |

## State

Closed:
- The pipe on its 83.808 x 133.38 um outline, at 52.7% utilization, with
  port buffers on every port, a 20 ps minimum budget on the inputs that top
  registers launch and pin limits in its timing model, routed with no
  marker.
- The top's clock: a trunk of point-to-point spans, a line of repeaters
  to each pipe pair and to the registers' tree, and delay chains balanced
  again on global-route wires. Flat insertion fell from 585.2 to 522.9 ps
  and flat skew from 105.8 to 54.9 ps, and the 775 flat hold misses
  through the top are gone (`runs/srh_slice_closure.rst`).
- The top's floorplan at 2.446:1 with 4.32 um channels, the freed test
  enables, the scan-input false path, the grid that reaches every rail and
  the repeater trees on the list return and table writes.
- The interface specification, the plan, the integration notes and the
  design review table (`doc/`).
- The RTL of both levels, hand-written and frozen at commit e3add07.
- The Python reference model and the generated cases in `tests/cases/`.
- The self-checking testbench (eleven runs), with coverage, mutants and
  gate-level runs passing at both levels.
- The kit-update copy of the platform (`make kit`), the banned-cell check
  and the margins of the slice in both kits (`doc/kit_update.rst`).

Open (rows of `signoff/pending`, or listed here):
- The pipe's hold at FF on `u_sid_table.write_data[21]` into the SRAM's
  `wd_in[21]`, -2.9 ps (flat -3.1 ps in each pipe). The hold ECO stage
  (`make pipe-eco`) now routes clean and takes the pipe to +9.1 ps at FF
  in a trial, but it changes the pipe's timing models and so every stage
  of the top, which had been rebuilt on them; it is outside the chain, and
  the kit-update ECO of the pipe repairs hold on the routed database.
- The top's whole sign-off on the rebuilt slice (recorded) passes every
  check of the design, slack, electrical, routing, DRC, LVS and IR among
  them, and reads `SIGNOFF FAIL srh_slice` only on its level check (the
  pipe's report then said FAIL) and on the two rows of `signoff/pending`
  that no longer fail (the slew pin and the M3 marker of the last slice),
  which are now removed. The pipe's later run reads `SIGNOFF OPEN
  srh_pipe`; the top has not been run again since.
- The clock tree's hold repair added 3,647 hold cells to the top (788 on
  the last slice): with the new trunk the top's flops sat 15 ps before the
  pipes' at FF after the tree, and the SRAM clock buffers could not move up
  past a leaf's delay chain until the rebalance at global route. A target
  a few ps late at SS would keep FF balanced.
- The kit update's ECO levels (`srh_pipe_eco`, `srh_slice_eco`), the
  hand-off views from them and release 1.0. The ECO is scripted
  (`flow/eco`, `make eco-pipe-gds eco-pipe-views eco-top eco-signoff`).
  On the present pipe it added 189 hold cells (0.70% of 27,139, no cell
  resized or moved, no barred cell, both SRAMs in place) and routed clean;
  under the updated kit the pipe then reads setup +28.5 ps at SS and hold
  +9.5 ps at FF in the flow's extraction (`build/srh_pipe_eco/reports`).
  Its whole sign-off gives `SIGNOFF PASS srh_pipe_eco` (29 passed,
  recorded). That database was built before the last change to
  `flow/eco/repair.tcl` in commit 30faee0, so a rebuild by `make` may
  differ. The top's ECO on the rebuilt slice and its sign-off, the flat
  timing of the ECO'd slice, the hand-off views and the release are not
  done.
- The list return on M2 trunks: about a quarter of the trunk length.
- Cells: 134,260 against about 108,000. Hold cells are most of the excess
  (about 3,700 in each pipe and 3,663 in the top) with the top's 6,832
  port buffers.

## Using it

Tools: the `signoff` command (the project's sign-off, which the project
needs and does not contain), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. The ASAP7 kit comes from the flow's platform folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, model tests, testbench, mutants and coverage under `signoff`, the pipe's flow through placement, the early sign-off of both levels and the floorplan checks |
| `make pipe-place` | Synthesis, floorplan and placement of the pipe |
| `make pipe-gds pipe-views` | The pipe's clock tree, routing, GDS and hand-off views |
| `make pipe-signoff` | The pipe's whole sign-off run |
| `make top-gds` | The top's clock trees, routing and GDS on the pipe's views |
| `make slice-views` | The slice's hand-off views for chip integration |
| `make kit kit-selftest kit-banned kit-margins` | The kit-update copy of the platform, its fail-once tests, the banned-cell census and the margins in both kits |
| `make pipe-eco` | The pipe's hold ECO on its routed database (outside the chain, see Open) |
| `make checks` | The own checks on the final databases (flat timing, flat clock tree, scan flush, reset, SLVT, floorplan, bus slack) |
| `make signoff` | Every level to GDS, the sign-off command at each level, then the own checks; several hours |
| `make top-place` | The same for the top, with the pipe as a macro |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

`build/` holds every result and is not committed. Each flow stage reruns
only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the design plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, tables, ring frames and resets, enough to
  verify from.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: what the chip needs to place, supply, clock and test the slice.
- `doc/checks.rst`: the project's own check scripts.

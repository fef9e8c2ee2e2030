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

The design is **not signed off**. The pipe, rebuilt on its 1:1.6 outline
with a port buffer on every port, passes its whole sign-off
(`SIGNOFF PASS srh_pipe`, recorded in `runs/signoff.csv`), but stands at
53.4% utilization, 0.4 points over the target band. The slice top was
rebuilt on that pipe with repeater trees on the list return, freed test
enables, the scan-input false path and a grid that reaches every rail. Its
whole sign-off (`SIGNOFF OPEN srh_slice`, 27 checks passed, DRC among them,
recorded) is open only on one pin's slew (156.6 ps against the pipe
model's 150 ps) and one routing marker, and the list return keeps +173.5 ps
flat with M4 x 1.12. Flat timing still misses hold at FF (-31.1 ps) and the
flat skew is 105.8 ps, because the routed clock trunk clocks the top's
registers about 50 ps after the pipes'. The kit-update copy and its margins
table exist; the kit update's ECO has not started. The RTL is frozen at
commit e3add07.

## Targets and results

Pipe figures come from its whole sign-off run on the layout built by the
flow of commit efeeebb (constraints and budgets of the commit after
548d520), RTL e3add07 (`runs/srh_pipe_closure.rst`). Top and flat figures
come from the rebuilt top (`make top-gds` with the flow of efeeebb), its
whole sign-off run and `make checks` on it (`runs/srh_slice_closure.rst`).
The kit-update figures come from `make kit-margins` on the same routed
databases.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, pipe | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup +51.8 ps, extracted | pipe sign-off |
| Hold, pipe | 10 ps uncertainty, SS and FF | +7.1 ps at SS, +2.4 ps at FF | pipe sign-off |
| Core clock at SS, top (pipe as its timing model) | as above | met in every mode and corner | top sign-off |
| Hold, top | as above | met in every mode and corner | top sign-off |
| Flat timing of the slice | no negative slack | setup +29.1 ps, hold +13.0 ps at SS; hold -31.1 ps at FF (775 endpoints, fails) | `make checks`, flat_timing |
| Clock insertion, flat from `clk` | at most 595 ps | 585.2 ps at SS; 610.9 ps with the kit update's wires (fails) | `make checks`, clock_tree; `make kit-margins` |
| Clock skew, flat | at most 100 ps | 105.8 ps at SS (fails); 116.9 ps with the kit update's wires | same |
| Pipe clock tree | 270 ps insertion; skew share 45 ps (plan, from measured trees) | mean 238.1 ps, skew 44.0 ps at SS | pipe flow report `6_final_SS_clock_tree` |
| Static IR drop | 0.3% in a pipe, 2.2% in the top (shares of 2.5%) | pipe VDD 0.228%, VSS 0.231%; top VDD 0.59%, VSS 1.51% (`doc/images/srh_slice_ir_*.png`) | both sign-offs |
| DRC and LVS | no class beyond a stock block's | pipe passes; top LVS passes, one M3 spacing marker left by routing | both sign-offs |
| SLVT share | at most 25% of cells | pipe 1.33%, top 6.04%, slice 2.05% | `make checks`, slvt_share |
| Pipe utilization | 52% final (within 1 point) | 53.44% (fails) | `make checks`, floorplan_pipe |
| Pipe outline | 1:1.6 within 1%, at most 11,200 um² | 82.944 x 132.84 um, 1:1.602, 11,018 um² | same |
| Top outline | 2.4 to 2.6, at most 76,500 um² | 426.816 x 176.04 um, 2.42:1, 75,137 um² | `make checks`, floorplan_top |
| Channels between pipes | at most 12 um | 3.456 um | same |
| List return and requests with M4 capacitance x 1.12, flat | positive slack | list return +173.5 ps into pipe 3 (first slice -179.8 ps), requests +408.8 ps; with all of the kit update's wires +153.1 and +391.2 ps | `make checks`, bus_m4; `make kit-margins` |
| Throughput | one header per cycle per pipe | 1000 headers per 1000 cycles, worst pipe | pipe sign-off, bench run `workload` |
| Encapsulation | one list per cycle per slice | 1000 lists per 1000 cycles | same |
| Latency, uncontended | at most 13 cycles | 9 cycles | same |
| Coverage | 90% of lines and branches | pipe 99.74% and 98.88%; slice from its sign-off run | both sign-offs |
| Scan | every chain shifts | 35 chains, 32,859 flops, flush passes on the rebuilt slice | `make checks`, scan_flush |
| Cells, all levels | about 108,000 placed | 127,109 (4 x 27,147 pipe + 18,521 top, taps included) | both final reports |

## State

Closed:
- The slice top on the new pipe: floorplan at 2.42:1, freed test enables
  with buffered trees (the electrical miss of 1,553 pins is gone), the
  scan-input setup false path (listed as a static crossing), a grid that
  reaches every rail (VSS drop from 34.5% to 1.51%), repeater trees on the
  list return (flat +173.5 ps with M4 x 1.12), routing, GDS and a whole
  sign-off run in which slack, IR, LVS, crossings and equivalence pass.
- The interface specification, the plan, the integration notes and the
  design review table (`doc/`).
- The RTL of both levels, hand-written and frozen at commit e3add07.
- The Python reference model and the generated cases in `tests/cases/`.
- The self-checking testbench (eleven runs), with coverage, mutants and
  gate-level runs passing at both levels.
- The pipe on its 1:1.6 outline: port buffers on every port, a 20 ps
  minimum budget on the inputs that top registers launch, pin limits in its
  timing model, routing, GDS, hand-off views and a whole sign-off run that
  passes and is recorded. A rebuild from the same inputs gave byte-identical
  views.
- The kit-update copy of the platform (`make kit`), the banned-cell check
  and the margins of the rebuilt slice in both kits (`doc/kit_update.rst`,
  "srh_slice: rebuilt on the 1:1.6 pipe" in `runs/`).
- The floorplan checks at 1:1.6 within 1% and 2.4 to 2.6, and the bus
  check measured flat, each seen to fail on a bad input.

Open (rows of `signoff/pending`, or listed here):
- Pipe utilization 53.44% against 52% within one point. The port buffers
  added about 180 um² and the die-area goal of 11,200 um² leaves no taller
  outline at 1:1.6; a core of about 11,080 um² (83.5 x 133.7 um) would hold
  the band within the goal.
- The pipe's hold at FF is +2.4 ps. The hold ECO stage (`make pipe-eco`)
  took a trial layout from -5.7 to +8.4 ps, but on the present layout its
  detailed route stops with DRT-1231 on a locked scan flop's SE pin beside a
  new cell, so it is not in the chain.
- The pipe's skew is 44.0 ps at SS, over the first 30 ps share; the plan's
  split now gives the pipe 45 ps from the measured trees.
- Flat hold at FF (-31.1 ps, 775 endpoints) and flat skew (105.8 ps at
  SS): on routed wires the clock trunk spreads the pipe pins by 37.5 ps and
  clocks the top's registers about 50 ps after the pipes', where the
  tree's own estimate had 7.5 and 9.5 ps. Flat insertion is 585.2 ps,
  10 ps under the cap, and 610.9 ps with the kit update's wires.
- One pipe input over the model's 150 ps slew (`u_pipe2/lst_list[127]`,
  156.6 ps) and one M3 spacing marker in the top's routing.
- The list return on M2 trunks: about a quarter of the trunk length.
- The kit update's ECO.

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
| `make pipe-eco` | The pipe's hold ECO on its routed database (not in the chain, see Open) |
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

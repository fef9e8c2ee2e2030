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
53.4% utilization, 0.4 points over the target band. The slice top is being
rebuilt on that pipe with the fixes of its first whole run (list-return
repeater trees, freed test enables, the scan-input false path, the grid
halo that cut off the VSS rail above the pipes); its sign-off and the flat
checks on the new layout have not run yet, so the top and flat figures
below still come from the first routed slice. The kit-update copy and its
margins table exist; the kit update's ECO has not started. The RTL is
frozen at commit e3add07.

## Targets and results

Pipe figures come from its whole sign-off run on the layout built by the
flow of commit efeeebb (constraints and budgets of the commit after
548d520), RTL e3add07 (`runs/srh_pipe_closure.rst`). Top and flat figures
marked "first slice" come from the first routed top (commit 1850eb6,
`runs/srh_slice_signoff.rst`) and `make checks` on it, with the pipe of
that time (84.672 x 129.6 um); the kit-update figures from
`make kit-margins` on the same databases.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, pipe | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup +51.8 ps, extracted | pipe sign-off |
| Hold, pipe | 10 ps uncertainty, SS and FF | +7.1 ps at SS, +2.4 ps at FF | pipe sign-off |
| Core clock at SS, top (pipe as its timing model) | as above | first slice: -91.8 ps on functional-mode scan paths (now a setup false path); rebuilt top: +27.5 ps at global route | top sign-off; `5_1_grt` report |
| Hold, top | as above | first slice: -0.5 ps at FF; rebuilt top: +4.4 ps at FF at global route | same |
| Flat timing of the slice | no negative slack | first slice: setup -172.5 ps at SS (list return into pipes 2 and 3), hold -0.5 ps at FF | `make checks`, flat_timing |
| Clock insertion, flat from `clk` | at most 595 ps | first slice: 559.1 ps at SS; 578.2 ps with the kit update's wires | `make checks`, clock_tree; `make kit-margins` |
| Clock skew, flat | at most 100 ps | first slice: 64.7 ps at SS; 65.6 ps with the kit update's wires | same |
| Pipe clock tree | 270 ps insertion; skew share 45 ps (plan, from measured trees) | mean 238.1 ps, skew 44.0 ps at SS | pipe flow report `6_final_SS_clock_tree` |
| Static IR drop | 0.3% in a pipe, 2.2% in the top (shares of 2.5%) | pipe VDD 0.228%, VSS 0.231%; first slice VSS 34.5% (rail cut off by the grid halo, fixed in the rebuilt top) | both sign-offs |
| DRC and LVS | no class beyond a stock block's | pipe passes; first slice passed | both sign-offs |
| SLVT share | at most 25% of cells | pipe 1.4%; first slice top 7.2%, slice 2.2% | `make checks`, slvt_share |
| Pipe utilization | 52% final (within 1 point) | 53.44% (fails) | `make checks`, floorplan_pipe |
| Pipe outline | 1:1.6 within 1%, at most 11,200 um² | 82.944 x 132.84 um, 1:1.602, 11,018 um² | same |
| Top outline | 2.4 to 2.6, at most 76,500 um² | rebuilt top: 426.816 x 176.04 um, 2.42:1, 75,137 um² | top floorplan report |
| Channels between pipes | at most 12 um | 3.456 um | same |
| List return and requests with M4 capacitance x 1.12, flat | positive slack | first slice: list return -179.8 ps into pipe 3 (fails) | `make checks`, bus_m4 |
| Throughput | one header per cycle per pipe | 1000 headers per 1000 cycles, worst pipe | pipe sign-off, bench run `workload` |
| Encapsulation | one list per cycle per slice | 1000 lists per 1000 cycles | same |
| Latency, uncontended | at most 13 cycles | 9 cycles | same |
| Coverage | 90% of lines and branches | pipe 99.74% and 98.88%; slice 99.8% and 98.8% (first slice) | both sign-offs |
| Scan | every chain shifts | first slice: 35 chains, 32,859 flops, flush passes | `make checks`, scan_flush |
| Cells, all levels | about 108,000 placed | pipe 27,147 with taps (x4); top pending | pipe final report |

## State

Closed:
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
  and the margins of the first routed slice in both kits
  (`doc/kit_update.rst`).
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
- The rebuilt top: routing, GDS, whole sign-off, flat checks and its record
  are running or still to run; the rows of the first slice stay in
  `signoff/pending` until they do.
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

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

![The placed slice: four pipes in a row, SRAM columns at the west edge](doc/images/srh_slice_place.png)

The design is **not signed off**. The RTL, testbench, reference model,
constraints and the flow through placement of both levels are in place,
and the pipe has been taken through scan stitching, its clock tree and
routing to a GDS. The pipe's whole sign-off run, the top's tree and
routing, and the kit update's ECO are the next work. The figures below are
from commit af92ba5 and earlier, as each row says.

## Targets and results

Figures come from the runs named in the last column. Placement timing uses
ideal clocks, so no figure here stands for the final layout yet.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, pipe | 1.0 GHz, 30 ps setup uncertainty, 5% OCV | setup WNS +85.2 ps after placement, ideal clocks | `make pipe-place`, commit 13a33c3 |
| Core clock at SS, top | as above | setup WNS +18.0 ps with global-route parasitics (+68.7 ps with placement parasitics) after placement, ideal clocks, pipe timing model from its placement | `make top-place`, commit dadc7e6, record `runs/srh_slice_place_scan_out.rst` |
| List return and requests with M4 capacitance x 1.12 | positive slack | worst +335 ps (list return to pipe 3), global-route parasitics | `make top-place`, commit 4a94e6a, report `3_place_buses.txt` |
| Throughput | one header per cycle per pipe | 1000 headers per 1000 cycles, worst pipe | signoff bench, workload run, commits f020a79 (pipe) and b12ff66 (slice) |
| Encapsulation | one list per cycle per slice | 1000 lists per 1000 cycles | same run |
| Latency, uncontended | at most 13 cycles | 9 cycles | same run |
| Core clock at SS, routed pipe | as above | setup WNS -21.8 ps, TNS -317.6 ps (25 endpoints), extracted parasitics, flow's own report, not yet sign-off | `make pipe-final`, commit af92ba5 |
| Hold at SS and FF, routed pipe | 10 ps uncertainty | +25.8 ps at SS, +1.8 ps at FF, flow's own report | same run |
| Pipe clock tree | 270 ps insertion and 30 ps skew inside the pipe (plan) | insertion 227 to 265 ps (mean 242) at SS, skew 38.0 ps, over its 30 ps share | same run |
| Router DRC, pipe | none | 0 markers after detailed routing | same run |
| Clock insertion, flat from the top's port | at most 595 ps | not measured yet (top tree not built) | |
| Clock skew, flat | at most 100 ps | not measured yet | |
| SLVT share | at most 25% of cells | pipe 1.6%, top 6.4%, slice 2.4% after placement (before the top's scan repeaters) | `scripts/slvt_share.py` on the placed databases, commit 4a94e6a |
| Pipe utilization | 52% final | 52.3% routed (47.6% after placement) | `make pipe-final`, commit af92ba5 |
| Pipe outline | 1:1.6 | 84.672 x 129.6 um (1:1.53, the nearest on the 8.64 um row grid) | `make pipe-floorplan` |
| Top outline | about 2.5:1 | 426.816 x 172.8 um (2.47:1) | `make top-floorplan` |
| Channels between pipes | at most 12 um | 3.456 um | `make top-floorplan` |
| Static IR drop | 2.5% per rail (0.3% pipe, 2.2% top) | not measured yet | |
| Cells, all levels | about 108,000 placed | 100,990 (4 x 21,623 pipe + 14,498 top, taps included) | placement reports, commits 13a33c3 and 4a94e6a |

## State

Closed:
- The interface specification, the plan and the design review table
  (`doc/`).
- The RTL of both levels, hand-written, lint clean.
- The Python reference model and the generated cases in `tests/cases/`.
- The self-checking testbench (ten runs), which passes under `signoff` at
  the pipe level, with coverage and mutants passing there.
- Synthesis, floorplan, grid, scan-flop swap, stitching and placement of
  both levels, and the pipe's clock tree, routing and GDS
  (`doc/images/srh_pipe_route.png`).

Open:
- The routed pipe misses setup by 21.8 ps at SS on 25 endpoints in the
  flow's own extracted timing, its internal skew (38 ps) is over its 30 ps
  share, and 30 pins are over the slew limit at FF.
- The top's clock tree, routing, GDS and views, rebuilt on the stitched
  pipe.
- The whole `signoff run` at both levels. The open items are listed in
  `signoff/pending` as they become known.
- The kit update and its ECO.
- The locked planned sizes (48,000 cells per pipe, 24,000 for the top) are
  twice the specification's estimates. Nothing fails on them, and the row
  `locked_cells` in `signoff/pending` keeps the point open.

## Using it

Tools: the `signoff` command (the project's sign-off, which the project
needs and does not contain), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. The ASAP7 kit comes from the flow's platform folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, model tests, testbench and mutants under `signoff`, the pipe's flow through placement, the early sign-off of both levels and the floorplan checks |
| `make pipe-place` | Synthesis, floorplan and placement of the pipe |
| `make top-place` | The same for the top, with the pipe as a macro |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

`build/` holds every result and is not committed. Each flow stage reruns
only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the design plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, tables, ring frames and resets, enough to
  verify from.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/checks.rst`: the project's own check scripts.

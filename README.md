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

![The slice after the kit-update ECO: the pipes as blocks in a row, the SRAM columns at the west edge, the north band above](doc/images/srh_slice_eco.png)

The design is **not signed off** yet. A fourth release run, `make
signoff` on a clean checkout of commit 31d8758 with an empty `build/`,
started on 2026-12-27 at 09:33 UTC and is under way. Commit 31d8758
removes the pending rows for the frozen slice's hold and flat timing,
since the flow now repairs hold on extracted wires. By 15:30 UTC that run
had given, each step's verdict as printed:

| Step of the fourth run | Result |
|---|---|
| `srh_pipe` sign-off, recorded | `SIGNOFF PASS srh_pipe: 28 passed` (setup +33.0 ps, hold +2.2 ps); `--release`: `SIGNOFF PASS srh_pipe: 29 passed` |
| `srh_slice` sign-off, recorded | `SIGNOFF PASS srh_slice: 29 passed` (setup +44.8 ps, hold +14.9 ps) |
| `srh_pipe_eco` sign-off, recorded | `SIGNOFF PASS srh_pipe_eco: 29 passed` (setup +21.0 ps, hold +5.2 ps) |
| `make checks` and the kit's tests | ok; flat timing worst slack 9.2 ps over its 4 sessions |
| Top ECO | ok: 47 of 24,907 cells changed (0.19%), no barred cell, 8 macros in place |
| `srh_slice_eco` sign-off, ECO checks, hand-off, the other `--release` runs | under way |

Until its record lands, the other figures here are those of the earlier
runs.

Release 1.0 was run a third time:
`make signoff` on a clean checkout of commit 3a0aef6 with an empty
`build/`, 2026-12-27, the checkout untouched ("Release run of 3a0aef6" in
`runs/release.rst`). It ended with `not signed off: top_signoff checks
eco_top eco_top_signoff eco_checks handoff`:

| Level | Sign-off (recorded) | `signoff run --release` |
|---|---|---|
| `srh_pipe` | `SIGNOFF PASS srh_pipe` (28 passed) | `SIGNOFF PASS srh_pipe` (29 passed) |
| `srh_slice` | `SIGNOFF FAIL srh_slice` (28 passed; failed: slack, hold -0.9 ps at FF) | not run, since its sign-off failed |
| `srh_pipe_eco` | `SIGNOFF PASS srh_pipe_eco` (29 passed) | `SIGNOFF PASS srh_pipe_eco` (30 passed) |
| `srh_slice_eco` | not run: the ECO's router was killed for memory inside `make signoff` | not run |

The top's new repair on extracted wires (commit bca17fe) removed the slew
miss of the second run: it buffered one pipe input at 149.5 ps, and the
frozen slice passed electrical. It repaired no hold, and one scan path
in the arbiter then missed hold at FF by 0.9 ps, in the sign-off and in
flat timing; commit e51c7c8 adds hold repair to that step, which no
release run has judged yet. The top's ECO was killed by the kernel's
out-of-memory killer in its detailed route, because a scratch route of
the top (16 GB) was running beside it, so the ECO'd slice of this run
was not built inside `make signoff`. Built afterwards on the same build
(`make eco-top-gds eco-top-checks`), it changed 50 of 25,049 cells
(0.20%) with no barred cell and the SRAMs in place, and `signoff run
--only electrical,slack,parasitics` passed it with setup +26.7 ps and
hold +11.1 ps; its whole sign-off was not run.

The ECO'd slice, the product, was last built and signed off in the second
release run (commit 251a29e; "Release run of 251a29e"): `SIGNOFF PASS
srh_slice_eco` (30 passed, recorded; `--release` 31 passed), with its
frozen top failing slew at one pipe pin (161.1 ps against 150 ps), every
own check passing and the hand-off's model comparison missing only at the
two reset inputs, whose `set_max_delay` bounds no Liberty model carries.
The first release run, of commit 1906260, passed the frozen slice and
failed the ECO'd one on slew ("Release run of 1906260"). The RTL is
frozen at commit e3add07. CI (`make ci`) passed, 10 of 10, on a fresh
clone of commit fcaa73a (`.ci/run` with an empty HOME); later commits
change documents only.

## Targets and results

The product is the slice after the kit-update ECO. The figures are from
the second release run (commit 251a29e): the sign-offs (recorded in
`runs/signoff.csv`, whose `srh_slice_eco` rows are still that run's and
the other levels' rows the third run's), `make checks`, `make eco-checks` and `make handoff
handoff-compare` inside `make signoff`, and `scripts/cell_classes.py` on
its ECO'd databases.

| Target (specification) | Limit | Measured, ECO'd design under the updated kit | Run |
|---|---|---|---|
| Core clock, pipe | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty, 5% OCV | setup +21.0 ps, hold +5.2 ps | pipe ECO sign-off |
| Core clock, top (pipe as its model) | as above | setup +23.9 ps, hold +13.2 ps | slice ECO sign-off |
| Flat timing of the slice | no negative slack, SS and FF, both modes | setup +23.5 ps at SS, hold +10.0 ps at FF | `make eco-checks`, flat_timing |
| List return, requests, segment select (flat) | positive slack | setup +176.9, +338.2 and +216.8 ps at SS; hold +56.8, +60.7 and +11.4 ps at FF | same |
| Clock insertion, flat from `clk` | at most 595 ps | 534.1 ps at SS | `make eco-checks`, clock_tree |
| Clock skew, flat | at most 100 ps | 68.1 ps at SS | same |
| Slew, capacitance | Liberty's and the SDC's limits | met: worst slew 135.6 ps at a pipe input pin against its 150 ps limit (that run's frozen top missed; see State) | slice ECO sign-off |
| Static IR drop | 2.5% a rail: pipe 0.3%, top 2.2% | pipe 0.23% VDD, 0.26% VSS; top 0.59% VDD, 1.52% VSS | both ECO sign-offs |
| DRC and LVS | no class beyond a stock block's | pass at both levels, no router marker | both ECO sign-offs |
| Barred cells (kit update) | none | none in 25,766 pipe and 21,028 top instances | ECO steps of `make signoff` |
| ECO change count | under 8% of each level's cells | pipe 1 of 27,322 (0.00%); slice 39 of 24,950 (0.16%) | same, and [frozen] in both sign-offs |
| Outlines, pins, SRAM places | unchanged by the ECO | unchanged | [frozen] and eco_macros |
| SLVT share | at most 25% of cells | pipe 1.31%, top 5.36%, slice 1.99% | `make eco-checks`, slvt_share |
| Pipe utilization and outline | 52% final; 1:1.6 within 1%, at most 11,200 um² | 52.8%; 83.808 x 133.38 um, 1:1.591, 11,178 um² | `make eco-checks`, floorplan_pipe |
| Top outline and channels | 2.4 to 2.6; at most 76,500 um²; channels at most 12 um | 432.0 x 176.58 um, 2.446:1, 76,283 um²; 4.32 um | `make eco-checks`, floorplan_top |
| Throughput | one header per cycle per pipe | 1000 headers per 1000 cycles, worst pipe | pipe sign-off, bench run `workload` |
| Encapsulation | one list per cycle per slice | 1000 lists per 1000 cycles | same |
| Latency, uncontended | at most 13 cycles | 9 cycles | same |
| Coverage | 90% of lines and branches | pipe 99.74% and 98.88%, top 99.81% and 98.81% | frozen sign-offs |
| Scan | every chain shifts | 35 chains, 32,859 flops | `make eco-checks`, scan_flush |
| Hand-off model against flat timing | stated in the integration notes | within 10 ps at every port but the two resets (3067.9 ps optimistic on `ring_rst_n`, a bound the model cannot carry) | `make handoff-compare` |
| Cells, all levels | about 108,000 placed | 134,277: 4 x 27,323 pipe cells and 24,985 top cells, taps and SRAMs included | `scripts/cell_classes.py` on the ECO'd databases |

The frozen levels in the same run: pipe setup +33.0 ps, hold +2.2 ps;
slice setup +49.6 ps, hold +8.2 ps, IR 1.52%, and the slew miss above;
flat setup +50.0 ps at SS and hold +8.2 ps at FF, insertion 518.8 ps, skew
66.5 ps, list return and requests at M4 x 1.12 +131.2 ps. In the third
run (commit 3a0aef6) the pipe gave the same figures; the frozen slice
gave setup +30.2 ps, hold -0.9 ps at FF, IR 1.52% and a worst slew of
140.1 ps at a pipe pin (limit 150 ps); flat setup +44.5 ps at SS and hold -0.9 ps at FF, insertion
531.7 ps, skew 82.5 ps, bus slack at M4 x 1.12 +121.7 ps.

## State

Closed:
- The pipe, on its 83.808 x 133.38 um outline at 52.8% utilization, with
  its hold ECO in the chain: `SIGNOFF PASS srh_pipe` (28 passed,
  recorded in both release runs: setup +33.0 ps, hold +2.2 ps), and
  `SIGNOFF PASS srh_pipe` under `signoff run --release` (29 passed). The
  ECO repairs the SRAM write-data hold that had missed by 2.9 ps and
  leaves input paths at zero margin, because a hold cell on an input net
  is charged to the top's setup through the pipe's model ("srh_pipe:
  outline at 1:1.6, port buffers on every port", last section).
- The kit update: the updated platform copy (`make kit`), the scripted ECO
  of both levels on their routed databases (`flow/eco`), their sign-off
  configurations with [frozen] logic, pins, pin order and outline, and
  the ECO's own checks. `SIGNOFF PASS srh_pipe_eco` (29 passed, recorded;
  `--release` 30 passed; 1 cell added, setup +21.0 ps, hold +5.2 ps).
- The ECO'd slice, the product: `SIGNOFF PASS srh_slice_eco` (30
  passed, recorded in the second release run; 39 of 24,950 cells added,
  setup +23.9 ps, hold +13.2 ps, worst slew 135.6 ps against 150 ps, IR
  drop 1.52%).
- Flat timing and the clock tree of the ECO'd slice under the updated
  kit (`make eco-checks`), with the list return, requests and segment
  select reported by name.
- The hand-off set from the ECO'd databases (`make handoff`): GDS, LEF,
  Liberty models with the OCV derate in their input checks and an early
  companion for hold at SS, TT and FF, netlists, SPEF and SDCs by mode,
  for the slice and the pipe, and the ECO's change counts. Against flat
  timing (`make handoff-compare`) every port is within 10 ps but the two
  resets, as the integration notes say.
- Every own check of both the frozen and the ECO'd levels in the second
  release run, with the fail-once tests of the kit script and of the ECO
  checks. The model comparison's new `--fault early` (one output's early
  tables 110 ps later) failed it as it must, on a scratch copy of the
  first release run's build.
- The pipe's two surviving mutants, proven equivalent under the
  interface's rules (`tests/formal`, `make checks-formal`). The top's one
  survivor (`u_ring.engine_rst_n` stuck at 1, so a commit strobe escapes
  the engine's reset) is caught by a check in the bench's `reset_min` run:
  a commit under both resets, placed on each side of the edge at which the
  write engine takes it. The slice's recorded sign-offs kill every drawn
  mutant.
- The interface specification, the plan, the design review table, the
  RTL of both levels (frozen at commit e3add07), the Python reference
  model, the self-checking testbench with coverage, mutants and gate-level
  runs, and the own checks with their fail-once tests.

Open (rows of `signoff/pending`, or listed here):
- `srh_slice`, hold (a pending row until commit 31d8758): -0.9 ps at FF in both modes, on the
  scan path from `u_arbiter.g_queue[3].slot_policy[26]` to
  `u_arbiter.g_queue[2].occupied[2]`/SI, in the third release run; `make
  checks` (flat timing, then pending row `flat_timing`) sees the same path.
  The top's flow repaired hold on global-route estimates only, where no
  path had under 16.8 ps. Commit e51c7c8 repairs hold at SS and FF on
  extracted wires after detailed routing: on a scratch copy of that
  routed top the session went from -8.0 to +10.0 ps with 9 hold buffers,
  and `signoff run --only electrical,slack,parasitics` then passed every
  slack item (hold +10.0 ps; "Hold on extracted wires" in
  `runs/srh_slice_route.rst`). The fourth release run judges it.
- `srh_slice`, slew: closed in the third release run (worst 140.1 ps
  against 150 ps), by the repair on extracted wires after detailed routing
  (commit bca17fe), which buffered the one pipe input within 5% of the
  limit. The second run's top had missed by 11.1 ps.
- The top's flow does not repeat exactly. In the second and third release
  runs every stage of the pipe gave the same database byte for byte, and
  the top's stages did up to the clock tree; then `optimize_mirroring`
  after the tree's repair mirrored 8,082 cells in one run and 8,079 in
  the other, and the layouts differ from there ("Run-to-run differences"
  in `runs/release.rst`). The installed OpenROAD predates the upstream
  change that makes that command deterministic.
- `model_compare` (pending row): the slice's models cannot carry the
  reset bounds (`set_max_delay -ignore_clock_latency` to the
  synchronizers' first stage), so they time `rst_n` and `ring_rst_n` as
  setup arcs against the clock (3067.9 ps optimistic on `ring_rst_n`). In
  the first release run, before the early companions and derated checks,
  the comparison had missed in 17 places (hold at FF up to 95.0 ps on
  `hdrN_ready`).
- Release 1.0 is therefore not signed off. None of the three release
  runs was one `make signoff` on a clean checkout that passed every step;
  the second was run twice on one build after the top's fix, and the
  third lost its ECO'd top to memory taken by a scratch run beside it.
- Cells: 134,277 against about 108,000. Delay cells for hold are most of
  the excess (3,869 in each pipe and 4,089 in the top) with the top's
  port buffers.

## Using it

Tools: the `signoff` command (the project's sign-off, which the project
needs and does not contain), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, SymbiYosys (for
`make checks-formal`) and Python 3 with pytest. The ASAP7 kit comes from the flow's platform folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, model tests, testbench, mutants and coverage under `signoff`, the pipe's flow through placement, the early sign-off of both levels and the floorplan checks |
| `make pipe-place` | Synthesis, floorplan and placement of the pipe |
| `make pipe-gds pipe-views` | The pipe's clock tree, routing, GDS and hand-off views |
| `make pipe-signoff` | The pipe's whole sign-off run |
| `make top-gds` | The top's clock trees, routing and GDS on the pipe's views |
| `make kit kit-selftest kit-banned kit-margins` | The kit-update copy of the platform, its fail-once tests, the banned-cell census and the margins in both kits |
| `make checks` | The own checks on the final databases (flat timing, flat clock tree, scan flush, reset, SLVT, floorplan, bus slack) |
| `make eco-pipe-gds eco-pipe-views eco-top-gds` | The kit-update ECO of both levels on their routed databases |
| `make eco-checks` | The own checks on the ECO'd levels under the updated kit |
| `make handoff handoff-compare` | The hand-off views from the ECO'd databases and their comparison with flat timing |
| `make checks-formal` | The equivalence proofs of the pipe's two surviving mutants (about 20 minutes) |
| `make signoff` | Both levels, both ECOs, all four sign-offs, every own check and the hand-off, side by side; several hours |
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
- `doc/kit_update.rst`: the kit update, its platform copy and the ECO.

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

Release 1.0 was run a fourth time: `make signoff` on a clean checkout of
commit 31d8758 with an empty `build/`, 2026-12-27 from 09:33 to 16:27
UTC, the checkout untouched ("Release run of 31d8758" in
`runs/release.rst`). Every level passed the sign-off command, and the run
ended with `not signed off: handoff`, because one own check, the
hand-off's model comparison, misses at the two reset inputs, whose
`set_max_delay` bounds no Liberty model carries (pending row
`model_compare`, under State). The design is therefore **not signed off**
as a release: the sign-off command passes all four levels, and that one
own check stays open.

| Level | Sign-off in `make signoff` (recorded) | `signoff run --release` |
|---|---|---|
| `srh_pipe` | `SIGNOFF PASS srh_pipe` (28 passed) | `SIGNOFF PASS srh_pipe` (29 passed) |
| `srh_slice` | `SIGNOFF PASS srh_slice` (29 passed) | `SIGNOFF PASS srh_slice` (30 passed) |
| `srh_pipe_eco` | `SIGNOFF PASS srh_pipe_eco` (29 passed) | `SIGNOFF PASS srh_pipe_eco` (30 passed) |
| `srh_slice_eco` | `SIGNOFF PASS srh_slice_eco` (30 passed) | `SIGNOFF PASS srh_slice_eco` (31 passed) |

The third run's hold miss in the frozen slice (-0.9 ps at FF) is closed:
the top's repair on extracted wires (commit e51c7c8) added one hold
buffer, and the frozen slice passed with hold +14.9 ps and setup +44.8
ps. `make checks` and `make eco-checks` passed every check, and the
kit's and the ECO checks' fail-once tests failed as they must; their
`clock_slew` check reported N/A, as in every run, because no SDC of the
design sets a clock-path slew limit (the sign-off's slew items cover
every pin, clock pins too, against Liberty's and the SDC's limits). The RTL is
frozen at commit e3add07. CI (`make ci`) passed, 10 of 10, on fresh
clones of commits fcaa73a and c75f015 (`.ci/run` with an empty HOME),
whose flow and checks are those of 31d8758; later commits change
documents only.

## Targets and results

The product is the slice after the kit-update ECO. The figures are from
the fourth release run (commit 31d8758): the sign-offs (recorded in
`runs/signoff.csv`), `make checks`, `make eco-checks` and `make handoff
handoff-compare` inside `make signoff`, and `scripts/cell_classes.py` on
its ECO'd databases after the run.

| Target (specification) | Limit | Measured, ECO'd design under the updated kit | Run |
|---|---|---|---|
| Core clock, pipe | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty, 5% OCV | setup +21.0 ps, hold +5.2 ps | pipe ECO sign-off |
| Core clock, top (pipe as its model) | as above | setup +24.7 ps, hold +14.6 ps | slice ECO sign-off |
| Flat timing of the slice | no negative slack, SS and FF, both modes | setup +24.7 ps at SS, hold +10.0 ps at FF | `make eco-checks`, flat_timing |
| List return, requests, segment select (flat) | positive slack | setup +182.3, +425.9 and +216.8 ps at SS; hold +56.1, +68.9 and +11.4 ps at FF | same |
| Clock insertion, flat from `clk` | at most 595 ps | 514.4 ps at SS | `make eco-checks`, clock_tree |
| Clock skew, flat | at most 100 ps | 53.1 ps at SS | same |
| Slew, capacitance | Liberty's and the SDC's limits | met: worst slew 135.1 ps at a pipe input pin against its 150 ps limit | slice ECO sign-off |
| Static IR drop | 2.5% a rail: pipe 0.3%, top 2.2% | pipe 0.23% VDD, 0.26% VSS; top 0.64% VDD, 1.52% VSS | both ECO sign-offs |
| DRC and LVS | no class beyond a stock block's | pass at both levels, no router marker | both ECO sign-offs |
| Barred cells (kit update) | none | none in 25,766 pipe and 20,992 top instances | ECO steps of `make signoff` |
| ECO change count | under 8% of each level's cells | pipe 1 of 27,322 (0.00%); slice 47 of 24,907 (0.19%) | same, and [frozen] in both sign-offs |
| Outlines, pins, SRAM places | unchanged by the ECO | unchanged | [frozen] and eco_macros |
| SLVT share | at most 25% of cells | pipe 1.31%, top 5.39%, slice 2.00% | `make eco-checks`, slvt_share |
| Pipe utilization and outline | 52% final; 1:1.6 within 1%, at most 11,200 um² | 52.8%; 83.808 x 133.38 um, 1:1.591, 11,178 um² | `make eco-checks`, floorplan_pipe |
| Top outline and channels | 2.4 to 2.6; at most 76,500 um²; channels at most 12 um | 432.0 x 176.58 um, 2.446:1, 76,283 um²; 4.32 um | `make eco-checks`, floorplan_top |
| Throughput | one header per cycle per pipe | 1000 headers per 1000 cycles, worst pipe | pipe sign-off, bench run `workload` |
| Encapsulation | one list per cycle per slice | 1000 lists per 1000 cycles | same |
| Latency, uncontended | at most 13 cycles | 9 cycles | same |
| Coverage | 90% of lines and branches | pipe 99.74% and 98.88%, top 99.81% and 98.81% | frozen sign-offs |
| Scan | every chain shifts | 35 chains, 32,859 flops | `make eco-checks`, scan_flush |
| Hand-off model against flat timing | stated in the integration notes | within 10 ps at every port but the two resets (3067.4 ps optimistic on `ring_rst_n`, a bound the model cannot carry) | `make handoff-compare` |
| Cells, all levels | about 108,000 placed | 134,245: 4 x 27,323 pipe cells and 24,953 top cells, taps and SRAMs included | `scripts/cell_classes.py` on the ECO'd databases |

The frozen levels in the same run: pipe setup +33.0 ps, hold +2.2 ps;
slice setup +44.8 ps, hold +14.9 ps, IR drop 0.64% VDD and 1.52% VSS, and
a worst slew of 140.4 ps at a pipe pin (limit 150 ps); flat (`make
checks`) setup +44.8 ps at SS and hold +9.2 ps at FF, insertion 496.5 ps,
skew 45.9 ps, list return and requests at M4 x 1.12 +121.0 ps. The third
run (commit 3a0aef6) had missed hold in the frozen slice by 0.9 ps at FF
(see "Release run of 3a0aef6").

## State

Figures are from the fourth release run (commit 31d8758) unless named
otherwise.

Closed:
- The pipe, on its 83.808 x 133.38 um outline at 52.8% utilization, with
  its hold ECO in the chain: `SIGNOFF PASS srh_pipe` (28 passed,
  recorded: setup +33.0 ps, hold +2.2 ps, the same as in the second and
  third runs), and `SIGNOFF PASS srh_pipe` under `signoff run --release`
  (29 passed). The ECO repairs the SRAM write-data hold that had missed by
  2.9 ps and leaves input paths at zero margin, because a hold cell on an
  input net is charged to the top's setup through the pipe's model
  ("srh_pipe: outline at 1:1.6, port buffers on every port", last
  section).
- The frozen slice: `SIGNOFF PASS srh_slice` (29 passed, recorded; setup
  +44.8 ps, hold +14.9 ps, worst slew 140.4 ps against 150 ps). The top's
  repair on extracted wires after detailed routing buffers pipe inputs
  within 5% of their slew limit and repairs hold at SS and FF (commits
  bca17fe and e51c7c8); here it added one input buffer and one hold
  buffer, and the hold at FF in its session went from +4.9 to +14.9 ps.
  The third run's hold miss (-0.9 ps) and the second run's slew miss
  (161.1 ps) are closed by it.
- The kit update: the updated platform copy (`make kit`), the scripted ECO
  of both levels on their routed databases (`flow/eco`), their sign-off
  configurations with [frozen] logic, pins, pin order and outline, and
  the ECO's own checks. `SIGNOFF PASS srh_pipe_eco` (29 passed, recorded;
  `--release` 30 passed; 1 cell added, setup +21.0 ps, hold +5.2 ps).
- The ECO'd slice, the product: `SIGNOFF PASS srh_slice_eco` (30 passed,
  recorded; 47 of 24,907 cells changed, setup +24.7 ps, hold +14.6 ps,
  worst slew 135.1 ps against 150 ps, IR drop 0.64% VDD and 1.52% VSS).
- Flat timing and the clock tree of the ECO'd slice under the updated
  kit (`make eco-checks`), with the list return, requests and segment
  select reported by name.
- The hand-off set from the ECO'd databases (`make handoff`): GDS, LEF,
  Liberty models with the OCV derate in their input checks and an early
  companion for hold at SS, TT and FF, netlists, SPEF and SDCs by mode,
  for the slice and the pipe, and the ECO's change counts. Against flat
  timing (`make handoff-compare`) every port is within 10 ps but the two
  resets, as the integration notes say.
- Every other own check of both the frozen and the ECO'd levels, with the
  fail-once tests of the kit script and of the ECO checks. The model
  comparison's `--fault early` (one output's early tables 110 ps later)
  failed it as it must, on a scratch copy of the first release run's
  build.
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
- `model_compare` (pending row): the slice's models cannot carry the
  reset bounds (`set_max_delay -ignore_clock_latency` to the
  synchronizers' first stage), so they time `rst_n` and `ring_rst_n` as
  setup arcs against the clock (3067.4 ps optimistic on `ring_rst_n` at
  SS). Every other port is within the comparison's 10 ps. This miss makes
  the `handoff` step of `make signoff` fail, so release 1.0 is not signed
  off. In the first release run, before the early companions and derated
  checks, the comparison had missed in 17 places (hold at FF up to 95.0 ps
  on `hdrN_ready`).
- The top's flow does not repeat exactly. Every stage of the pipe gave
  the same database byte for byte in the second, third and fourth runs,
  and the top's stages did up to the clock tree; then
  `optimize_mirroring` after the tree's repair mirrored 8,082 cells in the
  second and fourth runs and 8,079 in the third, and the layouts differ
  from there ("Run-to-run differences" in `runs/release.rst`). The
  installed OpenROAD predates the upstream change that makes that command
  deterministic. In the fourth run the top's detailed route ended with 1
  marker and peaked at 36.5 GB (21.4 GB in the third run); the route after
  the repair cleared it.
- Cells: 134,245 against about 108,000. Delay cells for hold are most of
  the excess (3,869 in each pipe and 4,112 in the top) with the top's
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

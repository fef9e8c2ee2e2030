# Cremona-SRH

Cremona-SRH is the SRv6 header-editing slice of a carrier router network
processor, closed on ASAP7 at 1.0 GHz. Four identical editing pipes
(`srh_pipe`, hardened once and placed four times) each take one header per
cycle: a 96-byte window from the IPv6 header with 64 bits of lookup
metadata. They carry out transit, SRv6 endpoint behaviors (End and End.X
with the PSP, USP, USD, NEXT-C-SID and REPLACE-C-SID flavors, and End.DT6)
and H.Encaps or H.Encaps.Red, and return a rewrite header of up to 96 bytes with a strip
length for the deparser. The slice top (`srh_slice`) holds the shared
segment-list store, the policy table, the round-robin fetch arbiter and the
register-ring node that writes every table. The product is the slice after
a kit-update ECO (barred cells, 12% more M1 to M5 capacitance).

![The slice after the kit-update ECO: the pipes as blocks in a row, the SRAM columns at the west edge, the north band above](doc/images/srh_slice_eco.png)

## Release 1.0: every level signed off

REPLACE-C-SID follows RFC 9800 (Compressed SRv6 Segment List Encoding)
from commit ecf1309 on: the index is `DA[126:127]` at every block length,
C-SID *i* is bytes 4*i* to 4*i* + 3 of its container, and a zero C-SID
ends the container. `make signoff` of commit fb9e2b8 ended with "signed
off: every level SIGNOFF PASS and every own check passed"
(`runs/release.rst`, "Run of fb9e2b8 in the build of the run of
ba38928"). It ran in the build of the release run of ba38928 and reused
every stage whose inputs were unchanged; the top was built again from its
clock tree. A release run of fb9e2b8 from an empty `build/` has not been
made.

| Level | `make signoff` of fb9e2b8 | Release run of ba38928 |
|---|---|---|
| `srh_pipe` | SIGNOFF PASS, 28 passed (setup +28.4 ps, hold +3.5 ps); `--release` PASS, 29 passed | the same figures; `--release` PASS |
| `srh_pipe_eco` | SIGNOFF PASS, 29 passed (setup +18.4 ps, hold +4.0 ps); `--release` PASS, 30 passed | the same figures; `--release` PASS |
| `srh_slice` | SIGNOFF PASS, 29 passed (setup +31.5 ps, hold +11.0 ps); `--release` PASS, 30 passed | SIGNOFF FAIL: setup -3.1 ps at SS into the policy RAM's address |
| `srh_slice_eco` | SIGNOFF PASS, 30 passed (setup +18.3 ps, hold +9.5 ps); `--release` PASS, 31 passed | SIGNOFF PASS, same figures; `--release` PASS, 31 passed |
| `make checks` | PASS, 10 checks (flat worst slack 6.8 ps), and the kit's tests | FAIL on the same -3.1 ps |
| `make eco-checks` | PASS (flat worst slack 7.6 ps) | PASS |
| `make handoff handoff-compare handoff-selftest` | PASS | PASS |

The frozen slice's miss in the run of ba38928 came from the top's repair
on extracted wires, which repaired slew and hold but not setup; commit
098f486 repairs setup at SS to 10 ps there first.

The bench's eleven runs, the directed REPLACE-C-SID cases among them,
passed on the final netlists of all four levels in both runs (the
sign-off's gatesim, 22 of 22 items at each level), and the size check
passed at both levels (19,856 and 6,875 synthesized cells).

## Targets and results

The ECO'd slice under the updated kit, release run of commit ba38928:
its two ECO sign-offs, `make eco-checks` and `make handoff handoff-compare`
inside `make signoff`, and `scripts/cell_classes.py` on its ECO'd
databases. The `make signoff` of commit fb9e2b8 gave the same sign-off
slacks, flat timing, clock figures, IR drop and cell counts, and 92 ECO
changes at the top. `runs/signoff.csv` holds the recorded figures of that
run of fb9e2b8 at all four levels.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, pipe | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty, 5% OCV | setup +18.4 ps, hold +4.0 ps | pipe ECO sign-off |
| Core clock, top (pipe as its model) | as above | setup +18.3 ps, hold +9.5 ps | slice ECO sign-off |
| Flat timing of the slice | no negative slack, SS and FF, both modes | setup +18.4 ps at SS, hold +7.6 ps at FF | `make eco-checks` |
| List return, requests, segment select (flat) | positive slack | setup +140.5, +431.4 and +18.4 ps at SS; hold +39.0, +63.4 and +10.7 ps at FF | same |
| Clock insertion and skew, flat from `clk` | at most 595 ps and 100 ps | 538.2 ps and 67.5 ps at SS | same |
| Slew, capacitance | Liberty's and the SDC's limits | met; worst slew 134.8 ps at `u_pipe3/lst_list[124]` (limit 150 ps) | slice ECO sign-off |
| Static IR drop | 2.5% a rail: pipe 0.3%, top 2.2% | pipe 0.23% VDD, 0.24% VSS; top 0.89% VDD, 1.53% VSS | both ECO sign-offs |
| DRC and LVS | no class beyond a stock block's | pass at both levels | both ECO sign-offs |
| Barred cells | none | none in 25,710 pipe and 21,409 top instances | ECO steps |
| ECO change count | under 8% of each level's cells | pipe 3 of 27,264; slice 93 of 25,286 (0.37%) | same |
| Outlines, pins, SRAM places | unchanged by the ECO | unchanged | [frozen], eco_macros |
| SLVT share | at most 25% of cells | pipe 2.09%, top 5.40%, slice 2.66% | `make eco-checks` |
| Pipe outline and utilization | 1:1.6 within 1%, at most 11,200 um²; 52% | 83.808 x 133.38 um, 1:1.591, 11,178 um²; 52.82% | same |
| Top outline and channels | 2.4 to 2.6:1, at most 76,500 um²; channels at most 12 um | 432.0 x 176.58 um, 2.446:1, 76,283 um²; 4.32 um | same |
| Throughput, encapsulation, latency | one header a cycle a pipe; one list a cycle; at most 13 cycles | 1000 in 1000 cycles; 1000 in 1000; 9 cycles | pipe sign-off, bench |
| Coverage | 90% of lines and branches | pipe 99.74% and 98.83%, top 99.81% and 98.78% | frozen sign-offs |
| Scan | every chain shifts | 35 chains, 32,859 flops | `make eco-checks` |
| Hand-off models against flat timing | within 10 ps, never optimistic | 112 interface figures, the models nowhere optimistic by more than 10 ps | `make handoff-compare` |
| Cells, all levels | about 108,000 placed (an estimate) | 134,438: 4 x 27,267 pipe and 25,370 top cells, taps and SRAMs included | `scripts/cell_classes.py` |

## State

Closed:
- REPLACE-C-SID under RFC 9800 in the RTL (commit ecf1309), the interface
  specification, the reference model and the directed cases, which passed
  on the final netlists of all four levels in the release run of ba38928.
- Every level of the mended RTL passed the sign-off command, recorded
  and under `--release`, with every own check and the hand-off, in
  `make signoff` of commit fb9e2b8 (table above). In the release run of
  ba38928 all but the frozen slice had passed.
- Both levels and both ECOs of the RTL before the mend passed the
  sign-off command, recorded and under `--release`, in the fourth release
  run, of commit 31d8758.
- The kit update: the updated platform copy (`make kit`), the scripted ECO
  of both levels on their routed databases (`flow/eco`) and its own checks.
- Flat timing and the clock tree of both the frozen and the ECO'd slice
  (`make checks`, `make eco-checks`), with the list return, requests and
  segment select by name.
- The hand-off set (`make handoff`): GDS, LEF, Liberty models with the OCV
  derate in their input checks, the reset bounds in their setup
  constraints and an early companion for hold, at SS, TT and FF;
  netlists, SPEF and SDCs by mode, for the slice and the pipe
  (`doc/integration.rst`).
- The pipe's two surviving mutants (22 and 102 in the draw on the mended
  RTL), proven equivalent (`make checks-formal`, which passed on a fresh
  clone of commit 67bbefc in 16 minutes, its two variants failing as they
  must); the top's one survivor caught by the bench's `reset_min` run.
- The interface specification, the plan, the design review, the RTL
  (frozen at commit ecf1309), the reference model, the self-checking
  testbench with coverage, mutants and gate-level runs, and the own checks
  with their fail-once tests (`doc/checks.rst`).

Open:
- A release run of commit fb9e2b8 or later from an empty `build/`: the
  sign-off of every level stands on a `make signoff` that reused the
  unchanged stages of the run of ba38928.
- The pipe's hold ECO stops on pins without an access point, and clearing
  their nets only moves the stop: the release run of ba38928 needed all
  five attempts that the recipe allows (`flow/srh_pipe/README.md`), one
  or two new pins each time, three of them the same as in a scratch
  rebuild of commit 6035f5d. The cause is not found; a sixth pin would
  stop the run.
- The pipe's utilization, 52.82% in the run of ba38928, is 0.2 point from
  the check's bound; hold cells are 3,886 of its 27,267 placed cells.
- The top's first route peaked at 23.3 GB in the release run of ba38928.
- The pipe's flow keeps `optimize_mirroring`. Its databases were the same
  byte for byte in the second, third and fourth release runs, so the
  command has repeated there, but the installed OpenROAD (26Q2) predates
  the upstream change that makes it deterministic.
- Cells: 134,438 against the estimate of about 108,000 in the run of
  ba38928. Hold and delay cells (19,932: 3,886 a pipe and 4,388 at the
  top) are most of the excess, with the top's repeaters and fanout trees
  (3,394); the plan's Sizes table gives every class for the fourth run.
  Their recovery is the next work after the release.
- `scripts/cell_classes.py` failed on the ECO'd databases of that run on
  one buffer that the ECO's repair named `split`, with no number; the
  script now classes it with the repeaters (the counts above are with
  that change).

## Building

Tools: the `signoff` command (the project's sign-off, which the project
needs and does not contain), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, SymbiYosys (for
`make checks-formal`), GNU time and Python 3 with pytest. The ASAP7 kit
comes from the flow's platform folder. The machine: 15 cores, 48 GB of
memory, about 40 GB of disk for `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, model tests, testbench, mutants and coverage under `signoff`, the pipe's flow through placement, the early sign-off of both levels and the floorplan checks |
| `make signoff` | Both levels to GDS, both ECOs, all four sign-offs, every own check and the hand-off, side by side (3 h 43 min in the release run of ba38928; 6 h 54 min in the fourth run) |
| `make pipe-gds pipe-views` | The pipe to GDS and its views |
| `make top-gds` | The top to GDS on the pipe's views |
| `make kit kit-selftest kit-banned kit-margins` | The updated platform copy and its checks |
| `make checks` | The own checks on the final databases |
| `make eco-pipe-gds eco-pipe-views eco-top-gds` | The kit-update ECO of both levels |
| `make eco-checks` | The own checks on the ECO'd levels |
| `make handoff handoff-compare handoff-selftest` | The hand-off views, their comparison with flat timing and its fail-once test |
| `make checks-formal` | The equivalence proofs of the pipe's two surviving mutants (about 20 minutes) |
| `python3 scripts/compare_builds.py A B` | Two builds of the top, stage by stage |

The test command is `make ci`; `.ci/run` installs what it uses and runs
it. It passed, 10 of 10, on a fresh clone of commit ab180fd with an empty
HOME (2026-12-29, 03:22 to 03:27 UTC), and on ones of fb9e2b8 and
098f486; the commits after ab180fd change the README and the release
record only.

`build/` holds every result and is not committed. Each flow stage reruns
only when the content of its inputs changes.

Peak memory of the heavy steps (largest single process):

| Step | Peak | Run |
|---|---|---|
| Top, first detailed route (12 threads) | 23.3 GB | release run of ba38928 (the largest process of its top layout step); 21.5 GB in build A of commit 584130c (`runs/top_repeat.rst`); 36.5 GB in the fourth release run |
| Top, route after the repair on extracted wires | 17.4 GB | same |
| Top, every other stage | at most 3.3 GB | same, sampled every 5 s |
| Top's ECO route (6 threads) | 19.5 GB | fourth release run |
| Pipe's routes, flow and ECO | 14.9 GB | fourth release run |
| Top's sign-off (`signoff run -j 4`) | 8.3 GB | sign-off of build A |
| Flat timing, one `sta` session (two run at a time) | 1.9 GB | fourth run's frozen databases |

In `make signoff` the heaviest overlap is the top's first route beside
the pipe ECO's route, at most 23.3 + 14.9 GB. The run prints each step's
peak on its status line.

## Documents

- `doc/plan.rst`: the design plan: floorplan, clocking, budgets, sizes.
- `doc/interface.rst`: ports, tables, ring frames and resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: what the chip needs to place, supply, clock and
  test the slice, and the hand-off models.
- `doc/checks.rst`: the project's own check scripts.
- `doc/kit_update.rst`: the kit update, its platform copy and the ECO.
- `runs/`: the run records; `runs/release.rst` holds every release run.

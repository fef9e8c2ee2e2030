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

## Release 1.0: not signed off yet

REPLACE-C-SID follows RFC 9800 (Compressed SRv6 Segment List Encoding)
from commit ecf1309 on: the index is `DA[126:127]` at every block length,
C-SID *i* is bytes 4*i* to 4*i* + 3 of its container, and a zero C-SID
ends the container. No release run of this RTL has signed off every level
yet. The two that built it (`runs/release.rst`) gave:

| Level | Release run of 75ea93e | Release run of 67bbefc |
|---|---|---|
| `srh_pipe` | SIGNOFF PASS, 27 passed (setup +30.4 ps, hold +8.4 ps); `--release` PASS | SIGNOFF FAIL, 27 passed: hold -2.3 ps at FF from `tw_data[50]` |
| `srh_pipe_eco` | SIGNOFF PASS, 29 passed; `--release` PASS | SIGNOFF PASS, 29 passed (setup +21.6 ps, hold +1.1 ps); `--release` PASS, 30 passed |
| `srh_slice` | SIGNOFF FAIL, 28 passed: setup -6.7 ps at SS, `hdrN_valid` into each pipe | not built: the global route's gate stopped it at -10.0 ps of hold at FF on `u_pipe1/hdr_valid` |
| `srh_slice_eco` | SIGNOFF FAIL, 28 passed: setup -18.8 ps there, port skew 50.8 ps at FF | not built |
| `make checks`, `make eco-checks` | FAIL on the pipe's utilization alone, 53.07% | not run; the pipe stood at 52.90% |

In the run of 75ea93e the bench's eleven runs passed on the final
netlists of all four levels, the size check passed at both levels, and
the hand-off comparison passed.

Each miss has a change in the flow:

- The pipe's flow times the parser inputs at 550 ps for setup, so no delay
  cell sits on the `hdr_valid` stem (commit 220a665; in the run of 67bbefc
  the model's setup arc went from 206 to 85.0 ps).
- The pipe's flow times `hdr_valid`'s hold from 40 ps before the mean
  arrival, so that the pipe delays the branch into `u_ctrl.valid[0]`,
  which the top cannot reach alone; and the pipe's hold ECO repairs
  input paths to 5 ps, no longer 0 (commit 6035f5d, not yet in a release
  run).
- The top's repair on extracted wires moves a port register more than
  25 ps from the registers' mean to a nearer leaf (commit 67bbefc; tried
  on a scratch copy of the run of 75ea93e, +35.4 to +9.5 ps at SS; the
  run of 67bbefc stopped before it).
- The pipe's hold ECO routes in a session of its own, retried by the
  make recipe after a pin without an access point (commit 67bbefc; it
  retried once in the run of 67bbefc and routed clean), up to five
  attempts (the current commit).

The figures below are those of the fourth release run, of commit 31d8758
with the RTL before the mend ("Release run of 31d8758"). That run passed
the sign-off command at every level, recorded and under `--release`.

## Targets and results

The ECO'd slice under the updated kit, fourth release run (commit
31d8758): the sign-offs (their reports; `runs/signoff.csv` now holds the
top of commit 584130c), `make checks`, `make
eco-checks` and `make handoff handoff-compare` inside `make signoff`, and
`scripts/cell_classes.py` on its ECO'd databases.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, pipe | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty, 5% OCV | setup +21.0 ps, hold +5.2 ps | pipe ECO sign-off |
| Core clock, top (pipe as its model) | as above | setup +24.7 ps, hold +14.6 ps | slice ECO sign-off |
| Flat timing of the slice | no negative slack, SS and FF, both modes | setup +24.7 ps at SS, hold +10.0 ps at FF | `make eco-checks` |
| List return, requests, segment select (flat) | positive slack | setup +182.3, +425.9 and +216.8 ps at SS; hold +56.1, +68.9 and +11.4 ps at FF | same |
| Clock insertion and skew, flat from `clk` | at most 595 ps and 100 ps | 514.4 ps and 53.1 ps at SS | same |
| Slew, capacitance | Liberty's and the SDC's limits | met; worst slew 135.1 ps at a pipe input pin (limit 150 ps) | slice ECO sign-off |
| Static IR drop | 2.5% a rail: pipe 0.3%, top 2.2% | pipe 0.23% VDD, 0.26% VSS; top 0.64% VDD, 1.52% VSS | both ECO sign-offs |
| DRC and LVS | no class beyond a stock block's | pass at both levels | both ECO sign-offs |
| Barred cells | none | none in 25,766 pipe and 20,992 top instances | ECO steps |
| ECO change count | under 8% of each level's cells | pipe 1 of 27,322; slice 47 of 24,907 (0.19%) | same |
| Outlines, pins, SRAM places | unchanged by the ECO | unchanged | [frozen], eco_macros |
| SLVT share | at most 25% of cells | pipe 1.31%, top 5.39%, slice 2.00% | `make eco-checks` |
| Pipe outline and utilization | 1:1.6 within 1%, at most 11,200 um²; 52% | 83.808 x 133.38 um, 1:1.591, 11,178 um²; 52.8% | same |
| Top outline and channels | 2.4 to 2.6:1, at most 76,500 um²; channels at most 12 um | 432.0 x 176.58 um, 2.446:1, 76,283 um²; 4.32 um | same |
| Throughput, encapsulation, latency | one header a cycle a pipe; one list a cycle; at most 13 cycles | 1000 in 1000 cycles; 1000 in 1000; 9 cycles | pipe sign-off, bench |
| Coverage | 90% of lines and branches | pipe 99.74% and 98.88%, top 99.81% and 98.81% | frozen sign-offs |
| Scan | every chain shifts | 35 chains, 32,859 flops | `make eco-checks` |
| Hand-off models against flat timing | within 10 ps, never optimistic | every port but the two resets (3067.4 ps optimistic on `ring_rst_n`); with the models of commit d063670 every port, the resets 20.4 ps pessimistic | `make handoff-compare`; `runs/handoff_bounds.rst` |
| Cells, all levels | about 108,000 placed (an estimate) | 134,245: 4 x 27,323 pipe and 24,953 top cells, taps and SRAMs included | `scripts/cell_classes.py` |

## State

Closed:
- REPLACE-C-SID under RFC 9800 in the RTL (commit ecf1309), the interface
  specification, the reference model and the directed cases. The directed
  cases passed on the final netlists of all four levels in the release run
  of 75ea93e.
- Both levels and both ECOs of the RTL before the mend passed the
  sign-off command, recorded and under `--release`, in the fourth release
  run (table above).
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
- Release 1.0 itself: a release run of commit 64eb5af or later with every
  level signed off on the mended RTL, recorded and under `--release`, and
  every own check and the hand-off passing. The size check passed at both
  levels at the settings of 24,000 cells a pipe and 12,000 at the top in
  the runs of 75ea93e and 67bbefc (19,856 and 6,875 synthesized cells).
- The pipe's utilization, 52.90% in the run of 67bbefc, is 0.1 point from
  the check's bound; hold cells are about 4,000 of its cells.
- The pipe's hold ECO stops on pins without an access point, and clearing
  their nets only moves the stop: a scratch rebuild of commit 6035f5d
  needed four route attempts, one pin each time. The recipe makes up to
  five (`flow/srh_pipe/README.md`). The cause, most likely the hold cells'
  places beside flop pins, is not found.
- The change for the top's hold at `hdr_valid` (commit 6035f5d) has not
  been tried at the top: the scratch pipe with it reached a routed hold
  ECO, but the top was not built on it.
- The top's first route peaked at 16.9 GB in the run of 75ea93e; 21.5 GB
  in the build of commit 584130c.
- The pipe's flow keeps `optimize_mirroring`. Its databases were the same
  byte for byte in the second, third and fourth release runs, so the
  command has repeated there, but the installed OpenROAD (26Q2) predates
  the upstream change that makes it deterministic.
- Cells: 134,245 against the estimate of about 108,000 in the fourth run.
  Hold and delay cells (19,593) are most of the excess, with the top's
  repeaters (3,262); the plan's Sizes table gives every class. The top of
  commit 584130c has 885 more than the fourth run's frozen top (25,792:
  697 more hold and delay cells and 253 more leaf delay buffers in its
  clock balance). Their recovery is the next work after the release.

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
| `make signoff` | Both levels to GDS, both ECOs, all four sign-offs, every own check and the hand-off, side by side (six to seven hours; 6 h 54 min in the fourth run) |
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
it. It passed, 10 of 10, on a fresh clone of commit 64eb5af with an empty
HOME (2026-12-28, 20:05 to 20:13 UTC); the commit after it changes this
sentence only.

`build/` holds every result and is not committed. Each flow stage reruns
only when the content of its inputs changes.

Peak memory of the heavy steps (largest single process):

| Step | Peak | Run |
|---|---|---|
| Top, first detailed route (12 threads) | 21.5 GB | build A of commit 584130c (`runs/top_repeat.rst`); 36.5 GB in the fourth release run |
| Top, route after the repair on extracted wires | 17.4 GB | same |
| Top, every other stage | at most 3.3 GB | same, sampled every 5 s |
| Top's ECO route (6 threads) | 19.5 GB | fourth release run |
| Pipe's routes, flow and ECO | 14.9 GB | fourth release run |
| Top's sign-off (`signoff run -j 4`) | 8.3 GB | sign-off of build A |
| Flat timing, one `sta` session (two run at a time) | 1.9 GB | fourth run's frozen databases |

In `make signoff` the heaviest overlap is the top's first route beside
the pipe ECO's route, at most 21.5 + 14.9 GB. The run prints each step's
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

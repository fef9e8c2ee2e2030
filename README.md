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

The design is **not signed off**. A second release run is under way:
`make signoff` on a clean checkout of commit 8496680 with an empty
`build/` stopped in the top's global routing ("Release run of 251a29e" in
`runs/release.rst`). After the fix at commit 251a29e the top was rebuilt
with `make top-gds` and `make signoff` was started again on the same
build. At this commit that run had given `SIGNOFF PASS srh_pipe` (28
passed, recorded; `--release` 29 passed) and `SIGNOFF PASS srh_pipe_eco`
(29 passed, recorded; 1 of 27,322 cells changed), and its top steps were
still running. Every figure below is from the first release run, of
commit 1906260 with an empty `build/` ("Release run of 1906260"), which
built both levels, both kit-update ECOs, all four sign-offs, the own
checks and the hand-off, and gave:

| Level | Sign-off (recorded) | `signoff run --release` |
|---|---|---|
| `srh_pipe` | `SIGNOFF PASS srh_pipe` (28 passed) | `SIGNOFF PASS srh_pipe` (29 passed) |
| `srh_slice` | `SIGNOFF PASS srh_slice` (29 passed) | `SIGNOFF PASS srh_slice` (30 passed) |
| `srh_pipe_eco` | `SIGNOFF PASS srh_pipe_eco` (29 passed) | `SIGNOFF PASS srh_pipe_eco` (30 passed) |
| `srh_slice_eco` | `SIGNOFF FAIL srh_slice_eco` (29 passed; failed: electrical) | not run, since its sign-off failed |

`make signoff` ended with `not signed off: checks eco_top_signoff handoff`.
The slice's ECO failed on slew at two pins of one request net (443.7 ps
against 320 ps), where the ECO's hold repair put a weak delay cell at the
driver end of 62 um of wire; the change that addresses it (commit
83150df) has not been through a sign-off run. The checks
step failed on a step-order defect of `scripts/signoff.sh` (fixed at
055e829); every own check in it passed, and its one test that did not run
passed when run afterwards on the same build. The hand-off step failed on
the model comparison (`model_compare`), which stays open. The run began
on commit 9d0c789 and its checkout was moved to 1906260, which changes
only `signoff/pending`, before any sign-off step started. The RTL is
frozen at commit e3add07. CI (`make ci`) passed, 10 of 10, on a fresh
clone of commit 8496680; the later commits change the hand-off scripts,
the top's clock balance and documents, which CI does not run.

## Targets and results

The product is the slice after the kit-update ECO. The figures are from
the release run of commit 1906260: the sign-offs (recorded in
`runs/signoff.csv`), `make checks`, `make eco-checks` and `make handoff
handoff-compare` inside `make signoff`, and `scripts/cell_classes.py` on
its ECO'd databases.

| Target (specification) | Limit | Measured, ECO'd design under the updated kit | Run |
|---|---|---|---|
| Core clock, pipe | 1.0 GHz at SS, 30 ps setup and 10 ps hold uncertainty, 5% OCV | setup +21.0 ps, hold +5.2 ps | pipe ECO sign-off |
| Core clock, top (pipe as its model) | as above | setup +21.7 ps, hold +12.2 ps | slice ECO sign-off |
| Flat timing of the slice | no negative slack, SS and FF, both modes | setup +21.7 ps at SS, hold +10.0 ps at FF | `make eco-checks`, flat_timing |
| List return, requests, segment select (flat) | positive slack | setup +159.8, +186.3 and +216.8 ps at SS; hold +65.0, +70.1 and +11.4 ps at FF | same |
| Clock insertion, flat from `clk` | at most 595 ps | 549.6 ps at SS | `make eco-checks`, clock_tree |
| Clock skew, flat | at most 100 ps | 84.6 ps at SS | same |
| Slew, capacitance | Liberty's and the SDC's limits | **missed**: 443.7 ps at two pins of one top net against 320 ps | slice ECO sign-off |
| Static IR drop | 2.5% a rail: pipe 0.3%, top 2.2% | pipe 0.23% VDD, 0.26% VSS; top 0.66% VDD, 1.52% VSS | both ECO sign-offs |
| DRC and LVS | no class beyond a stock block's | pass at both levels, no router marker | both ECO sign-offs |
| Barred cells (kit update) | none | none in 25,766 pipe and 21,176 top instances | ECO steps of `make signoff` |
| ECO change count | under 8% of each level's cells | pipe 1 of 27,322 (0.00%); slice 35 of 25,105 (0.14%), 32 added and 3 resized | same, and [frozen] in both sign-offs |
| Outlines, pins, SRAM places | unchanged by the ECO | unchanged | [frozen] and eco_macros |
| SLVT share | at most 25% of cells | pipe 1.31%, top 5.35%, slice 2.00% | `make eco-checks`, slvt_share |
| Pipe utilization and outline | 52% final; 1:1.6 within 1%, at most 11,200 um² | 52.8%; 83.808 x 133.38 um, 1:1.591, 11,178 um² | `make eco-checks`, floorplan_pipe |
| Top outline and channels | 2.4 to 2.6; at most 76,500 um²; channels at most 12 um | 432.0 x 176.58 um, 2.446:1, 76,283 um²; 4.32 um | `make eco-checks`, floorplan_top |
| Throughput | one header per cycle per pipe | 1000 headers per 1000 cycles, worst pipe | pipe sign-off, bench run `workload` |
| Encapsulation | one list per cycle per slice | 1000 lists per 1000 cycles | same |
| Latency, uncontended | at most 13 cycles | 9 cycles | same |
| Coverage | 90% of lines and branches | pipe 99.74% and 98.88%, top 99.81% and 98.81% | frozen sign-offs |
| Scan | every chain shifts | 35 chains, 32,859 flops | `make eco-checks`, scan_flush |
| Hand-off model against flat timing | stated in the integration notes | hold at FF optimistic by up to 95.0 ps (`hdrN_ready`), setup at SS by up to 36.2 ps (`ring_in_frame`) | `make handoff-compare` |
| Cells, all levels | about 108,000 placed | 134,429: 4 x 27,323 pipe cells and 25,137 top cells, taps and SRAMs included | `scripts/cell_classes.py` on the ECO'd databases |

The frozen levels in the same run: pipe setup +33.0 ps, hold +2.2 ps;
slice setup +38.4 ps, hold +5.6 ps, IR 1.52%; flat setup +38.4 ps at SS
and hold +5.6 ps at FF, insertion 533.2 ps, skew 82.4 ps, list return and
requests at M4 x 1.12 +142.5 ps ("Release run of 1906260").

## State

Closed:
- The frozen slice, rebuilt from its sources in the release run with the
  global-route hold repair keeping its setup margin and 60 ps more hold
  uncertainty on the arbiter's request registers in the flow SDC (the
  pipe's model gives only a late clock-to-output): `SIGNOFF PASS
  srh_slice` (29 passed, recorded), flat setup +38.4 ps at SS and hold
  +5.6 ps at FF, insertion 533.2 ps and skew 82.4 ps ("Release run of 1906260").
- The pipe, on its 83.808 x 133.38 um outline at 52.8% utilization, with
  its hold ECO in the chain: `SIGNOFF PASS srh_pipe` (28 passed,
  recorded, release run: setup +33.0 ps, hold +2.2 ps), and `SIGNOFF PASS
  srh_pipe` again under `signoff run --release` (29 passed). The ECO repairs the SRAM write-data hold that had missed by
  2.9 ps and leaves input paths at zero margin, because a hold cell on an
  input net is charged to the top's setup through the pipe's model
  ("srh_pipe: outline at 1:1.6, port buffers on every port", last section).
- The kit update: the updated platform copy (`make kit`), the scripted ECO
  of both levels on their routed databases (`flow/eco`), their sign-off
  configurations with [frozen] logic, pins, pin order and outline, and
  the ECO's own checks. `SIGNOFF PASS srh_pipe_eco` (29 passed, recorded,
  release run: 1 cell added, setup +21.0 ps, hold +5.2 ps).
- Flat timing and the clock tree of the ECO'd slice under the updated
  kit (`make eco-checks`), with the list return, requests and segment
  select reported by name.
- The hand-off set from the ECO'd databases (`make handoff`), built in
  the release run, and its comparison with flat timing (`make
  handoff-compare`), described in the integration notes.
- Every own check of both the frozen and the ECO'd levels in the release
  run, with the fail-once tests of the kit script and of the ECO checks
  (one of those after the run, on its build, as "Release run of 1906260" says).
- The pipe's two surviving mutants, proven equivalent under the
  interface's rules (`tests/formal`, `make checks-formal`). The top's one
  survivor (`u_ring.engine_rst_n` stuck at 1, so a commit strobe escapes
  the engine's reset) is caught by a new check in the bench's
  `reset_min` run: a commit under both resets, placed on each side of the
  edge at which the write engine takes it (`signoff run
  signoff/srh_slice.toml --only mutants` on a scratch copy: 20 of 20
  control mutants caught). The release run's recorded sign-off of the
  slice includes that check and kills every drawn mutant.
- The interface specification, the plan, the design review table, the
  RTL of both levels (frozen at commit e3add07), the Python reference
  model, the self-checking testbench with coverage, mutants and gate-level
  runs, and the own checks with their fail-once tests.

Open (rows of `signoff/pending`, or listed here):
- `srh_slice_eco`, slew: 443.7 ps at `place8768/A` and 438.6 ps at
  `hold22726/Y` against 320 ps, in the first release run. The ECO's hold
  repair put an HB4xp67 at the driver end of 62 um of a request net (17.9
  fF extracted), and the repair session saw no wire on that new net,
  because only the start database's nets carry extracted parasitics. The
  ECO (`flow/eco/repair.tcl`) now estimates every net from the placement
  after its repairs and runs `repair_design` again with the flows' 30%
  estimate margin (commit 83150df). Tried on a scratch copy of the first
  release run's build, not recorded: `SIGNOFF PASS srh_slice_eco` (30
  passed; the copy has no lock to compare), 40 of 25,105 cells changed,
  worst slew 134.5 ps. Its pending row was removed at 8496680, and the
  second release run decides.
- The hand-off model of the slice was optimistic against flat timing in 17
  places in the first release run (`model_compare`): hold at FF on every
  interface (up to 95.0 ps on `hdrN_ready`, 36.1 ps on `rwN`) and setup on
  the ring inputs (36.2 ps). `write_timing_model` keeps one clock-to-output
  arc a pin, from the late path, and writes checks without the OCV derate.
  The hand-off now adds the derate to the input checks and writes an early
  companion of each model, measured by STA (commit 499cc79). On a scratch
  copy of the first release run's build, not recorded, the comparison then
  missed only on the reset inputs, whose `set_max_delay` bounds the model
  turns into setup arcs against the clock period (3066.8 ps optimistic on
  `ring_rst_n`). The second release run's hand-off decides.
- The top's flow does not repeat exactly. From the same inputs, the second
  release run's CTS step mirrored 8,082 cells where the first mirrored
  8,079, and the clock balance then took a different number of buffers.
  That difference stopped the second run in global routing. With commit
  251a29e the same database routed, but two top runs can still differ
  slightly.
- Release 1.0 is therefore not signed off: the first release run failed
  three steps (above), and the second had not finished at this commit.
- Cells: 134,429 against about 108,000. Delay cells for hold are most of
  the excess (3,869 in each pipe and 4,137 in the top) with the top's
  port buffers.
- The top's flat skew is 84.6 ps at SS after the ECO (82.4 ps before it),
  within the 100 ps limit; the arbiter's flops are the latest sinks.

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

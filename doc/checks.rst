Cremona-SRH own checks
======================

The sign-off command judges each level on its own, so it does not time the
slice flat, trace the scan chains or hold the layout to the plan's
outline. We cover those with short scripts of our own, run on the final
databases and netlists of both levels. Each script prints its figures, then
one last line that starts with its name and PASS, FAIL or N/A, and it exits
with a non-zero status on a miss, on a missing file or report line, and on a
tool that crashes or runs out of time. Every run folder is under
``build/checks/``.

==================================== ======================================================== ==================================
Script                               Checks                                                   Limit
==================================== ======================================================== ==================================
``scripts/flat_timing.py``           Setup and hold of the flat slice, SS and FF, both modes  No negative slack
``scripts/clock_tree.py``            Flat clock insertion and skew at every flop and SRAM     595 ps insertion, 100 ps skew
``scripts/clock_slew.py``            Clock-path slew, where an SDC sets a limit               The SDC's limit
``scripts/slvt_share.py``            SLVT share of the cells of each level and of the slice   25%
``scripts/check_final_floorplan.py`` Outlines, die areas, pipe utilization, pipe places       Given in its section
``scripts/bus_m4.py``                Flat list return and requests, M4 capacitance x 1.12     No negative slack
``scripts/scan_flush.py``            Every scan chain shifts by exactly its length            Exact
``scripts/reset_x_check.py``         No control output of ``srh_slice`` is unknown after      None unknown
                                     both resets
==================================== ======================================================== ==================================

``make checks`` runs them all on the final files (below), and
``make checks-selftest`` shows each of them failing once on a bad input.

Flat timing
-----------

The sign-off of the top times each pipe by its Liberty model, so paths
inside a pipe and the clock tree below its pin are only as good as the
model. ``flat_timing.py`` links the top's final netlist with the pipe's
final netlist in OpenSTA, so all four copies are timed through their own
cells. Each copy reads the pipe's SPEF with ``read_spef -path u_pipeN``,
and the top reads its own. Each corner and mode is a session of its own,
because a session with several corners mixes them in the clock arrivals
that the SDCs use as references.

The top's SDCs (``srh_slice_func.sdc`` and ``srh_slice_shift.sdc``) are read
as they are, with the clocks propagated. They carry the 5% OCV, the 10% on
the SRAMs, the 30 ps and 10 ps uncertainties and the port budgets, and they
set the port delays against the mean clock arrival of the flat design's
registers. The libraries are the kit's at the corner, with the SRAMs'
typical view.

Two traps of OpenSTA are handled by the script.

* The top's SPEF is read first. A pipe's SPEF read under its instance path
  joins each port net's wires to the network of the top net outside the
  pin, and a top SPEF read afterwards starts that network afresh, which
  would drop the pipe's side of every boundary net.
* The kit's ICG model passes the falling edge of the gated clock only under
  a ``when`` condition, and with ``scan_en`` held at 1 (shift mode) OpenSTA
  then gives the flops behind a gate no rising clock at all. On the placed
  top every pipe flop behind a gate showed a rising arrival of 0 in shift
  mode. The script reads a copy of the kit's sequential libraries, written
  into the run folder, with that condition removed.

The script fails on negative setup or hold slack in any session, on a
loaded net without parasitics (inside a pipe, at the top or across the
boundary), on a register clock pin that no clock reaches, and on any warning
of OpenSTA (a SPEF net or an SDC object not found, a cell without a model)
other than the black boxes it makes for tap and fill cells. It reports
WNS, TNS and the number of failing endpoints, the worst setup and hold
path through the input pins and through the output pins of each pipe, and
the worst path of each named group over the four pipes: the list return
(through the ``lst_`` pins), the requests (through the ``req_`` pins), the
segment select (into the segment unit's E3 registers), the segment unit's
other registers and every other path. A negative slack in a group fails it
by name. The group report, ``scripts/flat_groups.tcl``, is shared with the
kit margins. The
ten worst paths, whole design and across the boundary, are in
``setup.rpt``, ``hold.rpt``, ``setup_boundary.rpt`` and ``hold_boundary.rpt``
of each session's folder.

.. code-block:: sh

   python3 scripts/flat_timing.py --top-netlist TOP.v --pipe-netlist PIPE.v \
     --pipe-spef 'build/srh_pipe/views/srh_pipe_{corner}.spef' --top-spef TOP.spef

``{corner}`` stands for SS, TT or FF. ``--corners`` and ``--sdc`` narrow the
run. ``--no-top-spef`` times a placed top without wires, which is only good
for trying the script.

Clock insertion and skew
------------------------

``clock_tree.py`` uses the same flat session with the functional SDC, at SS,
TT and FF. For every register clock pin and every SRAM clock pin, in the
top and in the four pipes, it reads the late arrival of the rising edge from
the clock port. The late arrival carries the SDC's 5% late derate, which is
how the plan states the 595 ps cap. The figures are given by clock, by
level (top, each pipe, all pipes) and by kind (flop, SRAM).

Insertion is the latest late arrival of a clock. Skew is the spread of the
late arrivals over every sink of one clock, top and pipes together. Both
carry the same derate, so the skew is about 5% above the spread of the
midpoints of early and late arrival that the pipe's flow reports, and the
script prints that spread too. It fails over 595 ps of insertion or 100 ps
of skew (the specification's), and on a sink without a rising arrival.

Clock slew
----------

``clock_slew.py`` first reads the SDCs of both modes, and the files that
they source, for ``set_max_transition -clock_path``. The SDCs set no such
limit, so the script reports N/A with that reason and runs no session.
Sign-off checks clock slew against its own bar. When an SDC sets a limit,
the script times every corner and mode that has one, reads the slew at every
pin of the clock network, and fails on each pin over its limit.

SLVT share
----------

``slvt_share.py`` counts standard-cell instances by the Vt suffix of their
ASAP7 master (``_L``, ``_R``, ``_SL``). It reads odb databases through
OpenROAD's Python interface or Verilog netlists. Every instance of an ASAP7
standard cell is counted, tie cells and clock gates included. Tap cells
(``TAPCELL``), fill (``FILLER``), decap (``DECAP``) and masters of LEF class
well-tap, spacer or end-cap are not counted, and neither are the SRAM macros
(``fakeram*``). A block placed in the top counts once for each placement,
so the slice is the top's own cells plus four times the pipe.

The script fails when SLVT is above 25% of the counted cells (the
specification's limit) for the pipe, for the top's own cells or for the
slice as a whole. It also fails on an instance of a master that is neither
an ASAP7 cell, a memory, nor one of the blocks given.

Outlines, utilization and pipe places
-------------------------------------

``check_final_floorplan.py`` runs under ``openroad -python`` on a final
database of either level. It tells the top by its pipe instances. The
limits are those of the Cremona-SRH design plan (Floorplan and Sizes).

============== ============================================================= =================================
Figure         Measured as                                                   Held to
============== ============================================================= =================================
Pipe outline   Die height over die width                                     1.584 to 1.616 (1:1.6 within 1%)
Pipe area      Die width times die height                                    At most 11,200 um²
Utilization    Standard cells with taps, and macros, over the core; fill     52% within 1 point (pipe)
               and decap left out
Top outline    Die width over die height                                     2.4 to 2.6
Top area       Die width times die height                                    At most 76,500 um²
Pipe origins   Each pipe's origin from the die origin                        On the 1.728 um (x) by 8.64 um (y)
                                                                             grid
Channels       Gap between the outlines of neighbouring pipes                Over 0 and at most 12 um
============== ============================================================= =================================

Only the pipe origins need the 8.64 um grid, because that is what puts every
copy's pins and straps on the top's tracks. The pipe's own height steps by
two placement rows (0.54 um), so it can meet 1:1.6 closely, and its width
by 0.864 um (whole sites and M1, M3 and M5 tracks). For example, 83.808 x
133.38 um gives 1:1.591 and 11,178 um², inside both pipe limits.
The outline is fixed before the tree and repair add their cells, so the
utilization is held to 52% within one point rather than exactly.

``--fault`` grows the pipe's die by 17.28 um, or moves pipe 3 of the top
10 um east, in memory, and the check must then fail. Both faults fail on a
correct outline as well. The taller pipe goes over 1:1.616 and over
11,200 um², and the moved pipe leaves a 13.456 um channel with its origin
off the grid.

The placement checks of each level (``scripts/check_floorplan.py`` for the
pipe and ``scripts/check_top_floorplan.py`` for the top) hold the placed
databases to the same outline and area limits, and the top's one to the same
origin grid. The pipe's one also holds the die width to the 1.728 um grid
and the height to those steps of two rows.

List return and requests with the heavier M4
--------------------------------------------

The kit update raises M1 to M5 capacitance by 12%, and the north band's
east-west buses run on M4 and M6. The list return and the requests must
keep positive slack with M4 capacitance x 1.12. ``bus_m4.py`` checks this on
the flat slice, because the top's own session with the pipe's Liberty
model does not follow the slow edges at the pipe's list pins (see Results).

The script writes a copy of the kit's extraction rules in which the coupling
and fringe capacitance of every M4 row (over, under, between and diagonal)
is scaled by 1.12. Both final databases are extracted with that copy by
``scripts/extract_spef.tcl``, one after the other. The flat slice is then
timed in the session of ``flat_timing.py`` at SS in the functional mode,
with each pipe's SPEF read under its instance path. On the final pipe the
scaled rules raise the extracted capacitance from 32.61 pF to 33.19 pF, and
on the final top from 91.72 pF to 94.00 pF.

===================== ======================================================================
Bus                   Paths
===================== ======================================================================
List return           Through a pipe's ``lst_`` pins, from the top's return registers to the
                      pipe's first registers
Requests              Through a pipe's ``req_`` pins, from the pipe's registers to the
                      arbiter's registers
===================== ======================================================================

For each pipe and bus the script reports the worst setup and hold path, and
it fails on negative slack, on a bus without a timed path, and on a bus pin
whose net was left without parasitics by both SPEFs. A missing input, a
failed extraction and every failure of the flat session (a warning, a
crash, a time-out or a missing end line) fail it too. ``--compare``
extracts and times the slice once more with the kit's own rules, in a
second session beside the first, to show what the scaling costs.
``--fault`` gives the driver of pipe 1's ``lst_valid`` a late derate of 50
in memory.

.. code-block:: sh

   python3 scripts/bus_m4.py --top-db TOP.odb --pipe-db PIPE.odb \
     --top-netlist TOP.v --pipe-netlist PIPE.v --out build/checks/bus_m4/final

Scan flush
----------

The chains are stitched in the layout, so the flush runs on a stitched
netlist. ``scan_flush.py`` takes Verilog netlists or odb databases (which it
writes out with OpenROAD), and flattens them with yosys, so a top with its
pipe netlist is traced through the pipes.

Each chain is traced from ``scan_in[c]``. From every net the script follows
buffers and inverters to the next SI pin of a scan flop (``SDFH``, ``SDFL``)
or to ``scan_out``. The ASAP7 scan flop has only QN, so every flop counts as
one inversion and every inverter as one more. The parity of the count gives
the expected polarity at ``scan_out[c]``. The trace fails when a path reaches
nothing (a broken chain), reaches two SI pins or ports (a fork), loops back,
ends at another ``scan_out`` bit, or holds a flop whose SE is not driven from
``scan_en`` through buffers. Every scan flop of the netlist must be on
exactly one chain.

The simulation uses the same cell models as the reset check, with
``scan_en`` and ``scan_mode`` at 1, ``rst_n`` and ``ring_rst_n`` at 1, both
clocks at the 10 ns shift period and every other input at 0. All chains are
shifted at once. Chain *c* gets 0011 repeated over the length of the longest
chain (phase shifted by *c*), then 16 ones and 16 zeros, then zeros until
the longest chain has emptied. ``scan_out`` is sampled 1 ns before each
rising edge.

The flush passes when, for every chain of *L* flops, ``scan_out[c]`` in
cycle *m* equals ``scan_in[c]`` of cycle *m* - *L*, inverted for an odd
chain, in every cycle from *L* to the end. The first *L* cycles show the
unknown start state and are not compared. The runs of ones and zeros make
the delay unique, so a chain one flop short or long fails. On a failure the
script reports the delay and polarity at which the output does follow the
input, or that it does not shift. ``--chains`` also compares the traced
lengths with the stitcher's report.

.. code-block:: sh

   python3 scripts/scan_flush.py --netlist PIPE.v
   python3 scripts/scan_flush.py --netlist TOP.v PIPE.v

Note that OpenROAD writes an instance and a net with the same name for the
scan tie cells, which Verilog forbids. The script renames such instances in
a copy and says how many.

Four-state reset check
----------------------

The testbench ``tests/reset_x/srh_reset_x_tb.sv`` runs ``srh_slice`` in
Icarus Verilog, which keeps X and Z apart from 0 and 1. Nothing is
initialised. Every register, both clocks and every input start unknown, and
the SRAM models of ``tb/models/`` start with unknown contents. At 2 ns both
resets are asserted together and the other inputs are driven to their idle
value of 0, with ``scan_en`` and ``scan_mode`` at 0. The resets are held for
32 ns, the specification's minimum (Cremona-SRH interface, Resets), and are
released together. ``clk`` runs at 1.0 ns and ``ring_clk`` at 4.0 ns, offset
by 1.37 ns so that the two clocks share no edge.

From the release on, the bench samples the outputs at every falling edge of
their clock:

======================================================= ==================================================
Output                                                  Rule
======================================================= ==================================================
``hdrN_ready``, ``rwN_valid``                           Known (neither X nor Z), every ``clk`` cycle
``rwN_data``, ``rwN_len``, ``rwN_strip``,               Known and 0 while ``rwN_valid`` is 0
``rwN_status``, ``rwN_adj``
``scan_out``                                            Known, every ``clk`` cycle (not for stitched
                                                        netlists)
``ring_out_valid``                                      Known, every ``ring_clk`` cycle
``ring_out_frame[91:90]`` (status)                      Known while ``ring_out_valid`` is 1
======================================================= ==================================================

The first 300 cycles are idle. Then each pipe is offered eight headers, one
of each kind: transit, transit with hop limit 1, endpoint, H.Encaps,
H.Encaps.Red, drop, a reserved action and an IPv4 version. The ring gets four
frames at the same time: one passing through, a pipe register write, a
local-SID write to all four pipes and an unmapped address. The tables stay
unknown, so endpoint and encapsulating headers read unknown entries and
lists. Their results may carry unknown data, but control must stay known.
The run ends 200 cycles after every header has its result and every frame
has come back. A pipe that takes or answers fewer than eight headers, or a
frame that does not return, fails the run too, so the check cannot pass
without its traffic.

Run it on the RTL, or on netlists of the top and the pipe (the top's netlist
holds ``srh_pipe`` as a black box, so both are given):

.. code-block:: sh

   python3 scripts/reset_x_check.py
   python3 scripts/reset_x_check.py --stitched --netlist build/srh_slice/6_final.v build/srh_pipe/6_final.v

``--idle``, ``--drain``, ``--reset-ns`` and ``--ring-phase-ps`` change the
run, and ``--rtl`` replaces the file list of ``design.json``. ``--stitched``
is for netlists whose chains are stitched, such as the final ones. In the
RTL and the synthesized netlists the scan outputs are tied low, but in a
stitched netlist each ``scan_out`` bit in functional mode is the last flop of
its chain. Chain 7 of each pipe ends on a bit of the rewrite register
(``u_format.rw_data[2]``), which carries the unknown table data once headers
flow, and the top's chains end on data flops without a reset. With
``--stitched`` the bench leaves ``scan_out`` to the scan flush, which checks
it where the specification gives it a meaning, in shift (Cremona-SRH
interface, Scan chains). Without it, the synthesized top with the final pipe
failed in 8 cycles from 344 ns, each time on one chain 7 bit, and the placed
top with the final pipe failed from the end of the reset on
``scan_out[34:32]``.

For a netlist the script writes ASAP7 cell models into the run folder. They
are the kit's RVT Verilog models, copied once for each of the ``_R``, ``_L``
and ``_SL`` suffixes, because the kit ships RVT models only. The copy also
puts 10 ps on every flop and latch output. The netlist has no delays, and
without them a flop behind a clock gate would take the new value of an
ungated flop at the same edge.

The check passes only when the bench prints ``RESET_X PASS``, that is when
no rule above failed and all traffic was answered. A compile error or a
simulation that stops early fails. Note that a flop without a reset is not
always seen at gate level. The ``valid[0]`` flop of ``srh_pipe_ctrl`` with
its reset gate removed from the pipe netlist passed, because there its
next-state logic loads 0 in the first reset cycle. The RTL expression keeps
it unknown, which is why the fail-once test uses the RTL.

Hand-off models, builds and cell classes
----------------------------------------

``scripts/model_compare.py`` (``make handoff-compare``) times every port
of the slice through its Liberty models and flat, at SS and FF, and fails
where a model is optimistic by more than 10 ps ("Cremona-SRH integration
notes", Timing models). ``make handoff-selftest`` writes the SS and FF
models without the reset bounds and expects the comparison to fail with
``resets input setup: model optimistic``; ``--fault setup``, ``arc``,
``pin``, ``budget`` and ``early`` make other faults in memory.

``scripts/compare_builds.py A B`` compares two builds of the top, stage by
stage, byte for byte (the synthesized netlist without its source
attributes, which hold the checkout's path), names the first stage that
differs and shows the placer's and repairs' log lines where they differ.
A missing stage file fails. With ``--fault`` it compares a build with
itself after flipping a byte of the last stage, and must fail.

``scripts/cell_classes.py`` counts a database's cells by master and by the
step that made them (logic, flops, clock tree, port buffers, hold and
delay cells, repeaters and fanout trees, taps, SRAMs). A buffer or
inverter whose name no step of the flow gives is a failure; ``--fault``
renames one port buffer and must fail.

Running them
------------

``flow/checks.mk`` gives the targets. ``make checks`` runs every step in
turn, writes each log to ``build/checks/logs/STEP.log``, prints one summary
line per step and exits non-zero when a step fails or did not run.

========================== ==============================================================
Variable                   Default
========================== ==============================================================
``CHECK_PIPE_DB``          ``build/srh_pipe/6_final.odb``
``CHECK_PIPE_NETLIST``     ``build/srh_pipe/6_final.v``
``CHECK_PIPE_SPEF``        ``build/srh_pipe/views/srh_pipe_{corner}.spef``
``CHECK_TOP_DB``           ``build/srh_slice/6_final.odb``
``CHECK_TOP_NETLIST``      ``build/srh_slice/6_final.v``
``CHECK_TOP_SPEF``         ``build/checks/top_spef/srh_slice.spef``, extracted from
                           ``CHECK_TOP_DB`` with the kit's rules
``CHECK_RULES``            The kit's extraction rules, for that SPEF
``CHECKS``                 ``build/checks``
========================== ==============================================================

The steps are ``slvt_share`` (both databases), ``floorplan_pipe``,
``floorplan_top``, ``bus_m4``, ``clock_slew``, ``flat_timing``,
``clock_tree``, ``scan_flush_pipe``, ``scan_flush_slice`` and
``reset_x_gate``. The flat steps take four (timing) and three (clock)
sessions of several minutes each, two at a time on one thread each.
``bus_m4`` takes one session of about two minutes after its two extractions.

``make eco-checks`` runs the same steps, ``bus_m4`` aside, on the levels of
the kit-update ECO, into ``build/eco_checks``. The flat steps then read the
updated kit's Liberty (``FLAT_LIBERTY``), the ECO'd pipe's SPEF from its
views and the ECO'd top's SPEF extracted with the updated rules
(``CHECK_RULES``). ``bus_m4`` is left out there, because it scales M4 once
more on top of the updated rules; the list return and requests are
reported by name in the flat timing instead.

``make checks-selftest`` runs each fail-once test and expects the script to
fail with the words given below. A test whose script passes, or fails for
another reason, fails. The faults of the flat tests are instance derates,
because neither ``sta`` nor ``openroad`` here has ``set_annotated_delay``.
OpenSTA warns about a derate over 2, and that warning alone is allowed with
``--fault``. The expected words name the faulted pipe, so a miss that the
design already had elsewhere does not pass the test.

========================== ======================================================== ======================================
Test                       Bad input                                                Expected
========================== ======================================================== ======================================
``slvt_share``             ``tests/checks/slvt_heavy.v``, three SLVT cells of four  ``SLVT 75.00% of cells``
``scan_flush_good``        ``tests/checks/scan_tiny.v``, two chains of three flops  PASS (the control)
``scan_flush_broken``      ``scan_tiny_broken.v``, SI of ``b_f1`` tied low          ``chain 1: broken after b_f0``
``scan_flush_falling``     ``scan_tiny_falling.v``, ``a_f1`` on the falling edge    ``follows scan_in after 2 cycles``
``reset_x_rtl``            ``tests/checks/reset_x_valid_unreset.patch`` on the RTL  ``reset_x: FAIL (RTL``
``floorplan_pipe``         ``--fault``, the die 17.28 um taller                     ``FAIL die area``
``floorplan_top``          ``--fault``, pipe 3 moved 10 um east                     ``FAIL channel u_pipe2 to u_pipe3``
``bus_m4``                 ``--fault``, late derate 50 on the driver of pipe 1's    A ``u_pipe1`` list-return setup miss
                           ``lst_valid``                                            from ``u_arbiter.lst_valid[1]``
``clock_slew``             ``tests/checks/clock_slew_limit.sdc``, 20 ps on every    ``over 20 ps``
                           clock path
``flat_timing``            ``--fault``, late derate 50 on the driver of pipe 2's    A setup miss through pipe 2's input
                           ``lst_valid``                                            pins from ``u_arbiter.lst_valid[2]``
``clock_tree``             ``--fault``, derate 6 on pipe 3's clock pin buffer       A ``core_clk`` skew miss that ends in
                                                                                    ``u_pipe3``
========================== ======================================================== ======================================

Results
-------

The figures below come from the release run of commit 1906260 ("Release
run" in ``runs/``): ``make checks`` on the frozen levels and ``make
eco-checks`` on the levels of the kit-update ECO, both inside ``make
signoff`` on a clean checkout.

===================================== =============================================== ============================================== ========
Check                                 Frozen levels, installed kit                    ECO'd levels, updated kit                      Result
===================================== =============================================== ============================================== ========
Flat timing, SS                       setup +38.4 ps, hold +30.4 ps                   setup +21.7 ps, hold +31.9 ps                  PASS
Flat timing, FF                       setup +232.7 ps, hold +5.6 ps                   setup +215.1 ps, hold +10.0 ps                 PASS
List return (flat, by name)           setup +184.5 ps, hold +61.2 ps                  setup +159.8 ps, hold +65.0 ps                 PASS
Requests (flat, by name)              setup +400.3 ps, hold +56.7 ps                  setup +186.3 ps, hold +70.1 ps                 PASS
Segment select (flat, by name)        setup +235.2 ps, hold +11.2 ps                  setup +216.8 ps, hold +11.4 ps                 PASS
Clock tree, ``core_clk``              insertion 533.2 ps, skew 82.4 ps at SS          insertion 549.6 ps, skew 84.6 ps at SS         PASS
Clock tree, ``ring_clk``              insertion 117.2 ps, skew 12.8 ps                insertion 118.4 ps, skew 12.0 ps               PASS
Clock slew                            no SDC sets ``set_max_transition                the same                                       N/A
                                      -clock_path``
SLVT share                            at most 25% at every level                      pipe 1.31%, top 5.35%, slice 2.00%             PASS
Pipe utilization and outline          52.8%; 83.808 x 133.38 um, 1:1.591              the same                                       PASS
Top outline and pipe places           432.0 x 176.58 um, 2.446:1, channels 4.32 um    the same                                       PASS
List return, M4 x 1.12                setup +180.3 ps into pipe 3, requests +401.1    not run (the updated rules already             PASS
                                      ps, hold +142.5 ps                              raise M4)
Scan flush, pipe and slice            8 chains, 7,827 flops; 35 chains, 32,859 flops  the same chains                                PASS
Reset check, ``--stitched``           final netlists of both levels                   ECO'd netlists                                 PASS
===================================== =============================================== ============================================== ========

The requests hold at +56.7 ps on the frozen slice comes from the top's
flow SDC, which gives the arbiter's request registers 60 ps more hold
uncertainty: the pipe's timing model derives the early clock-to-output of
``req_policy`` as 0.95 of the late one, about 60 ps later than the flat
early path, and the build before the release run read -13.8 ps there.

Builder mutants
---------------

The pipe's mutation check leaves two faults of ``srh_encap`` alive. No
input that the interface allows makes either visible at the ports, so no
test can catch them. ``make checks-formal`` proves both equivalent with
SymbiYosys under the interface's rules for the list return, and shows
two variants failing: a neighbouring fault that drops a segment, and
returns allowed one cycle early. The argument and the results are in
"Builder mutants", beside the proof in ``tests/formal``.

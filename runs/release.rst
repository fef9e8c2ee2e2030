Release runs
============

Run of fb9e2b8 in the build of the run of ba38928
-------------------------------------------------

``make signoff`` of commit fb9e2b8, with the setup repair on extracted
wires of commit 098f486, in the checkout and ``build/`` of the run of
ba38928, begun at 01:00 UTC on 2026-12-29 and ended at about 03:20 with
``signed off: every level SIGNOFF PASS and every own check passed``.
Every stage whose inputs were unchanged was reused: the pipe's flow and
views, the pipe's ECO, the top up to its placement. The top was built again
from its clock tree, since ``settings_cts.tcl`` is an input of that stage;
its ``4_cts.odb`` came out the same byte for byte as in the run of ba38928,
and its global route gave the same slack. This is not a release run from
an empty ``build/``.

================= ======= ==================================================================
Step              Time    Result
================= ======= ==================================================================
pipe_layout       3 s     ok: every stage skipped, inputs unchanged
eco_pipe          15 s    ok: stages skipped; its checks passed again
pipe_signoff      851 s   ``SIGNOFF PASS srh_pipe: 28 passed`` (setup +28.4 ps, hold +3.5 ps)
top_layout        3916 s  ok: detailed route 0 markers (peak 22.9 GB); the repair on
                          extracted wires read -3.1 ps of setup at SS, swapped one cell's
                          threshold voltage and added 9 hold buffers (11 of 25,276 cells),
                          then +31.6 ps of setup at SS and +10.2 ps of hold at FF; route
                          after it 0 markers
top_signoff       1942 s  ``SIGNOFF PASS srh_slice: 29 passed`` (setup +31.5 ps, hold +11.0 ps)
eco_top           1304 s  ok: 92 of 25,286 cells changed (0.36%), no barred cell
eco_pipe_signoff  899 s   ``SIGNOFF PASS srh_pipe_eco: 29 passed`` (setup +18.4 ps, hold +4.0 ps)
checks            1932 s  ok: 10 checks, flat timing worst slack 6.8 ps (setup +28.4 ps at
                          SS, hold +6.8 ps at FF); the kit's tests passed
eco_top_signoff   2220 s  ``SIGNOFF PASS srh_slice_eco: 30 passed`` (setup +18.3 ps, hold
                          +9.5 ps)
eco_checks        1377 s  ok: flat timing worst slack 7.6 ps over 4 sessions
handoff           737 s   ok: ``model_compare: PASS, 112 interface figures in 2 sessions,
                          the model nowhere optimistic by more than 10 ps``
================= ======= ==================================================================

``signoff run --release``, each with its own ``--out``: ``SIGNOFF PASS
srh_pipe: 29 passed``, ``SIGNOFF PASS srh_pipe_eco: 30 passed`` and
``SIGNOFF PASS srh_slice: 30 passed``.
``SIGNOFF PASS srh_slice_eco: 31 passed`` (03:16 to 03:51).

The path that the run of ba38928 missed, from
``u_arbiter.g_queue[3].occupied[0]`` to the policy RAM's address, read
+31.5 ps in the frozen slice's flat timing and +19.3 ps in the ECO'd
slice's. The pipe and both ECO'd levels gave the sign-off slacks of the
run of ba38928; the top's ECO changed 92 cells there, against 93.

Release run of ba38928
----------------------

``make signoff`` on a clean checkout of commit ba38928 with an empty
``build/``, 15 cores, 2026-12-28, begun at 20:22:18 UTC. The checkout was
not changed during the run. A watcher ran ``signoff run --release -j 4``
on each level once ``make signoff`` had recorded its sign-off, each with
its own ``--out`` under ``build/release``. It ended at 00:05 on
2026-12-29 with ``not signed off: top_signoff checks``.

Steps and times
~~~~~~~~~~~~~~~

================= ======= ==================================================================
Step              Time    Result
================= ======= ==================================================================
pipe_layout       5507 s  ok: the hold ECO added 205 cells (186 hold buffers on extracted
                          wires); its route stopped on DRT-1231 in four attempts, one or two
                          new pins each, and the fifth, with 40 nets cleared, ended with 0
                          markers; 52.8% utilization; peak 11.8 GB
pipe_signoff      831 s   ``SIGNOFF PASS srh_pipe: 28 passed``, recorded (setup +28.4 ps,
                          hold +3.5 ps; 19,856 synthesized cells)
top_layout        4305 s  ok: global route +27.3 ps hold at SS and +19.6 ps at FF after the
                          gate's repair; detailed route 0 markers; the repair on extracted
                          wires added 10 cells and routed again, 0 markers; peak 23.3 GB
eco_pipe          1780 s  ok: 3 of 27,264 cells changed, no barred cell, SRAMs in place
top_signoff       1717 s  ``SIGNOFF FAIL srh_slice (not signed off): 28 passed; failed:
                          slack``, recorded: setup -3.1 ps at SS (hold +11.0 ps)
eco_top           1175 s  ok: 93 of 25,286 cells changed (0.37%), no barred cell
eco_pipe_signoff  790 s   ``SIGNOFF PASS srh_pipe_eco: 29 passed``, recorded (setup
                          +18.4 ps, hold +4.0 ps)
checks            1266 s  FAIL: ``flat_timing`` read the same -3.1 ps; the other 9 checks
                          passed; the kit's tests did not run after it
eco_top_signoff   1856 s  ``SIGNOFF PASS srh_slice_eco: 30 passed``, recorded (setup
                          +18.3 ps, hold +9.5 ps)
eco_checks        1243 s  ok: all 9 checks and the 4 fail-once tests passed; flat timing
                          worst slack 7.6 ps over 4 sessions
handoff           576 s   ok: ``model_compare: PASS, 112 interface figures in 2 sessions,
                          the model nowhere optimistic by more than 10 ps``
================= ======= ==================================================================

``signoff run --release``, each with its own ``--out``: ``SIGNOFF PASS
srh_pipe: 29 passed`` and ``SIGNOFF PASS srh_pipe_eco: 30 passed``.
``srh_slice`` got none, since it failed its sign-off.
``SIGNOFF PASS srh_slice_eco: 31 passed`` under ``--release`` (00:05 to
00:38).

This is the first release run of the mended RTL in which the pipe, the
pipe's ECO and the ECO'd slice all signed off, and the first in which the
top passed its global-route gate: ``hdr_valid``'s hold, timed in the pipe
from 40 ps before the mean arrival (commit 6035f5d), left no miss at the
top. The pipe's hold ECO repaired its input paths to 5 ps, and the pipe's
sign-off read +3.5 ps of hold where the run of 67bbefc read -2.3.

The frozen slice's setup miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 234 s
           fail setup/func/SS: -0.003129 ns (at least 0), u_arbiter.g_queue[3].occupied[0]$_SDFFE_PN0P_/QN
                to u_store.u_policy.u_ram/addr_in[0]; 1 of 8733 endpoints miss, by 0.003129 ns in all

The path runs from an arbiter queue's occupancy flop (fanout 14, 147 ps
of slew) through five gates and three placement buffers to the policy
RAM's address, whose last wire took 51.4 ps. After global routing the
worst setup was -0.9 ps at ``scan_out[31]``; after detailed routing the
top's repair on extracted wires read -3.1 ps on this path before and
after its work, since it repaired slew and hold, not setup. The flat timing
of ``make checks`` read the same -3.1 ps. The kit-update ECO repairs
setup on its own extraction, and the ECO'd slice passed with +18.3 ps.

The repair on extracted wires now repairs setup at SS to 10 ps before
hold (commit 098f486). On a copy of this run's build, from the routed top
before its repair (``5_2_route.odb`` and its extraction), that repair
swapped one cell's threshold voltage and read +31.6 ps of setup at SS and
+10.2 ps of hold at FF; with 9 hold buffers it changed 11 of 25,276
cells, and the route after it ended with 0 markers at the first attempt.
``signoff run signoff/srh_slice.toml -j 6`` on that copy, with its own
``--out`` and not recorded, passed slack (setup +31.5 ps, hold +11.0 ps)
and every other check but two that the copy cannot pass::

    FAIL  levels       0 of 1 items passed, 0 s
            fail srh_pipe: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 44.201, recorded as 130.51 (within 2.61)
    SIGNOFF FAIL srh_slice (not signed off): 28 passed; failed: levels, record; ...

The copy held the pipe's build but not the pipe's sign-off run, so no run
of its own had judged the pipe's GDS, and the top's power left out the
pipes' 4 x 21.4 mW that their run gives. Only a release run of commit
098f486 or later shows the whole sign-off.


The pipe's hold ECO route
~~~~~~~~~~~~~~~~~~~~~~~~~

Each attempt stopped in its first or second rip-up iteration on pins
without an access point, after pin access itself had found none missing
(``#stdCellPinNoAp = 0``)::

    u_encap.e7_rewrite\[391\]$_DFF_P_/SI
    u_segment.e3_srh_tail\[2\]$_DFF_P_/SI
    u_encap.containers\[320\]$_DFF_P_/D
    u_format.rw_data\[537\]$_SDFF_PN0_/D
    u_encap.e5_length\[5\]$_DFF_P_/SE

Three of the five are pins that the scratch rebuild of 6035f5d met too.
The fifth attempt, the last that the recipe allows, ended with 0 markers
after 40 nets were cleared. The cause is still not found; the recipe's
five attempts were just enough here.

Release run of 67bbefc
----------------------

``make signoff`` on a clean checkout of commit 67bbefc with an empty
``build/``, 15 cores, 2026-12-28, begun at 16:38:35 UTC. The checkout was
not changed during the run.

Steps and times
~~~~~~~~~~~~~~~

================= ======= ==================================================================
Step              Time    Result
================= ======= ==================================================================
pipe_layout       4325 s  ok: the hold ECO added 293 cells; its first route stopped on
                          DRT-1231 at ``u_ctrl.valid[5]`` SI, the second, with 13 nets of 5
                          cells cleared, ended with 0 markers; 52.90% utilization; peak
                          11.7 GB
pipe_signoff      1149 s  ``SIGNOFF FAIL srh_pipe: 27 passed; failed: slack``, recorded: hold
                          -2.3 ps at FF (setup +27.3 ps; 19,856 synthesized cells, size PASS)
top_layout        1978 s  FAIL: the global route's gate stopped it, hold -10.0 ps at FF
eco_pipe          2332 s  ok: 12 of 27,350 cells changed, no barred cell, SRAMs in place
eco_pipe_signoff  1107 s  ``SIGNOFF PASS srh_pipe_eco: 29 passed``, figures written to
                          ``runs/signoff.csv`` (setup +21.6 ps, hold +1.1 ps)
top_signoff       0 s     not run
eco_top           0 s     not run
================= ======= ==================================================================

``signoff run --release``: ``SIGNOFF PASS srh_pipe_eco: 30 passed`` (ended
19:05:50); the other levels got none. The run's ``make signoff`` was left
to end on its own, with ``not signed off: pipe_signoff top_layout
top_signoff eco_top checks eco_top_signoff eco_checks handoff``: its top
was never built, so the top's steps, the checks and the hand-off did not
run.

The pipe's input hold
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   slack hold/func/FF -0.002264 ns (at least 0), tw_data[50] to u_sid_table.write_data[50]$_DFF_P_/D;
         1 of 15815 endpoints miss, by 0.002264 ns in all

The hold ECO repaired paths from the inputs to 0 ps only, and the
sign-off's timing read 2.3 ps less on this one. The ECO now repairs them
to 5 ps.

The top's hold at hdr_valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   final |       0 |    1270 |            0 |    +0.2% |  -9.951 | -15.974 | u_pipe1/hdr_valid
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Error: grt.tcl, 95 global route: 0 setup endpoints below -20 ps (), hold WNS -10.0 ps

With no delay cell on its stem, the pipe's ``hdr_valid`` reads 85.0 ps of
setup at SS and 104.9 ps of hold at FF in the pipe's model (setup 206 ps
in the run of 75ea93e).
The pin feeds two branches: the input register's clock gate enable, which
holds the setup arc, and ``u_ctrl.valid[0]``, which holds the hold arc
with 9.3 ps at FF and 224 ps of setup in the pipe's flow. The top can
only delay the whole pin, and its repair stopped once the pin's setup
stood at its 30 ps margin. The pipe's flow now times the pin's hold from
40 ps before the mean arrival, so that its own repair delays the branch
into ``u_ctrl.valid[0]`` and leaves the gate's branch alone.

Scratch build of 6035f5d
~~~~~~~~~~~~~~~~~~~~~~~~

A copy of this run's build with the two pipe changes of commit 6035f5d
(not a release run) rebuilt the pipe from its floorplan: 3,387, 5 and 288
hold cells after the tree, after legalization and on global-route wires
(3,386, 5 and 284 in the run), and global-route slack of +28.6 ps setup
at SS and +9.1 ps hold at FF. Its hold ECO added 217 cells, and each of
its three route attempts stopped on a new pin without an access point::

    [ERROR DRT-1231] Pin u_encap.containers\[320\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_format.rw_data\[537\]$_SDFF_PN0_/D does not have access point
    [ERROR DRT-1231] Pin u_ctrl.valid\[5\]$_SDFF_PN0_/SI does not have access point
    [ERROR DRT-1231] Pin u_encap.e5_length\[5\]$_DFF_P_/SE does not have access point
    hold ECO: a pin without an access point in every attempt

so ``make pipe-eco`` failed there. A fourth attempt, run by hand on the
same repaired database with the four pins listed, ended with 0 markers
(1,672, 175, 7 and 0 violations). The recipe now makes up to five
attempts. The top was not built on this pipe: the run would not have ended
inside the session.
Release run of 220a665
----------------------

``make signoff`` on a clean checkout of commit 220a665 with an empty
``build/``, 15 cores, 2026-12-28, begun at 09:16:49 UTC. Commit 220a665
adds 100 ps of input delay on the parser inputs in the pipe's flow
constraints (below, "The top's setup miss at hdr_valid").

It ended at 10:16:57 in the pipe's hold ECO, 3,603 s into ``pipe_layout``,
and every later step was left out (``not signed off: pipe_layout
pipe_signoff top_layout eco_pipe top_signoff eco_top eco_pipe_signoff
checks eco_top_signoff eco_checks handoff``). No sign-off ran.

The pipe's hold ECO
~~~~~~~~~~~~~~~~~~~

The ECO on extracted wires added 293 cells (191 in the run of 75ea93e)
and its detailed route stopped on a pin that the new cells had left
without an access point::

    hold ECO: 293 cells added, 0 resized, 675 cells with 1385 nets routed again
    [ERROR DRT-1231] Pin u_ctrl.valid\[5\]$_SDFF_PN0_/SI does not have access point
    Error: eco_hold.tcl, 152 hold ECO: no cell u_ctrl.valid[5]$_SDFF_PN0_ for u_ctrl.valid\[5\]$_SDFF_PN0_/SI

The script's retry removed the backslashes from the name, but the database
keeps them (``findInst`` found ``u_ctrl.valid\[5\]$_SDFF_PN0_`` and not
the plain name), so the retry itself failed. On a scratch copy of this
run's routed pipe, a retry that looked the pin up as printed did run, but
the second detailed route in the same session stalled at 188 markers for
all 64 iterations, on wires it had never been given to route (clock and
scan-enable nets against the rails, all over the block)::

    hold ECO: 13 nets of 5 cells around u_ctrl.valid\[5\]$_SDFF_PN0_/SI cleared after DRT-1231
    detailed route: 188 DRC markers after the last iteration

The hold ECO is now two sessions, as the top's repair is: the repair
writes ``5_2_eco_repair.odb``, and the route reads it, clears the nets of
each listed pin's cell and of the cells beside it, and routes. The make
recipe puts the pin of a DRT-1231 stop on the list and runs the route
again (at most three attempts). On the same scratch copy the first route
attempt stopped on the same pin, and the second, with 13 nets of 5 cells
cleared, ended with 0 markers::

    hold ECO: 293 cells added, 0 resized, 675 cells with 1385 nets routed again
    1 pins without an access point in earlier attempts
    detailed route: 0 DRC markers after the last iteration

That database stands at 52.90% utilization, and no hold cell sits on the
``hdr_valid`` stem (the port buffer is the pin's only load).

Release run of 75ea93e
----------------------

``make signoff`` on a clean checkout of commit 75ea93e with an empty
``build/``, 15 cores, 2026-12-28, begun at 06:26:52 UTC: the first run of
the RTL with REPLACE-C-SID under RFC 9800 (commit ecf1309) and of the size
settings of 24,000 and 12,000 cells. The checkout was not changed during
the run. ``signoff run --release`` ran on each level once ``make
signoff`` had recorded its sign-off, each with its own ``--out``.

It ended at 09:45:18 with ``not signed off: top_signoff checks
eco_top_signoff eco_checks``.

Steps and times
~~~~~~~~~~~~~~~

================= ======= ==================================================================
Step              Time    Result
================= ======= ==================================================================
pipe_layout       2885 s  ok: 27,550 placed cells; the hold ECO on extracted wires added 191
                          cells, 0 markers; peak 12.4 GB
pipe_signoff      1077 s  ``SIGNOFF PASS srh_pipe: 27 passed``, recorded (setup +30.4 ps,
                          hold +8.4 ps; 19,856 synthesized cells, size PASS)
eco_pipe          2885 s  ok: 13 of 27,552 cells changed
top_layout        4080 s  ok: first detailed route 0 markers (9,734, 2,560, 1,405, 109, 0;
                          22 min, peak 16.9 GB); the repair on extracted wires added 5
                          cells, routed again, 0 markers
eco_pipe_signoff  1457 s  ``SIGNOFF PASS srh_pipe_eco: 29 passed``, recorded (setup +19.3 ps,
                          hold +8.9 ps)
eco_top           1807 s  ok: 35 of 24,774 cells changed (30 added, 5 resized), 8 macros in
                          place; peak 18.7 GB
top_signoff       2435 s  ``SIGNOFF FAIL srh_slice: 28 passed; failed: slack``, recorded:
                          setup -6.7 ps at SS (6,875 synthesized cells, size PASS; hold
                          +15.6 ps)
handoff           586 s   ok: ``model_compare: PASS`` over 112 figures; the fail-once test
                          failed as it must
eco_checks        1343 s  FAIL: ``floorplan_pipe`` only (below)
checks            1492 s  FAIL: ``floorplan_pipe`` only
eco_top_signoff   2508 s  ``SIGNOFF FAIL srh_slice_eco: 28 passed; failed: slack, clocks``,
                          recorded: setup -18.8 ps at SS, port skew 50.8 ps at FF
================= ======= ==================================================================

``signoff run --release``: ``SIGNOFF PASS srh_pipe: 28 passed`` and
``SIGNOFF PASS srh_pipe_eco: 30 passed``; the slices got none. In both
pipe sign-offs of the run the lock check was not applicable, because the
locked set could not be reached from that checkout; once it could,
``signoff run --only lock`` (own ``--out``) passed there, and it passes in
the working checkout for all four configurations.

The other own checks passed: SLVT share, the top's floorplan, bus slack
at M4 x 1.12 (+132.5 ps), flat timing (+8.6 ps frozen, +8.9 ps ECO'd),
the clock tree, the scan flush (8 chains and 7,827 flops in the pipe, 35
chains and 32,859 flops in the slice) and the four-state reset check.
The slice's mutants left one survivor, ``rtl/srh_ring_node.sv:98``
(``u_ring.request`` stuck at 1), which the bench's ``reset_min`` run
catches.

The top's setup miss at hdr_valid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL slack setup/func/SS -0.006714 ns (at least 0), hdr0_valid to u_pipe0/hdr_valid;
        4 of 8733 endpoints miss, by 0.0238 ns in all

The four endpoints are the ``hdr_valid`` pins of the four pipes. The
pipe's hold repair had put a delay cell (``HB4xp67``, 103.7 ps at the
flow's slew) on the ``hdr_valid`` stem ahead of the port buffer into the
input register's clock gate enable. The pipe's flow read 33.3 ps of setup
there against its 450 ps input delay, but the views write the setup arcs
at a 150 ps input slew, at which the same stem needs 206 ps against 166
ps in the flow, and the top times the pipe by those arcs. Flat timing of
the same layout passed (+8.6 ps), so the miss is the model's pessimism
at that slew, not a path that fails. After the kit-update ECO the same
path read -18.8 ps. Commit 220a665 times the parser inputs at 550 ps in
the pipe's flow only, so that its repair leaves the 100 ps that the
model's slew takes.

The port register at FF
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL clocks port_skew/func/FF/core_clk 0.050847 ns (at most 0.05),
        u_arbiter.g_queue[1].in_policy[0]$_DFF_P_/CLK at 0.3497, mean 0.2988; 1 of 2 port registers over

The register ends scan chain 33 and drives ``scan_out[33]``. It read 35.4
ps late at SS and 45.7 ps at FF in the frozen top and 50.8 ps at FF after
the ECO. The global route's estimate at the clock balance had put it 5 ps
from the mean; the extracted wires of its leaf (``clknet_leaf_58_clk_pin``)
made the difference.

The top's repair on extracted wires now moves a port register further
than 25 ps from the registers' mean at SS to the nearest leaf, driven
within 40 um, whose registers sit closest to the mean
(``flow/srh_slice/port_registers.tcl``). On a scratch copy of this run's
routed top, the repair moved it to ``clknet_leaf_53_clk_pin`` (registers
at +3.5 ps), the route after the repair ended with 0 markers, and a new
extraction put it at +9.5 ps at SS (from +35.4 ps), with the registers'
mean at 446.1 ps against 445.8 ps before.

The pipe's utilization
~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   core 83.808 x 132.300 um (11087.8 um2): cells 4434.9, taps 45.4, macros 1404.5 um2, utilization 53.07%
   FAIL utilization 53.07%, more than 1 point from 52%

The mended RTL and the 191 cells of the hold ECO took the pipe 0.07 points
past the check's bound. Hold cells are 4,168 of its cells (``HB4xp67``,
425.4 um2, 3.8 points of utilization). In the run of 220a665 the routed
pipe before its hold ECO stood at 52.63% with 3,675 hold cells, against
52.90% and 3,977 in this run.

Release run of 31d8758
----------------------

``make signoff`` (``scripts/signoff.sh``) on a clean checkout of commit
31d8758 with an empty ``build/``, 15 cores, 2026-12-27, begun at 09:33
UTC. The checkout was not changed during the run, and no other route or
flow ran beside it (a CI run of ``fcaa73a``, a later commit that changes
the README only, ran in its own clone from 09:34 to 09:58, during the
pipe's synthesis and placement). Commit 31d8758 removes the pending rows
for the frozen slice's hold and flat timing. ``signoff run --release`` was
started on each level as soon as ``make signoff`` had recorded that
level's sign-off, each with its own ``--out`` under ``build/release``.

It ended at 16:27 with ``not signed off: handoff``: every sign-off
passed, and the hand-off's model comparison missed at the two reset
inputs only.

Steps and times
~~~~~~~~~~~~~~~

================= ======= ==================================================================
Step              Time    Result
================= ======= ==================================================================
pipe_layout       7326 s  ok: pipe synthesis to GDS, its views, the updated platform copy
pipe_signoff      1888 s  ``SIGNOFF PASS srh_pipe: 28 passed``, recorded (setup +33.0 ps,
                          hold +2.2 ps)
top_layout        10051 s ok: top synthesis to GDS; detailed route 1 marker; the repair on
                          extracted wires added 1 input buffer and 1 hold buffer and routed
                          again, 0 markers
eco_pipe          6505 s  ok: 1 of 27,322 cells added; the router needed one DRT-1231 round
top_signoff       3616 s  ``SIGNOFF PASS srh_slice: 29 passed``, recorded (setup +44.8 ps,
                          hold +14.9 ps)
checks            2650 s  ok: every check of ``make checks`` passed, and the kit's fail-once
                          tests failed as they must
eco_top           3270 s  ok: 47 of 24,907 cells changed (0.19%), no barred cell, 8 macros in
                          place; detailed route 0 markers at the first attempt
eco_pipe_signoff  1829 s  ``SIGNOFF PASS srh_pipe_eco: 29 passed``, recorded (setup +21.0 ps,
                          hold +5.2 ps)
eco_top_signoff   3586 s  ``SIGNOFF PASS srh_slice_eco: 30 passed``, recorded (setup +24.7 ps,
                          hold +14.6 ps)
eco_checks        1860 s  ok: every ECO check passed, and their fail-once tests failed as
                          they must
handoff           822 s   FAIL: the views were written; ``make handoff-compare`` missed at
                          the two reset inputs (pending row ``model_compare``)
================= ======= ==================================================================

``signoff run --release``, each with its own ``--out``: ``SIGNOFF PASS
srh_pipe: 29 passed``, ``SIGNOFF PASS srh_slice: 30 passed``, ``SIGNOFF
PASS srh_pipe_eco: 30 passed`` and ``SIGNOFF PASS srh_slice_eco: 31
passed``; those of the two slices ended at 16:44 and 16:38 UTC.

The top's route and its repair on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first detailed route went from 7,788 violations to 2,034, 1,645, 81
and 48, then 45, 8, 5, 9, 4 and 3, and stayed at 1 (once 3) for the last 21 of its 53
iterations, so it ended with 1 marker; its first stubborn-tile iteration
took it to 32.7 GB, with a peak of 36.5 GB (21.4 GB in the third run). The repair then read,
on the extracted wires::

    == 5_2_route slack
    slow   setup       44.8         0.0
    fast   hold         4.9         0.0
    == 5_2_repair pipe input buffers
    1 pins
    [INFO RSZ-0032] Inserted 1 hold buffers.
    == 5_2_repair slack
    fast   hold        14.9         0.0
    2 added, 0 removed, 0 resized, 0 moved: 2 of 24905 cells (0.01%)
    detailed route after the repair: 0 DRC markers after the last iteration

The route after the repair went from 61 violations to 19, 18 and 0 in
four iterations. The frozen slice's sign-off then gave hold +14.9 ps, the
figure of the repair's session, and setup +44.8 ps; the third run's miss
(-0.9 ps at FF on an arbiter scan path) is gone. ``make checks``: flat
setup +44.8 ps at SS and hold +9.2 ps at FF, insertion 496.5 ps and skew
45.9 ps at SS, bus slack at M4 x 1.12 +121.0 ps, scan flush of 35 chains,
SLVT pipe 1.31%, top 5.39%, slice 2.00%.

The ECO'd slice
~~~~~~~~~~~~~~~

The top's ECO changed 47 of 24,907 cells (46 added, 1 resized), 9 of them
slew buffers. Its repair session read -44.5 ps of hold at FF (-14.0 ps in
the third run); the sign-off, one corner at a time, passed hold at +14.6
ps. ``make eco-checks``::

    flat_timing: PASS, worst slack 10.0 ps over 4 sessions
    clock_tree: PASS, insertion at most 595 ps and skew at most 100 ps at SS, TT, FF
    slvt_share: PASS, SLVT at most 25% of cells at every level

with list return +182.3 ps, requests +425.9 ps and segment select +216.8
ps of setup at SS, insertion 514.4 ps and skew 53.1 ps at SS. IR drop
0.64% VDD and 1.52% VSS at the top, 0.23% and 0.26% in the pipe.

The hand-off comparison
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL func SS resets input setup: model optimistic on 2 ports, by up to 3067.4 ps at ring_rst_n
   model_compare: FAIL, 1 miss

Every other port stayed within the comparison's 10 ps (the table is in
the integration notes, "Port budgets"). The resets' bounds are
``set_max_delay -ignore_clock_latency`` to the synchronizers' first
stage, which no Liberty model carries.

Run-to-run differences
~~~~~~~~~~~~~~~~~~~~~~

The top's ``optimize_mirroring`` mirrored 8,082 cells, as in the second
run (8,079 in the third). The top's databases equal the third run's up to
``4_1_cts.odb`` and differ from ``4_cts.odb`` on.

Release run of 3a0aef6
----------------------

``make signoff`` (``scripts/signoff.sh``) on a clean checkout of commit
3a0aef6 with an empty ``build/``, 15 cores, 2026-12-27, begun at 02:15
UTC. The checkout was not changed during the run. Commit 3a0aef6 adds the
top's repair on extracted wires after detailed routing
(``flow/srh_slice/route_repair.tcl``) and removes the frozen slice's slew
row from ``signoff/pending``. ``signoff run --release`` was started on each
level as soon as ``make signoff`` had recorded that level's sign-off, each
with its own ``--out`` under ``build/release``.

It ended at 07:55 with ``not signed off: top_signoff checks eco_top
eco_top_signoff eco_checks handoff``.

Steps and times
~~~~~~~~~~~~~~~

================= ======= ==================================================================
Step              Time    Result
================= ======= ==================================================================
pipe_layout       7538 s  ok: pipe synthesis to GDS, its views, the updated platform copy
pipe_signoff      2189 s  ``SIGNOFF PASS srh_pipe: 28 passed``, recorded (setup +33.0 ps,
                          hold +2.2 ps)
top_layout        8814 s  ok: top synthesis to GDS; detailed route 0 markers; the repair on
                          extracted wires buffered 1 pipe input and routed again, 0 markers
eco_pipe          6580 s  ok: 1 of 27,322 cells added; the router needed one DRT-1231 round
top_signoff       3913 s  ``SIGNOFF FAIL srh_slice (not signed off): 28 passed; failed:
                          slack``, recorded: hold -0.9 ps at FF
checks            1899 s  FAIL: ``flat_timing`` missed hold by 0.9 ps at FF on the same path;
                          the other 9 checks passed; the kit's tests did not run after it
eco_top           2753 s  FAIL: killed by the kernel's out-of-memory killer in detailed
                          routing (see below)
eco_pipe_signoff  1821 s  ``SIGNOFF PASS srh_pipe_eco: 29 passed``, recorded (setup +21.0 ps,
                          hold +5.2 ps)
eco_top_signoff   0 s     not run: the top's ECO had failed
eco_checks        0 s     not run, for the same reason
handoff           0 s     not run, for the same reason
================= ======= ==================================================================

``signoff run --release``, each with its own ``--out``: ``SIGNOFF PASS
srh_pipe: 29 passed`` and ``SIGNOFF PASS srh_pipe_eco: 30 passed``.
``srh_slice`` and ``srh_slice_eco`` got none, since the first failed its
sign-off and the second was never built.

The top's repair on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One pipe input stood within 5% of the pipe's 150 ps limit and was
buffered::

    u_pipe2/lst_list[135] 149.5 ps
    1 added, 0 removed, 0 resized, 0 moved: 1 of 25048 cells (0.00%)
    detailed route after the repair: 0 DRC markers after the last iteration

The first detailed route took 27 iterations to reach 0 markers (9,491,
2,197, 1,809, 110, 19, 13, 13, then 2 or 3 until the last); the route after
the repair took 6 iterations and 22 minutes on 12 threads. The frozen
slice's sign-off passed electrical, with no slew miss.

The frozen slice's hold miss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 956 s
           fail hold/func/FF: -0.000885 ns (at least 0), u_arbiter.g_queue[3].slot_policy[26]$_DFFE_PP_/QN
                to u_arbiter.g_queue[2].occupied[2]$_SDFFE_PN0P_/SI; 1 of 8763 endpoints miss

The path is a scan shift between two arbiter queues: QN straight to SI,
with the capture flop clocked 53 ps later, behind a repair buffer on the
clock net and a leaf chain of the clock balance. Global routing had left
16.8 ps of hold at FF as the worst of any path, and the top's flow
repaired hold on that estimate only. Setup +30.2 ps at SS, IR drop 1.52%
and every other check passed. ``make checks`` measured the same path in
flat timing (-0.9 ps at FF, both modes); flat setup +44.5 ps at SS,
insertion 531.7 ps and skew 82.5 ps at SS, bus slack at M4 x 1.12
+121.7 ps, scan flush of 35 chains, SLVT pipe 1.31%, top 5.39%, slice
2.00%.

The top's repair on extracted wires now repairs hold too (commit
e51c7c8). On a scratch copy of this run's routed top, its session read
-8.0 ps of hold at FF before repair and +10.0 ps after 9 hold buffers.

The top's ECO and the scratch route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO added 50 of 25,049 cells (0.20%) and started its detailed
route. At 07:34 the kernel killed that router (17.7 GB resident), with::

    Out of memory: Killed process 26975 (openroad.bin) total-vm:18391176kB, anon-rss:17744372kB

The memory had gone to a detailed route of that scratch copy (16 GB),
started at 07:23 beside the run's sign-offs. The run's ECO'd top was
therefore never built, and its sign-off, checks and hand-off did not run.
Scratch routes of a top do not run beside a release run again.

After the run, at 07:59, ``make eco-top-gds eco-top-checks
ECO_THREADS=8`` was run in the same checkout and build. It added the
same 50 cells, its detailed route took 36 minutes and ended with 0
markers on the first attempt, and its checks passed::

    check_banned: PASS, no banned instance among 21138 instances in 1 inputs
    eco_changes: PASS, 50 of 25049 cells changed (0.20%, limit 8%)
    eco_macros: PASS, 8 macros at their start's origin and orientation, fixed

``signoff run signoff/srh_slice_eco.toml --only
electrical,slack,parasitics`` on it (own ``--out``, not recorded) passed
all three, with setup +26.7 ps and hold +11.1 ps::

    figures: period_ns=1 setup_slack_ns=0.026735 hold_slack_ns=0.011146
    SIGNOFF PARTIAL srh_slice_eco (not signed off): 3 passed; not run: ...

Its whole sign-off was not run: in the second run its DRC deck alone took
63 minutes, more than the session had left.

Run-to-run differences
~~~~~~~~~~~~~~~~~~~~~~

Every stage of the pipe gave the same database as in the second release
run, byte for byte (``1_synth.v`` differs only in its header, and the GDS
in its date). The top's stages gave the same databases up to
``4_1_cts.odb``. In the step after it (``cts_repair.tcl``) every repair
printed the same figures, and only ``optimize_mirroring`` differed: it
mirrored 8,079 cells, against 8,082 in the second run and 8,079 in the
first. The installed OpenROAD (26Q2) predates the upstream change that
makes ``optimize_mirroring`` deterministic (OpenROAD pull request 10573).
The same count is not the same set of cells: on routed wires the clock
balance again took 3 of 6 buffers from the registers' chain, as in the
second run, and the global routes of the two runs differ from there.

Release run of 251a29e
----------------------

``make signoff`` (``scripts/signoff.sh``) on a clean checkout of commit
8496680 with an empty ``build/``, 15 cores, 2026-12-26, begun at 18:27
UTC. At 20:05, while the pipe's sign-off was running and before any other
sign-off step had started, the checkout was moved to commit 8d909d9, which
adds the hand-off's early models and derated checks (``flow/eco``,
``scripts/model_compare.*``) and changes no file that an earlier step
reads.

The top's layout stopped in global routing after 1,453 s:

.. code-block:: text

   clock: on routed wires, leaves 16.1 to 55.0 ps and SRAMs 28.5 to 65.3 ps from the pipes' registers at 493.9 ps
   clock: 3 of 6 buffers taken from the registers' chain
   [ERROR GRT-0116] Global routing finished with congestion.

From the same inputs as the first release run, the CTS step's detailed
placement mirrored 8,082 cells instead of 8,079, and on routed wires the
leaves then stood about 20 ps earlier, so the clock balance took 3 buffers from
the registers' chain where the first run took 4. One of the balance's
incremental global routes ended with overflow. Those routes only give the
balance its wires, because the repair step routes every net again and
stops on any overflow, so commit 251a29e lets them end with overflow
(``GRT-0115`` as a warning). The checkout was moved to 251a29e, and
``make top-gds`` on the same build rebuilt the top from that step: the
balance step ended with two GRT-0115 warnings, the repair step's full
route had no overflow, and the top reached GDS.

The first ``make signoff`` went on with the pipe's steps and ended ``not
signed off: top_layout top_signoff checks eco_top eco_top_signoff
eco_checks handoff``, with ``SIGNOFF PASS srh_pipe: 28 passed`` and
``SIGNOFF PASS srh_pipe_eco: 29 passed``, both recorded. The pipe ECO
changed 1 of 27,322 cells, as in the first release run; its sign-off gave
setup +21.0 ps and hold +5.2 ps. ``signoff run --release`` on
``srh_pipe``: ``SIGNOFF PASS srh_pipe: 29 passed``.

``make signoff`` was started again at 22:29 on the same build and
checkout, so the stamps kept the pipe, its ECO and the top's layout, and
the sign-offs, checks, the top's ECO and the hand-off ran. It ended ``not
signed off: top_signoff handoff``.

Steps of the second ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= ======= ==================================================================
Step              Time    Result
================= ======= ==================================================================
pipe_layout       4 s     ok: stamps unchanged
pipe_signoff      1586 s  ``SIGNOFF PASS srh_pipe: 28 passed``, recorded
top_layout        4 s     ok: stamps unchanged since ``make top-gds``
eco_pipe          26 s    ok: stamps unchanged
top_signoff       4031 s  ``SIGNOFF FAIL srh_slice (not signed off): 28 passed; failed:
                          electrical``, recorded
checks            3030 s  ok: every own check of the frozen levels passed
eco_top           3486 s  ok: 39 of 24,950 cells added (0.16%), no barred cell, SRAMs in place
eco_pipe_signoff  2095 s  ``SIGNOFF PASS srh_pipe_eco: 29 passed``, recorded
eco_top_signoff   3827 s  ``SIGNOFF PASS srh_slice_eco: 30 passed``, recorded
eco_checks        1894 s  ok: every own check of the ECO'd levels and the 4 fail-once tests
handoff           799 s   FAIL: the views were written; ``model_compare`` missed on the
                          two reset inputs only
================= ======= ==================================================================

The frozen slice's sign-off failed on one pin:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 598 s
           fail slew/func/SS: 1 pins over; worst u_pipe1/lst_list[284] 0.1611 ns (at most 0.15)

The limit is the pipe model's ``max_transition`` on its inputs. The top's
flow repairs slew on global-route estimates with a 30% margin and does no
repair on extracted wires, and this top's list-return net into pipe 1
came out slower than the first release run's. Setup +49.6 ps, hold +8.2
ps, IR drop 1.52% and every other check passed. The kit-update ECO, which
repairs slew on extracted wires, added 35 buffers and 4 hold cells, and
the ECO'd slice passes electrical.

Own checks
~~~~~~~~~~

=============================== ============================== ==============================
Check                           Frozen levels                  ECO'd levels, updated kit
=============================== ============================== ==============================
Flat timing                     setup +50.0 ps at SS, hold     setup +23.5 ps at SS, hold
                                +8.2 ps at FF                  +10.0 ps at FF
List return, flat               +202.8 ps SS, +56.2 ps FF      +176.9 ps SS, +56.8 ps FF
Requests, flat                  +360.7 ps SS, +54.3 ps FF      +338.2 ps SS, +60.7 ps FF
Segment select, flat            +235.2 ps SS, +11.2 ps FF      +216.8 ps SS, +11.4 ps FF
Flat clock tree, SS             insertion 518.8 ps, skew       insertion 534.1 ps, skew
                                66.5 ps                        68.1 ps
List return and requests,       +131.2 ps                      not run on the ECO'd levels
M4 x 1.12
Scan flush                      35 chains, 32,859 flops        35 chains, 32,859 flops
SLVT share                      pipe 1.31%, top 5.37%, slice   pipe 1.31%, top 5.36%, slice
                                2.00%                          1.99%
Reset, floorplans               pass                           pass
=============================== ============================== ==============================

Setup figures are the worst slack at SS and hold at FF, over both modes.

Hand-off
~~~~~~~~

The models were written with their early companions and derated checks.
``model_compare`` found every port within its 10 ps bound except the two
resets:

.. code-block:: text

   FAIL func SS resets input setup: model optimistic on 2 ports, by up to 3067.9 ps at ring_rst_n
   model_compare: FAIL, 1 miss

The first release run's models had missed in 17 places. The figures by
interface are in the integration notes.

Release sign-offs
~~~~~~~~~~~~~~~~~

``signoff run --release``, each with its own ``--out`` in the same
checkout: ``SIGNOFF PASS srh_pipe: 29 passed``, ``SIGNOFF PASS
srh_pipe_eco: 30 passed``, and ``SIGNOFF PASS srh_slice_eco: 31 passed``. ``srh_slice`` was not
given a release run, because its sign-off failed.

Release run of 1906260
----------------------

``make signoff`` (``scripts/signoff.sh``) on a clean checkout with an
empty ``build/``, 15 cores, 2026-12-26. The run began at 11:02 UTC on
commit 9d0c789. At 12:05, while the pipe was still in detailed routing and
before any sign-off step had started, the checkout was moved to commit
1906260, which differs from 9d0c789 only in ``signoff/pending`` (the
frozen slice's three rows and the flat-timing row removed, after the
trial database of "srh_slice: rebuilt on the 1:1.6 pipe", last section,
passed slack and electrical). No flow stage reads ``signoff/pending``, so
every stage and every sign-off of the run saw the files of 1906260.

Steps and times
~~~~~~~~~~~~~~~

================= ======= ==================================================================
Step              Time    Result
================= ======= ==================================================================
pipe_layout       6722 s  ok: pipe synthesis to GDS, its views, the updated platform copy
pipe_signoff      1868 s  ``SIGNOFF PASS srh_pipe: 28 passed``, recorded
top_layout        7213 s  ok: top synthesis to GDS; detailed route ended with 0 markers
eco_pipe          6234 s  ok: 1 of 27,322 cells changed; router needed its DRT-1231 round
top_signoff       3567 s  ``SIGNOFF PASS srh_slice: 29 passed``, recorded
checks            2616 s  FAIL: every own check passed, but ``eco-selftest`` ran beside the
                          top's ECO, so its ``macros_top`` test found no ECO'd top and was
                          counted as not run
eco_top           3258 s  ok: 35 of 25,105 cells changed (0.14%), no barred cell, SRAMs in place
eco_pipe_signoff  1819 s  ``SIGNOFF PASS srh_pipe_eco: 29 passed``, recorded
eco_top_signoff   3842 s  ``SIGNOFF FAIL srh_slice_eco (not signed off): 29 passed; failed:
                          electrical``, recorded
eco_checks        1874 s  ok: every own check of the ECO'd levels passed
handoff            458 s  FAIL: the views were written; ``model_compare`` found the model
                          optimistic in 17 places
================= ======= ==================================================================

The run ended ``not signed off: checks eco_top_signoff handoff``.

The step-order defect is fixed in ``scripts/signoff.sh`` at commit
055e829 (the fail-once tests of the ECO checks now run with
``eco-checks``, after the top's ECO); the release run itself keeps the
failed step.

Figures
~~~~~~~

From ``build/signoff/*/report.json`` and ``build/checks/logs`` of the run.

Pipe, frozen: setup +33.0 ps at SS, hold +2.2 ps at FF, 25,763 placed
cells, 52.8% utilization, IR drop 0.26%, 21.4 mW.

Slice, frozen: setup +38.4 ps at SS, hold +5.6 ps at FF through the
pipe's model, 21,136 placed cells of its own, IR drop 1.52%, 130.2 mW.

Own checks of the frozen slice (``make checks``):

=============================== ================================================= ======
Check                           Figure                                            Result
=============================== ================================================= ======
Flat timing, SS                 setup +38.4 ps (``u_arbiter.g_queue[3].in_list``  PASS
                                into the policy SRAM), hold +30.4 ps
Flat timing, FF                 hold +5.6 ps (a shift path in the arbiter), both  PASS
                                modes
List return, flat               setup +184.5 ps at SS, hold +61.2 ps at FF        PASS
Requests, flat                  setup +400.3 ps at SS, hold +56.7 ps at FF        PASS
Segment select, flat            setup +235.2 ps at SS, hold +11.2 ps at FF        PASS
Flat clock tree, SS             insertion 533.2 ps, skew 82.4 ps                  PASS
List return and requests,       worst slack +142.5 ps                             PASS
M4 x 1.12
Scan flush                      35 chains, 32,859 flops                           PASS
Reset, SLVT share, floorplans                                                     PASS
=============================== ================================================= ======

Pipe ECO: setup +21.0 ps at SS, hold +5.2 ps at FF, 1 cell added.

``signoff run --release`` on each level, in the same checkout after its
recorded run, each with its own ``--out``: ``SIGNOFF PASS srh_pipe: 29
passed`` and ``SIGNOFF PASS srh_pipe_eco: 30 passed``.

ECO of the slice
~~~~~~~~~~~~~~~~

35 of 25,105 cells changed (0.14%): 28 pipe-input buffers, 4 hold cells,
3 Vt swaps. The sign-off's electrical check found two pins over the 320
ps slew limit at SS, in both modes: ``place8768/A`` at 443.7 ps and
``hold22726/Y`` at 438.6 ps. ``hold22726`` is an HB4xp67 that the ECO's
hold repair added on ``req_policy[27]`` of pipe 3, at (324.3, 145.5) um,
and the BUFx3 ``place8768`` that it now drives stands at (262.2, 149.3)
um; the net between them has 17.9 fF in the sign-off's SS extraction. The
repair session reads the start database's extracted wires, so a net that
the repair creates has none, and the hold repair and the ECO's electrical
report saw no slew there. Everything else passed: setup +21.7 ps, hold
+12.2 ps, IR drop 0.66% VDD and 1.52% VSS, DRC, LVS, frozen pins, outline
and SRAM places.

Own checks of the ECO'd levels under the updated kit (``make eco-checks``):

=============================== ================================================= ======
Check                           Figure                                            Result
=============================== ================================================= ======
Flat timing, SS                 setup +21.7 ps, hold +31.9 ps                     PASS
Flat timing, FF                 hold +10.0 ps, both modes                         PASS
List return, flat               setup +159.8 ps at SS, hold +65.0 ps at FF        PASS
Requests, flat                  setup +186.3 ps at SS, hold +70.1 ps at FF        PASS
Segment select, flat            setup +216.8 ps at SS, hold +11.4 ps at FF        PASS
Flat clock tree, SS             insertion 549.6 ps, skew 84.6 ps                  PASS
Scan flush                      35 chains, 32,859 flops                           PASS
Reset, SLVT share, floorplans   SLVT: pipe 1.31%, top 5.35%, slice 2.00%          PASS
=============================== ================================================= ======

``make eco-selftest``, run after the release run in the same checkout,
since the run had started its ``macros_top`` test before the ECO'd top
existed: 4 tests, all failing as they must on their bad inputs.

``make eco-top-image`` in the same checkout drew the ECO'd slice for the
README; the other pictures in ``doc/images`` are those the release run's
flow wrote.

``signoff run --release`` on ``srh_slice``, in the same checkout after the
slice's recorded sign-off: ``SIGNOFF PASS srh_slice: 30 passed``.
``srh_slice_eco`` was not given a release run, because its sign-off
failed.

The ECO's repair change, on a scratch copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 83150df adds a second ``repair_design`` to the ECO's repair, on
placement estimates of every net and with the flows' 30% margin. With
the ECO's own 5% margin the same pass had found nothing to repair. It was
tried on a scratch copy of this run's build: the frozen slice and the
ECO'd pipe of the release run, and the slice's ECO steps run again
(``eco-top-steps``, GDS and the ECO's own checks), then the slice's ECO
sign-off and the flat timing and clock-tree checks under the updated kit.
The copy has no lock to compare, and the run was not recorded.

The pass found 6 slew misses on the estimate and made 6 changes: the hold
repair's new cell on ``req_policy[27]`` of pipe 3 became a BUFx2, and five
BUFx12f and BUFx16f went on the list-return bus near pipes 2 and 3. The
ECO changed 40 of 25,105 cells (0.16%) and the router finished with no
marker in one attempt. ``SIGNOFF PASS srh_slice_eco: 30 passed; not
applicable: lock, antenna, rebuilt, faults``: setup +20.7 ps, hold +13.0
ps, worst slew 134.5 ps at a pipe input against its 150 ps limit. Flat,
with the updated kit: setup +20.7 ps at SS, hold +10.0 ps at FF, list
return +162.0 ps, requests +354.4 ps (hold +70.3 ps), segment select
+216.8 ps, insertion 550.5 ps, skew 85.7 ps.

The change reruns both ECOs, so it needs a new release run before its
figures count.


Release run
===========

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
---------------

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
================= ======= ==================================================================

The step-order defect is fixed in ``scripts/signoff.sh`` at commit
055e829 (the fail-once tests of the ECO checks now run with
``eco-checks``, after the top's ECO); the release run itself keeps the
failed step.

Figures
-------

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

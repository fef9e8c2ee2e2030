srh_slice: global route and the scan paths to the pipes
========================================================

Global routing ran on ``4_cts.odb`` (the third tree of "srh_slice: clock
trees balanced to the pipes") with ``flow/srh_slice/grt.tcl``, on M2 to M7
with a quarter of each layer kept back, 4 threads, SS and FF loaded.

Congestion
----------

The first route had no overflow, and neither had the route after repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              740546        321758           43.45%             0 /  0 /  0
    M4              657229        166850           25.39%             0 /  0 /  0
    M6              532133         99294           18.66%             0 /  0 /  0
    Total          3651267        890894           24.40%             0 /  0 /  0

In the north band the east-west layers carry what the plan expected, M4 at
about 31% of its tracks on average and M6 at 24%
(``reports/5_1_grt_north_band.txt``, routes across cuts every 2 um):

===== ========= ====== ============= ==========
Layer Direction Tracks Mean use      Peak use
===== ========= ====== ============= ==========
M2    east      841    166 (19.8%)   280 (33.3%)
M3    north     11736  3897 (33.2%)  4769 (40.6%)
M4    east      675    208 (30.7%)   304 (45.0%)
M5    north     8802   1200 (13.6%)  2502 (28.4%)
M6    east      507    124 (24.4%)   189 (37.3%)
M7    north     6602   124 (1.9%)    287 (4.3%)
===== ========= ====== ============= ==========

Timing
------

======================  ===========  ============  ============
Figure                  Tree         Route, first  After repair
======================  ===========  ============  ============
Setup WNS, SS           -69.4 ps     -148.4 ps     -150.8 ps
Setup TNS, SS           -413.2 ps    -1427.8 ps    -1253.9 ps
Failing setup ends      10           21            16
Hold WNS, SS            +25.4 ps     +21.6 ps      +27.1 ps
Hold WNS, FF            +5.6 ps      -3.8 ps       +6.9 ps
======================  ===========  ============  ============

The worst ends are the functional-mode scan inputs of pipe 3::

    u_pipe3/scan_in[7] (srh_pipe)        1169.8 1320.6 -150.8 (VIOLATED)
    u_pipe3/scan_in[1] (srh_pipe)        1181.9 1321.7 -139.8 (VIOLATED)

No end other than the scan paths between the west edge and the pipes'
chains was below -20 ps. The scan ports stand on the west edge, as the
plan puts them, and pipe 3's scan pins in the middle of its south edge,
390 um away. The functional SDC gives these inputs 450 ps and the pipe's
own budget is 510 ps at its pin, which leaves the top about 60 ps for
390 um. At the tree the path took 450 ps of input delay, 23 ps of port
buffer and 5 BUFx6f repeaters of about 40 ps each; on the global route the
repeated wire reads about 0.75 ps/um. Repeaters of BUFx12f every 110 um and
BUFx16f every 130 um were no better on the global route (-55 and -54 ps at
ideal clocks, against -48 ps for BUFx6f every 70 um). The miss is the
budget's, not the repair's: it would need the pins near the pipes or a
larger budget on the pipes' scan inputs.

Gate
----

The first run of the stage stopped at the gate with "hold WNS -38.2 ps",
although the repaired routes read +6.9 ps at FF. The congestion table was
made by a fresh ``global_route`` before the gate, which replaced the
repaired routes in the session. The database had been written before it,
so detailed routing went on from ``5_1_grt.odb``, run with the stage's own
command, and ``grt.tcl`` now makes the table after the gate.

Detailed route
--------------

``route.tcl`` started at 08:22 on ``5_1_grt.odb``. Its first iteration
took 33 minutes and left 8,676 markers, and the second stood at 5,417
markers 26 minutes in, with 14 GB of memory. The pipe's first iteration, on
8 threads, left 7,578. The run was still going when this record was
written, so there is no routed database, fill, GDS or sign-off run of the
top yet, and where the markers sit was not looked at.

Run times on 4 threads: global route and repair 11 minutes, detailed route
over an hour and unfinished.

That run was lost at 70% of the second iteration, when the session that
had started it ended. Detailed routing now runs on 12
threads (``route_threads``). The second run started at 09:29 on the same
``5_1_grt.odb`` and ended clean after 24 iterations in 54 minutes, with a
peak of 26 GB::

    Number of violations = 8676, 1980, 1560, 109, 40, 25, 25, 3, 3, 1, ... 1, 0
    detailed route: 0 DRC markers after the last iteration
    Total wire length = 511000 um.

Fill and the final database followed (``final.tcl``), then the GDS with the
four pipes merged (``gds.py``: 198 cells, the SRAMs empty). Both were run
with the stages' own commands, because ``5_1_grt.odb`` came from the
stage's first run, before its gate was fixed, so ``make top-gds`` will
redo global routing. The final top has 16,154 cells of its own (6,832
port buffers, 3,834 taps) and 7.2% SLVT.


Repair on extracted wires
-------------------------

The second release run's frozen top failed sign-off on one slew: 161.1 ps
at ``u_pipe1/lst_list[284]`` against the pipe pin's 150 ps at SS. The net
runs from the bus repeater ``bus_lst_list_284_east1`` at x = 94.8 um to
pipe 1 and the next repeater at x = 182.7 um, 30.8 fF, and the repair
before detailed routing had judged it on its global-route estimate.

``route_repair.tcl`` (commit bca17fe) was tried on a scratch copy of that
run's ``5_route.odb``, with the run's pipe views, before the third release
run reached the top. Extraction took a minute, the repair another::

    == 5_2_repair pipe input buffers
    2 pins
    u_pipe0/lst_list[108] 142.9 ps
    u_pipe1/lst_list[284] 161.1 ps
    2 added, 0 removed, 0 resized, 0 moved: 2 of 24950 cells (0.01%)
    2 changed cells, 2 with neighbours, 4 nets to route again (2 had wires)

repair_design on the extracted wires changed nothing. The detailed route
on 7 threads took 43 minutes and ended with 0 markers. After ``final.tcl``,
``signoff run --only electrical,slack,parasitics`` on that database (its own
``--out``, not recorded)::

    PASS  parasitics   3 of 3 items passed, 425 s
    PASS  electrical   13 of 13 items passed, 426 s
    PASS  slack        36 of 36 items passed, 426 s
    figures: period_ns=1 setup_slack_ns=0.050134 hold_slack_ns=0.008302

The worst slew is now 133.2 ps, at ``u_pipe3/lst_list[51]`` (run
``trial_slice_repair`` in ``runs/runs.csv``).

Hold on extracted wires
-----------------------

The third release run's frozen top missed hold at FF by 0.9 ps on an
arbiter scan path, where global routing had left no path under 16.8 ps.
``route_repair.tcl`` now also repairs hold at SS and FF on the extracted
wires (commit e51c7c8). It was tried on a scratch copy of that run's
``5_route.odb``, with the run's pipe views, on 4 threads::

    == 5_2_route slack
    fast   hold       -8.0        -8.9
    [INFO RSZ-0032] Inserted 9 hold buffers.
    == 5_2_repair slack
    fast   hold       10.0         0.0
    9 added, 0 removed, 0 resized, 0 moved: 9 of 25049 cells (0.04%)

The session reads the one SPEF at both corners and so judged that path
more harshly than the sign-off did (-8.0 against -0.9 ps). The detailed
route took 61 minutes on 4 threads and ended with 0 markers. After
``final.tcl``, ``signoff run --only electrical,slack,parasitics`` on that
database (its own ``--out``, not recorded) passed electrical and every
slack item, with::

    figures: period_ns=1 setup_slack_ns=0.030509 hold_slack_ns=0.010035
    fail pending/hold/*/FF: nothing fails under the pending row srh_slice:slack:hold/*/FF: remove the row

The one failure is the pending row for the run's miss, which this
database no longer has (run ``trial_slice_hold`` in ``runs/runs.csv``).
The row stays until a release run judges the fix.

srh_pipe: kit-update ECO
========================

The ECO ran on the pipe signed off on the 82.944 x 132.84 um outline (the
database before the rebuild on the new outline), with the updated kit from
``make kit``. It followed ``flow/eco``: extraction with the kit's rules in a
session of its own, repair at SS and FF on that SPEF, legalization with
every unchanged cell locked, incremental global route, detailed route, fill,
then GDS, views and LEF one session a corner. The runs below used
``build/eco_dev/srh_pipe``.

What the update costs the pipe
------------------------------

Under the updated kit the pipe still met every target before any change.
The wire capacitance rose from 32.42 pF to 36.33 pF (12.1%), setup at SS
lost 12 ps, and no pin broke a slew, capacitance or fanout limit. Hold at
FF was 6.0 ps against the flow's 10 ps margin on 86 endpoints, so the
repair added hold cells only::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 86 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 85 hold buffers.

Slack in ps, from our own extraction and the flow's constraints (scan
enable free):

====== ====== ============== ================ ==============
Corner Check  Installed kit  Updated, before  Updated, after
====== ====== ============== ================ ==============
SS     setup  43.4           31.3             29.6
SS     hold   13.7           14.4             20.7
FF     setup  194.8          188.8            187.3
FF     hold   4.4            6.0              7.1
====== ====== ============== ================ ==============

The first column is the flow's final report of the signed-off pipe, the
second ``reports/eco_start_slack.txt`` and the third the views' reports
``reports/6_final_SS_slack.txt`` and ``6_final_FF_slack.txt``. Sign-off
read the same layout a little better for setup and a little worse for
hold:

====================== ============================ ==========================
Figure                 Signed off, installed kit    ECO, updated kit
====================== ============================ ==========================
Worst setup            +51.8 ps                     +40.0 ps (SS)
Worst hold             +2.4 ps                      +4.6 ps (FF)
Wire capacitance       32.42 pF                     36.33 pF
Cells added            (start)                      85
Cells resized, moved   (start)                      0, 0
Nets rerouted          (start)                      424
Router violations      0                            0
====================== ============================ ==========================

The change count is 85 of 27,149 cells (0.31%), and no barred cell is in
the final netlist (25,684 instances). Both SRAMs kept their origin and
orientation.

Detailed route
--------------

The router stopped three times on a flop pin without an access point, each
time on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_segment.da_chunk\[86\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_format.e8_rewrite\[627\]$_SDFF_PP0_/D does not have access point
    [ERROR DRT-1231] Pin u_decode.e1_srh_length\[9\]$_DFF_P_/D does not have access point

The first came in the first pass (about 20 minutes in), the others in the
third. The old wire of the SE pin meets the pin's M2 bar at its west end,
while the pin's access point in the database is at its east end, so a
routing window that holds the wire's end but not the access point finds no
way into the pin. The same pin had stopped the earlier hold ECO. Each stop
costs a whole attempt (20 to 40 minutes at 4 threads), so the pin now goes
on a list, and the next attempt clears the nets of its cell and of the
cells beside it. After two such attempts the last one clears every signal
wire and routes the level afresh along its guides.

The first run cleared the nets of every cell within 1 um of a new cell in
its row and the rows above and below (1,157 nets), and the router's first
pass left 1,564 violations. Clearing only the same row within 0.5 um
(447 nets, 277 of them with wires) left 778. With the three pins cleared
(20 nets of 7 cells), the route converged::

    [INFO DRT-0199]   Number of violations = 782.
    [INFO DRT-0199]   Number of violations = 155.
    [INFO DRT-0199]   Number of violations = 125.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 02:59:40, elapsed time = 00:46:51, memory = 9372.00 (MB), peak = 10555.93 (MB)

That run wrote the final database, DEF and netlist, and then stopped with a
Tcl error (``can not find channel named "file5"``) whose cause we did not
find. The script then caught the router's messages with
``utl::teeStringBegin``, and a short test without the router did not show
the error. The route script no longer catches them, and the make recipe
reads the pin from the router's log instead. The final files of that run
are complete and are the ones signed off. Note that it ran with the
three pins already on the list, as a make run would only after its own two
failed attempts.

Sign-off
--------

``signoff run signoff/srh_pipe_eco.toml`` on this layout passed 29 checks
(``frozen`` with logic, pins, pin order and outline unchanged) and ended
with SIGNOFF FAIL on ``record`` alone, because ``runs/signoff.csv`` has no
row for ``srh_pipe_eco`` yet. Such a row comes from a run with ``--record``.

On the 83.808 x 133.38 um pipe
------------------------------

``make eco-pipe-gds eco-pipe-views`` on the rebuilt pipe (the frozen
pipe's ``build/srh_pipe/6_final.odb``) added 189 hold cells and changed
nothing else (``eco_changes.py``: 189 of 27,139 cells, 0.70%). The router
converged in its first attempt (1,563, 211, 171, 10 and 0 violations), so
no DRT-1231 retry was needed. In the flow's extraction with the updated
rules:

====== ====== ================ ==============
Corner Check  Updated, before  Updated, after
====== ====== ================ ==============
SS     setup  28.3             28.5
SS     hold   16.1             17.8
FF     setup  187.4            187.7
FF     hold   0.1              9.5
====== ====== ================ ==============

``check_banned.py`` finds no barred cell among 25,771 instances, and
``eco_macros.py`` finds both SRAMs at their start's origin and
orientation. The database was built with ``flow/eco/repair.tcl`` as it
stood before its last change, and a second ``make`` started the stage
again on that change; that run was stopped, so the figures above come from
the earlier script.

The top on the ECO'd pipe
-------------------------

The stages also ran on the last routed slice, timed with the views of the
ECO'd 82.944 x 132.84 um pipe of the first sections. Before any change,
setup at SS was +14.5 ps and hold at FF +3.2 ps, and eleven pins broke a
slew limit, ten of them pipe inputs fed by the list-return repeaters::

    u_pipe2/lst_list[127]                 150.00  173.04  -23.04 (VIOLATED)
    u_pipe0/lst_list[136]                 150.00  163.48  -13.48 (VIOLATED)
    u_pipe1/lst_list[259]                 150.00  156.16   -6.16 (VIOLATED)

The repeater itself switches in 19 ps, and the slew builds up along its
last wire (56 ps of wire delay to ``u_pipe2/lst_list[127]``), so a larger
repeater would not help. The repair puts a BUFx4 at every pipe input within
10% of the model's 150 ps limit (38 pins, the worst 173.0 ps), resized one
hold cell whose output slew was 324 ps against 320, and added one hold
cell. That is 40 of 22,411 cells (0.18%). The router ended clean in one
attempt, with no pin lacking an access point::

    [INFO DRT-0199]   Number of violations = 1237.
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:22:31, elapsed time = 00:52:50, memory = 14859.54 (MB), peak = 19202.11 (MB)

Sign-off of the top (``signoff/srh_slice_eco.toml``), against the last
recorded run of the routed slice in the installed kit:

====================== ============================ ==========================
Figure                 Routed slice, installed kit  ECO, updated kit
====================== ============================ ==========================
Worst setup            +36.5 ps                     +12.6 ps (SS)
Worst hold             +13.7 ps                     +15.4 ps (FF)
Slew at pipe inputs    156.6 ps (over 150)          passed
Routing markers        1 (M3 spacing)               0
Cells added, resized   (start)                      39, 1
Nets rerouted          (start)                      109
====================== ============================ ==========================

The run passed 29 checks and failed two. ``levels`` failed because the
pipe's own run says FAIL (for ``record`` alone), and ``record`` failed for
the same missing row as the pipe's.

What was not checked
--------------------

The top's stages were run one by one with the same scripts and recipes, not
through ``make eco-top``, and the top has not yet run on the rebuilt pipe.
The swap of barred cells found none to swap on either level. It was tried
once in memory, with one flop made SLVT and one inverter made INVxp67, and
swapped both back. The project's own flat checks (flat timing, clock tree,
scan flush) were not run on the ECO'd levels. We did not confirm that the
installed-kit figures of the slice come from exactly the database that the
ECO started from.

On the pipe with its hold ECO
-----------------------------

The pipe's chain now ends with its own hold ECO, so the kit-update ECO
starts from that database (``make eco-pipe-gds eco-pipe-views
eco-pipe-checks``, 4 threads, flow of commit aa1282f). The first attempt
at the top on the previous views showed why input paths need care. The
ECO had put an HB4xp67 on ``hdr_valid`` ahead of its port buffer to bring
a path to ``u_ctrl.valid[0]`` from +3.1 ps to the 10 ps margin at FF, and
the pipe's model then gave ``hdr_valid`` a setup arc of 186.9 ps at SS in
place of 59.6 ps. The top's ECO could only bring that pin to -2.2 ps. The
repair now takes every path to zero slack first and then every path that
does not start at an input to the 10 ps margin; the top's repair and flat
timing check input hold. With that, the ECO added 7 hold cells and one
buffer::

    == eco changes
    8 added, 0 removed, 0 resized, 0 moved: 8 of 27332 cells (0.03%)
    8 changed cells, 20 with neighbours, 46 nets to route again (30 had wires)

====== ====== ================ ==============
Corner Check  Updated, before  Updated, after
====== ====== ================ ==============
SS     setup  28.7             28.4
FF     hold   2.7              3.2 (``hdr_valid`` input path)
====== ====== ================ ==============

The hold figure after the ECO is the final report's, which includes the
input paths; every other path holds by 10 ps. The model's setup arc on
``hdr_valid`` stays at 61.5 ps at SS. The router took 75 minutes at 4
threads: it stood at 12 violations (metal spacing on M1 to M3) through
two iterations and cleared them in one stubborn-tile iteration of about
45 minutes (121, 57, 52, 12, 12 and 0). No pin lacked an access point.

``check_banned.py`` finds no barred cell among 25,783 instances,
``eco_changes.py`` 8 of 27,332 cells changed (0.03%) and ``eco_macros.py``
both SRAMs at their start's origin and orientation. The whole sign-off
(recorded) reads::

    SIGNOFF PASS srh_pipe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +28.1 ps, hold +4.0 ps, IR drop 0.258% and the [frozen] counts
``cells_added`` 8, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0.

srh_slice: a top flow that repeats, and its first route
=======================================================

The top's databases differed from one release run to the next: the
third and fourth release runs (commits 3a0aef6 and 31d8758, whose top
flows are the same up to the route) gave the same files up to
``4_1_cts.odb`` and differed from ``4_cts.odb`` on
(``scripts/compare_builds.py`` on the two builds)::

    4_1_cts.odb          17,283,297   17,283,297  identical
    4_cts.odb            18,559,219   18,559,219  differs (f5995a07d628 against b654a528b332)
        A: [INFO DPL-0020] Mirrored 8079 instances
        B: [INFO DPL-0020] Mirrored 8082 instances

Every repair in that step printed the same figures in both runs; only
``optimize_mirroring`` differed. In the fourth run the first detailed
route also ended with 1 marker after 53 iterations and peaked at 36.5 GB.

What the first route's markers were
-----------------------------------

The fourth run's ``5_1_grt.odb`` routed again in a scratch session
(``scripts/route_markers.tcl``: the same ``detailed_route``, 12 threads,
with a marker report after each iteration), stopped as the eighth
iteration began. It repeated
the run's counts (9,178, 2,095, then 48 after the fourth iteration and 45
after the seventh). Of the 45 markers, 43 were an M3 signal wire against
VDD or VSS on M3 (shorts and spacing), 29 of them in the north band, 8
between or beside the SRAM columns and 7 in the south band. Each sat at
an M2 rail under an M7 strap: the M2-to-M7 via stack, seven cuts across
the 0.544 um strap, leaves a 0.51 um M3 pad (``VIA23_1_7``, ``VIA34_1_7``)
on every rail under every strap. M3 runs north-south, so each pad closes
about five M3 tracks, and with one strap every 2.592 um the pads close
the tracks under every strap along its whole length. The next iteration,
the first of the stubborn-tile ones, took the route from 13.6 to 36.5 GB.

The fix is in the supply grid (``flow/srh_slice/pdn.tcl``): the M2 to M7
connection has one cut a level (``add_pdn_connect -max_columns 1``), and
its M3 pad is 0.04 um wide. A stack carries a few microamperes of the
top's cells, so its 66 ohm from M2 to M7 costs little drop; the sign-off's
IR check judges it. In global routing M3's resource rose from 788,109 to
937,632 and M5's from 634,192 to 746,070, and M3's use fell from 41.5% to
36.2% (``5_1_grt.log``, final congestion report, fourth run against the
first build below).

Dropping optimize_mirroring
---------------------------

The top's flow now runs no ``optimize_mirroring`` (``place.tcl`` and
``cts_repair.tcl``). Its cost, measured on the placed top of the first
build below (``scripts/mirror_cost.tcl``): the step mirrored 5,858 cells,
took half-perimeter wirelength from 464,903.8 to 463,653.7 um (0.27%) and
global-route wirelength from 482,048 to 480,797 um (0.26%), and moved the
worst ``core_clk`` setup slack at global route from +33.8 to +44.6 ps
(ring_clk +1427.6 to +1427.1 ps; hold unchanged at -13.2 ps before the
tree and its repair). The later repairs take that up; the routed top's
slack is below. In the fourth run it had mirrored 5,870 cells after
placement (0.3%) and 8,082 after the tree (0.4%).

The pipe keeps the step. Its databases were the same byte for byte in the
second, third and fourth release runs.

Two builds of commit 584130c
----------------------------

Both built ``make top-gds`` from commit 584130c, each in a checkout and a
``build/`` of its own, on a copy of the fourth release run's pipe build
(the pipe's flow is the same at that commit, so its stamps held and the
same pipe views were read): build A in ``/work/main`` from 18:09 UTC,
build B in a second clone from 19:12, 2026-12-27, with the thread counts
of ``flow/srh_slice/top.mk`` (8, and 12 for detailed routing). From 19:12
to 20:27 they ran side by side.

``python3 scripts/compare_builds.py`` on the two ``build/srh_slice``
folders::

    stage                   bytes A      bytes B  result
    1_synth.v               980,716      980,716  identical
    2_floorplan.odb      13,417,832   13,417,832  identical
    3_1_place_gp.odb     14,327,163   14,327,163  identical
    3_place.odb          17,096,604   17,096,604  identical
    4_1_cts.odb          17,275,633   17,275,633  identical
    4_cts.odb            18,669,644   18,669,644  identical
    5_0_balanced.odb     40,052,511   40,052,511  identical
    5_1_grt.odb          41,996,303   41,996,303  identical
    5_2_route.odb        56,212,189   56,212,189  identical
    5_2_repair.odb       56,210,235   56,210,235  identical
    5_route.odb          56,956,490   56,956,490  identical
    6_final.odb         188,755,217  188,755,217  identical
    6_final.v             2,329,882    2,329,882  identical
    6_final.def          85,144,880   85,144,880  identical
    compare_builds: PASS, 14 stages identical

The two GDS files differ only in the dates of their 195 library and cell
headers (``BGNLIB`` and ``BGNSTR``), and the two SPEFs of the routed top
only in their ``*DATE`` line. The first detailed routes printed the same
violation counts at every iteration in both builds (peaks 21,498.86 and
21,552.25 MB: the memory a run takes is not part of its result).

First detailed route of build A: 9,909 violations, then 2,487, 1,172, 63
and 0 after the fourth iteration, in 45 minutes; peak 21.5 GB
(21,498.86 MB, in the fourth iteration). The fourth run's route took 76
minutes and 53 iterations to 1 marker at 36.5 GB, and the third run's
peaked at 21.4 GB (21,374.46 MB), so the peak is back to the third run's
within 0.1 GB, not under it. The repair on extracted wires then added one
pipe input buffer (``u_pipe3/lst_list[24]``, 145.1 ps of slew) and five
hold buffers (FF hold -1.3 to +10.6 ps in its session; SS setup +34.1
ps), and its route ended at 0 violations, peak 17.4 GB. The top took 2 h
18 min from synthesis to GDS, against 2 h 47 min in the fourth run.

``signoff run signoff/srh_slice.toml -j 4 --record`` on build A, with the
fourth release run's sign-off of the pipe in ``build/signoff/srh_pipe``
(the pipe's GDS and RTL are the same bytes), 21:47 to 22:53 UTC::

    SIGNOFF PASS srh_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +29.5 ps and hold +13.7 ps (fourth run's frozen top: +44.8 and
+14.9 ps); worst slew 139.7 ps at ``u_pipe3/lst_list[74]`` (limit
150 ps); DRC and LVS pass. Static IR drop 0.97% on VDD, worst at a leaf
delay buffer of the clock in the gap between two SRAM columns (44.28,
83.43), and 1.54% on VSS at the policy SRAM (fourth run 0.64% and
1.52%, limit 2.2%): the one-cut stacks cost 0.33 points of VDD drop where
the rails are short. The run wrote the slice's figures to
``runs/signoff.csv``. Its largest process took 8.3 GB. A first run
without the pipe's sign-off in place failed ``levels`` and ``record``
(without the pipes' power, 44.9 mW against the recorded 129.7 mW), as it
must.

Cells (``scripts/cell_classes.py`` on ``6_final.odb``) came out at 25,792
against the fourth run's 24,907 frozen top: 4,814 hold and delay cells
(4,117), 672 clock-tree cells (393, of which 483 leaf delay buffers of the
top's balance against the pipes' inner latency, against 230), 3,125
repeaters (3,216), the rest equal.

The kit-update ECO on build A
-----------------------------

``make eco-top-gds eco-top-checks ECO_THREADS=6`` on build A, with the
fourth release run's updated kit and ECO'd pipe copied in (their inputs
are the same, so their stamps held), 22:58 to 23:46 UTC. Under the
updated kit the top started at SS setup +31.9 ps and FF hold +12.7 ps
(fourth run +9.2 and +14.5 ps). The ECO changed 47 of 25,792 cells
(0.18%, all added), its route ended at 0 markers (peak 18.8 GB, against
19.5 GB in the fourth run), and ``eco_changes`` and ``eco_macros``
passed::

    eco_changes: PASS, 47 of 25792 cells changed (0.18%, limit 8%)
    eco_macros: PASS, 8 macros at their start's origin and orientation, fixed

``signoff run signoff/srh_slice_eco.toml -j 4 --record`` on that ECO,
with the fourth run's sign-off of the same ECO'd pipe in place, 23:47 to
00:59 UTC::

    SIGNOFF PASS srh_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +25.8 ps and hold +14.7 ps (fourth run +24.7 and +14.6 ps). The
run wrote the ECO'd slice's figures to ``runs/signoff.csv``.

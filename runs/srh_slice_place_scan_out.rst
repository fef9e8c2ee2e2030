srh_slice placement: scan_out setup
====================================

The slice top was placed with ``make top-place-steps`` (``flow/srh_slice/place.tcl``
and ``place_report.tcl``) on the existing floorplan and pipe views, at SS with
ideal clocks and 4 threads. Setup is judged on the global-route parasitics
that ``place_report.tcl`` estimates.

Cause
-----

Every failing endpoint was a west-edge port ``scan_out[23..31]``, the ends of
the chains of pipes 2 and 3. Each path leaves a pipe's ``scan_out`` pin, runs
300 to 390 um west along the south band and leaves through its port buffer,
against the 400 ps output delay of the functional mode. The buffers on these
nets came from ``repair_design``, which fixes slew and wire length but not
delay. It left a BUFx3 in front of a long span and a BUFx16f at the far end,
next to the port buffer, so the BUFx3 drove the long wire and the large input
pin together. The worst path before the change, on global-route parasitics::

    0.0    0.0 ^ u_pipe3/clk (srh_pipe)
    212.6  212.6 ^ u_pipe3/scan_out[0] (srh_pipe)
     76.9  289.6 ^ place4950/Y (BUFx3_ASAP7_75t_L)
    127.6  417.2 ^ place4949/Y (BUFx3_ASAP7_75t_L)
    211.4  628.6 ^ wire1395/Y (BUFx16f_ASAP7_75t_R)
     45.6  674.3 ^ output11821/Y (BUFx4_ASAP7_75t_L)
           676.2   data arrival time     570.0 required    -106.2 slack

The pipe pin's delay depends on its load (212.8 ps at 1.44 fF and 240.6 ps at
11.5 fF rising in the SS view), so the wire next to the pin is also paid for
inside the pipe.

Fix
---

``flow/srh_slice/scan_repeaters.tcl`` runs after ``repair_design`` and before
legalization. For each ``scan_out`` port whose port buffer is fed from a pipe
pin through single-fanout buffers, it removes those buffers and places new
repeaters on the straight line from the pipe pin to the port buffer: one at
the pin and the rest evenly spaced at most 70 um apart (two to six per net).
The repeater is ``BUFx6f_ASAP7_75t_SL``. We tried the following on the old
placement, each judged on global-route parasitics after legalization:

==============================  =========  ==================
Repeater and spacing            WNS (ps)   failing endpoints
==============================  =========  ==================
``repair_timing -setup`` only   -61.5      5
BUFx4 L, 60 um                  -145.1     9
BUFx8 L, 100 um                 -78.6      6
BUFx6f L, 80 um                 -33.1      1
BUFx6f L, 70 um, one at pin     -13.6      1
BUFx6f SL, 80 um, one at pin    +8.3       0
BUFx6f SL, 70 um, one at pin    +25.3      0
==============================  =========  ==================

The ``repair_timing`` line was run on the global-route estimate, followed by
legalization and a new global route. It mostly swapped cells to SLVT and kept
the poor buffer topology. ``global_route -resistance_aware`` with BUFx6f L at
80 um also closed (+7.0 ps), but the report's global route does not use that
option, so we did not rely on it. The pins were not moved and no constraint
was changed. The full rerun of the stage gave +18.0 ps rather than the
trial's +25.3 ps. The trial started from the old legal placement, and we did
not look into the difference further.

Results
-------

Setup at SS for the whole design, before and after the rerun of the placement
stage:

========================================  ===========  ===========
Figure                                    Before       After
========================================  ===========  ===========
WNS, placement parasitics                 -39.3 ps     +68.7 ps
TNS, placement parasitics                 -57.8 ps     0.0 ps
Failing endpoints, placement              4            0
WNS, global-route parasitics              -106.2 ps    +18.0 ps
TNS, global-route parasitics              -551.3 ps    0.0 ps
Failing endpoints, global route           9            0
WNS, global route, M4 capacitance x 1.12  -115.3 ps    +18.0 ps
Buffers                                   8090         8162
SLVT cells                                920          1055
========================================  ===========  ===========

Slack of the formerly failing ports on global-route parasitics (ps):

=============  ========  =======
Port           Before    After
=============  ========  =======
scan_out[23]   -43.4     +85.0
scan_out[24]   -106.2    +77.8
scan_out[25]   -72.0     +67.2
scan_out[26]   -38.5     +80.7
scan_out[27]   -42.8     +105.9
scan_out[28]   -35.8     +105.4
scan_out[29]   -78.3     +65.1
scan_out[30]   -67.0     +70.7
scan_out[31]   -67.2     +18.0
=============  ========  =======

The worst path after the change, on global-route parasitics::

    211.2  211.2 v u_pipe3/scan_out[7] (srh_pipe)
     23.2  234.4 v scan_out31_repeater011964/Y (BUFx6f_ASAP7_75t_SL)
     49.1  283.5 v scan_out31_repeater111963/Y (BUFx6f_ASAP7_75t_SL)
     49.0  332.5 v scan_out31_repeater211962/Y (BUFx6f_ASAP7_75t_SL)
     48.8  381.3 v scan_out31_repeater311961/Y (BUFx6f_ASAP7_75t_SL)
     48.9  430.2 v scan_out31_repeater411960/Y (BUFx6f_ASAP7_75t_SL)
     49.3  479.5 v scan_out31_repeater511959/Y (BUFx6f_ASAP7_75t_SL)
     70.7  550.3 v output11829/Y (BUFx4_ASAP7_75t_L)
           552.0   data arrival time     570.0 required     +18.0 slack

The next endpoints are ``scan_out[29]`` (+65.1 ps), ``scan_out[25]``
(+67.2 ps) and ``scan_out[30]`` (+70.7 ps). ``check_placement`` passed and
``scripts/check_top_floorplan.py`` reported all targets held.

Open points
-----------

``scan_out[7]`` of the pipe takes 211 ps from its clock pin even into the
1.5 fF of the first repeater, against about 165 ps for ``scan_out[0]``, so
most of the remaining path is inside the pipe. Ending each chain at its pin
with a strong driver would give the top about 40 ps back on pipe 3.

The figures are with ideal clocks. The clock insertion to the pipe pins
will add to these launch times once the tree is built, unless the output
budget follows the tree. The stage was run directly, not through the stamped
``make top-place``, because the pipe's placed database has changed since the
pipe views were written, so the stamp for ``3_place`` is stale and the next
``make top-place`` will rebuild the views and floorplan from the new pipe.
The shift mode and hold were not rerun, and no ``signoff`` run was made on
the new placement.

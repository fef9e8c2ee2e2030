srh_pipe: outline at 1:1.6, port buffers on every port
========================================================

The frozen pipe was rebuilt on an outline of 82.944 x 132.84 um (1:1.602,
11,018 um²) with a port buffer on every data port, a 20 ps minimum input
budget on the ports that top registers launch, and input pin limits in its
timing model. Synthesis was unchanged (``make pipe-synth`` wrote the same
netlist from the frozen RTL).

Port buffers at the pins
------------------------

Inserted after global placement, each at its pin, the 2,108 port buffers
filled the rows along both edges, and half of the south ones sat under the
SRAMs. Global routing did not clear::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 21/50

The run was stopped there. The buffers are now inserted ahead of global
placement (scan ports once the chains are stitched, with the chain reorder
keeping the scan_in buffer at the head of its chain), and global routing
then cleared after 9 extra passes with M3 at 41% and M2 at 23%.

First full run
--------------

The first full run (flow of commit d2a1306, with ``-balance_levels`` on
the clock tree) routed clean, but it left the block over its utilization
and with a worse tree:

============================ ================== ==================
Figure                       First routed pipe  This run
                             (84.672 x 129.6)   (82.944 x 132.84)
============================ ================== ==================
Cells with taps              24,321             27,065
Utilization                  52.8%              53.7%
Hold cells                   4,437              3,631
Setup at SS, extracted       +28.2 ps           +66.4 ps
Hold at FF, extracted        +3.2 ps            -5.7 ps (1 endpoint)
Clock skew at SS / FF        36.2 / 33.4 ps     48.1 / 35.9 ps
============================ ================== ==================

Hold cells by what they protect (``scripts/hold_cells.py``):

================================== ============ ============
Class                              First pipe   This run
================================== ============ ============
Register to register               1,854        2,341
Input port to register, ``hdr_``   1,396        788
Input port to register, ``lst_``   689          90
Input port to register, ``tw_``    73           0
Shift path                         406          400
Shift path from a scan port        16           10
Other                              3            2
================================== ============ ============

The port buffers and the 20 ps minimum budget removed 1,280 cells on the
inputs. Balancing the gated levels of the tree made the skew worse, and
the register-to-register class grew by 487 cells with it. The port
buffers themselves (2,124 BUFx4, 217 um²) took the rest of the area.

Fix
---

The next run drops ``-balance_levels``, gives the inputs BUFx2 port
buffers (the outputs keep BUFx4, since they drive the top's wires), and
adds a scripted hold ECO on the routed database (``eco_hold.tcl``) that
repairs the endpoints under 10 ps at FF on extracted wires, with only the
new cells free to move.

Hold ECO in the flow
--------------------

On the second full run (BUFx2 input buffers, no level balancing) the
extracted hold at FF before any ECO was +4.4 ps and setup +43.4 ps at SS.
The ECO stage added 111 hold cells, but its detailed route stopped::

    [ERROR DRT-1231] Pin u_segment.da_chunk\[86\]$_DFF_P_/SE does not have access point

The flop was locked in place and its net untouched. Rerouting the signal
nets of every cell within 0.5 um of a new cell (277 cells, 577 nets) gave
the same error on the same pin, so the cause is the new cell's place, not
the wires. The stage is kept as ``make pipe-eco`` outside the chain, and the
pipe's final database comes from detailed routing as before, with its
+4.4 ps at FF.

Sign-off
--------

The first whole run on this layout failed two checks that the new minimum
budget had moved: hold in shift mode (the shift SDC still gave ``lst_`` and
``tw_`` a 0 ps minimum, -17.6 ps at FF on 249 endpoints) and ``sdc``
(the port budget in ``signoff/srh_pipe.toml`` still said 0 ps). With both
at 20 ps, the second whole run (flow of commit efeeebb, constraints of
548d520 and budgets of the commit after it, recorded with ``--record``)
reads::

    SIGNOFF PASS srh_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================================== =========================================
Figure                                 Value
====================================== =========================================
Setup at SS, functional                +51.8 ps (``tw_addr[0]`` to ``u_encap.source[85]``)
Hold at FF, functional and shift       +2.4 ps (``tw_data[8]`` to ``u_sid_table.write_data[8]``)
Hold at SS                             +7.1 ps
Port register skew at SS               24.3 ps (limit 50 ps)
Static drop, VDD / VSS                 0.228% / 0.231% (limit 0.3%)
Cell area, die area                    4,390.7 um², 11,018.3 um²
Power at TT                            21.4 mW
====================================== =========================================

The hold margin at FF stays thin, as on the first routed pipe, and the
utilization (53.4%, ``make checks`` floorplan_pipe) is 0.4 points over
the 53% edge of the target band.

Outline 83.808 x 133.38 um
--------------------------

The 1:1.602 outline routed at 53.4%, 0.4 points over the band, and no
taller outline with its width (a multiple of 1.728 um) stays under the
11,200 um² goal at 1:1.6 within 1%. The width only needs whole sites and
M1, M3 and M5 tracks (0.864 um steps), because the top's grid binds the
pipes' origins. 83.808 x 133.38 um (1:1.591, 11,178 um²) is the largest
core under the goal. The rebuild (flow of commit f833cab, otherwise the
inputs of the last run) gave:

====================================== ===================== =====================
Figure                                 82.944 x 132.84 um    83.808 x 133.38 um
====================================== ===================== =====================
Cells, taps and SRAMs                  5,840.3 um²           5,839.1 um²
Utilization                            53.4%                 52.7%
Setup at SS, flow extraction           +43.4 ps              +38.8 ps
Hold at FF, flow extraction            +4.4 ps               +4.4 ps
Clock skew at SS                       44.0 ps               40.6 ps
Detailed route markers                 0                     0
====================================== ===================== =====================

The first attempt stopped after global route with ``hold WNS -21.8 ps,
below the floors for detailed routing``, while the slack table of the same
stage read +10.0 ps at FF. The gate read the slack after the congestion
report, whose fresh global route replaces the repaired one in the session
(the database keeps the repaired one). The gate now reads the slack first.

The whole sign-off run on this layout (recorded) passes 27 checks and
fails slack by one endpoint::

    fail hold/func/FF: -0.002934 ns (at least 0), u_sid_table.write_data[21]$_DFF_P_/QN
        to u_sid_table.u_sid_bank0.u_ram/wd_in[21]; 1 of 15815 endpoints miss

The flow's own final report at FF read +4.4 ps there, but the hold ECO's
extraction with both corners loaded reads the same -2.9 ps as sign-off.

The hold ECO (``make pipe-eco``) was tried on this layout in a scratch
copy. New hold cells now keep one site clear on each side during their
legalisation, and the router's DRT-1231 (a pin without an access point,
which stopped the ECO on the previous layout) did not come back. The first
try then failed ``check_placement`` on the padding itself (``Padding check
failed (2656)``), because the padding also applies to the flow's own hold
cells, so it is cleared after legalising.

====================================== ============== ==============
Figure                                 Before the ECO After the ECO
====================================== ============== ==============
Hold at FF, ECO extraction             -2.9 ps        not measured
Hold at FF, final report per corner    +4.4 ps        +9.1 ps
Setup at SS, final report              +38.8 ps       +38.9 ps
Cells added, nets routed again                        228, 1,151
Detailed route markers                                0
Utilization                            52.7%          52.9%
====================================== ============== ==============

The ECO is still outside the chain of the frozen pipe, because its timing
models change with it (8,358 lines of ``srh_pipe_SS.lib`` differ, by
tenths of a ps on the arcs and 23 um² of area) and with them every stage
of the top, which had already been rebuilt on the present models. The
hold miss stays a pending row of the pipe; the kit-update ECO of the pipe
repairs hold on the routed database under the new wires.

Hold ECO in the pipe's chain
----------------------------

The hold ECO is now a stage of the pipe's chain (``make pipe-eco``
before ``make pipe-final``), and the top is rebuilt on the new views.
Repairing every endpoint under the 10 ps margin puts one HB4xp67 on
``hdr_valid`` ahead of its port buffer, for a path to ``u_ctrl.valid[0]``
a few ps under the margin. The scratch trial above did that, and so did
the pipe's kit-update ECO, which shares the approach. That cell sits on
the net that also feeds the input clock gate's enable, and the pipe's
timing model charges it to the top's setup at the pin: in the kit-update
ECO's views the model's setup arc on ``hdr_valid`` went from 59.6 ps to
186.9 ps at SS, and the top's ECO could not get that pin above -2.2 ps.
The stage now repairs
hold to zero slack everywhere first and then to the 10 ps margin on every
path that does not start at an input. Input hold stays checked at the top,
through the model's hold arcs, and in flat timing.

A first version of the split removed its own exception with
``unset_path_exceptions -hold -from [all_inputs]``, which also dropped the
SDC's own hold exceptions from the inputs; the second pass then saw 7,842
endpoints failing by up to -8,975 ps and was stopped. The order above
needs no removal.

================================== ============== ==============
Figure (extracted, flow's SDC)     Before the ECO After the ECO
================================== ============== ==============
Setup at SS                        +38.8 ps       +39.2 ps
Hold at FF                         -2.9 ps        +0.5 ps (input path), 10 ps elsewhere
Hold at TT                         not reported   +10.0 ps
Cells added, nets routed again                    193, 975
Detailed route markers                            0
Utilization                        52.7%          52.8%
================================== ============== ==============

The router converged without a retry (1,537, 188, 139, 10 and 0
violations, 20 minutes at 14 threads). The whole sign-off of the new pipe
read setup +39.6 ps and hold +0.3 ps, the latter on the ``hdr_valid``
path, and failed only on the pending row of the old hold miss, under which
nothing failed any more. With the row removed, the second whole run
(recorded) gives::

    SIGNOFF PASS srh_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutation check passes with two survivors, both in ``srh_encap.sv``:
bit 1 of ``e6_entries`` stuck at 1 outside ``building``, and the list
load enabled by ``lst_valid`` alone. They are listed under Open in the
README until a test catches them or they are shown to be equivalent.

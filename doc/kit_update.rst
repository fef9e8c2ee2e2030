Kit update
==========

The kit update takes some ASAP7 cells out of use and makes the lower metal
heavier. Every SLVT flip-flop, latch and clock gate is barred, and so is
every inverter with a fractional drive in the L, R and SL Vts. M1 to M5
capacitance rises by 12%. We never edit the installed platform. Instead
``scripts/kit_update.py`` writes an updated copy under ``build/kit/asap7``,
and the ECO and its checks read that copy.

Barred cells
------------

A cell is barred by its name. The rule is checked against the Liberty
itself. A cell holding an ``ff``, ``latch``, ``statetable`` or
``clock_gating_integrated_cell`` group counts as sequential, and a cell
with one input whose output function is that input inverted counts as an
inverter. If the name rule and the Liberty disagree on any cell of any
library, the script stops.

=============================== ============================================== =====
Group                           Cells                                          Count
=============================== ============================================== =====
SLVT flip-flops                 DFFHQNx1 to x3, DFFHQx4, DFFLQNx1 to x3,       9
                                DFFLQx4, DFFASRHQNx1
SLVT scan flip-flops            SDFHx1 to x4, SDFLx1 to x4                     8
SLVT latches                    DHLx1 to x3, DLLx1 to x3                       6
SLVT clock gates                ICGx1 to x5, ICGx2p67DC, ICGx4DC, ICGx5p33DC,  10
                                ICGx6p67DC, ICGx8DC
SLVT multi-bit flip-flops       DFFHQNH2V2X, DFFHQNV2X and DFFHQNV4X, x1 to x3 9
Inverters, L, R and SL          INVxp33, INVxp67, CKINVDCx5p33, CKINVDCx6p67,  15
                                CKINVDCx9p33
=============================== ============================================== =====

That is 57 cells. The kit has no other inverter with a fractional drive.
The hold buffers (``HB1xp67`` to ``HB4xp67``) have a fractional drive too,
but they are buffers and stay in use. The multi-bit flops are read only
when the flow clusters flops, which ours does not. The SRAM-Vt libraries
(``_SRAM``) are not part of the update and are left as they are.

Note that our own flow already keeps every barred cell out of both levels
(``flow/common/asap7.mk``), so the update bars nothing that the present
netlists use.

The updated copy
----------------

``make kit`` builds the copy and rebuilds it only when the script or the
installed Liberty, ``setRC.tcl``, ``rcx_patterns.rules`` or ``config.mk``
change. Every file that needs no change is a link into the installed tree.

=================================== ================================================================
File in ``build/kit/asap7``         Change
=================================== ================================================================
``lib/NLDM``, 21 Liberty files      ``dont_use : true;`` on each barred cell: the INVBUF library of
                                    every Vt and corner (5 cells), the SLVT sequential library
                                    (33 cells) and the SLVT multi-bit libraries (3 cells each)
``setRC.tcl``                       ``set_layer_rc -capacitance`` of M1 to M5 times 1.12
``rcx_patterns.rules``              Coupling and fringe columns of every Metal 1 to 5 table (over,
                                    under, over-under and diagonal) times 1.12, 1,400 rows
``config.mk``                       The 57 cells added to ``DONT_USE_CELLS``
``MANIFEST.txt``                    Every change, with counts
=================================== ================================================================

Beside the copy, ``build/kit/banned_cells.txt`` lists the barred cells with
their reason, and ``build/kit/dont_use.mk`` gives ``KIT_BANNED_CELLS``,
``KIT_DONT_USE_CELLS`` (the platform's own list plus the barred cells) and
the paths of the copy's rules and ``setRC.tcl``. Our Makefile hands ORFS
its own ``DONT_USE_CELLS``, so an ECO run adds ``$(KIT_BANNED_CELLS)`` to
that list.

M1 in ``setRC.tcl`` is a placeholder of 1e-10 in the kit, so scaling it
changes nothing. ``set_wire_rc``, the layer average used before global
routing, is left as it is, because it also covers M6 and M7.

The script fails when a file it must change has nothing to change in it:
one of the five named inverters missing in a Vt or corner, no SLVT
sequential cell at a corner, no ``set_layer_rc`` capacitance for one of
M1 to M5, or no rule rows scaled for one of Metal 1 to 5.

Using the copy
--------------

A sign-off configuration for the ECO names the copy's Liberty files in
``lib`` and its rules in ``rcx`` of each ``[[corner]]``, and adds a
``[frozen]`` section with the routed databases as its start. The ECO's own
flow scripts must source the copy's ``setRC.tcl`` and extract with the
copy's rules in place of the platform's.

``make kit-banned`` lists every instance of a barred cell in the final
netlists of both levels with ``scripts/check_banned.py``, which also reads
odb databases through OpenROAD. It fails on any barred instance and on an
input that it cannot read. On the frozen levels' final netlists it finds
none among 25,775 pipe instances and 21,469 top instances.

``make kit-selftest`` shows each script failing once: ``check_banned.py`` on
a three-cell netlist with one SLVT flop and on an empty netlist,
``kit_update.py`` on platforms without the M1 to M5 layer RC, without
Metal 3 rules and without ``INVxp67`` in one library, and
``kit_margins.py`` given the installed rules as the updated ones.

Margins under the updated kit
-----------------------------

``scripts/kit_margins.py`` times the flat slice (four pipes and the top)
with the same routed databases in both kits. Both levels are extracted
twice with ``scripts/extract_spef.tcl``, once with the installed rules and
once with the copy's. The sessions are those of the flat timing check, at
SS and FF in functional mode, and the updated kit's sessions read the
copy's Liberty. The script stops unless the updated rules raise each
level's wire capacitance by between 0.2% and 12%.

On the routed pipe and top of the frozen levels in the release run of
commit 1906260, the pipe's wire capacitance rose from 32.36 pF to 36.23 pF
(12.0%) and the top's from 92.64 pF to 102.31 pF (10.4%). Slack in ps,
setup at SS and hold at FF (``make kit-margins``):

======================================== ====== ========= ======= ======
Paths                                    Check  Installed Updated Change
======================================== ====== ========= ======= ======
List return into the pipes               setup  +184.5    +165.2  -19.3
Requests to the arbiter                  setup  +400.3    +395.6  -4.7
Segment select (E3 registers)            setup  +235.2    +216.6  -18.6
Segment unit, other registers            setup  +229.1    +200.2  -28.9
Other paths (policy SRAM address)        setup  +38.4     -5.0    -43.4
List return into the pipes               hold   +61.2     +65.0   +3.8
Requests to the arbiter                  hold   +56.7     +61.0   +4.3
Segment select (E3 registers)            hold   +11.2     +11.6   +0.4
Segment unit, other registers            hold   +9.2      +10.0   +0.8
Other paths (an arbiter shift path)      hold   +5.6      +6.4    +0.8
======================================== ====== ========= ======= ======

The core clock's late insertion at SS went from 533.2 ps to 549.9 ps,
inside the 595 ps cap, and its skew from 82.4 ps to 85.1 ps. One path
misses before the ECO, the policy SRAM's address from the arbiter's queue
(-5.0 ps), and the ECO's repair starts there. In the build before the
release run, with the requests' hold uncertainty not yet in the top's
flow SDC, the same table read -37.0 ps on that path and -19.3 ps of hold
on the requests.

The ECO
-------

Both levels were moved to the updated kit by the scripted ECO of
``flow/eco`` ("srh_pipe: kit-update ECO" and "srh_slice: kit-update ECO"
in ``runs/``, and "Release run of 251a29e"). In the second release run
the pipe changed 1 of 27,322 cells (0.00%) and the slice 39 of 24,950
(0.16%), all added, with no barred cell left, and outlines, pins, pin
order and SRAM places unchanged. Flat, with the updated kit's Liberty and
extraction, the ECO'd slice meets setup (+23.5 ps at SS) and hold (+10.0
ps at FF) in both modes, with 534.1 ps of insertion and 68.1 ps of skew.
Its sign-off passed (``SIGNOFF PASS srh_slice_eco``, 30 passed), with
setup +23.9 ps, hold +13.2 ps and a worst slew of 135.6 ps against 150 ps.
In the first release run the slice's ECO sign-off had missed slew
at two pins of a net that the ECO's hold repair had made ("Release run of
1906260", ECO of the slice). The ECO now estimates every net from the
placement after its repairs and runs ``repair_design`` again with a 30%
margin.

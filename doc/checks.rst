Cremona-SRH own checks
======================

The sign-off command covers timing, layout, the bench and equivalence, but
three properties that the specification asks for are measured by short
scripts of our own. They are the four-state reset check, the scan flush and
the SLVT share. Each script prints one last line that starts with its name
and PASS or FAIL, and exits with a non-zero status on a failure or when it
cannot run. Every run folder is under ``build/checks/``.

============================== ================================================ ==========================================
Script                         Checks                                           Reads
============================== ================================================ ==========================================
``scripts/reset_x_check.py``   No control output of ``srh_slice`` is unknown    The RTL of ``design.json``, or netlists
                               after both resets
``scripts/scan_flush.py``      Every scan chain shifts by exactly its length    A stitched netlist or database
``scripts/slvt_share.py``      SLVT is at most 25% of cells at every level      The pipe's and the top's database or netlist
============================== ================================================ ==========================================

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
``scan_out``                                            Known, every ``clk`` cycle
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

Run it on the RTL, or on the synthesized netlists of the top and the pipe
(the top's netlist holds ``srh_pipe`` as a black box, so both are given):

.. code-block:: sh

   python3 scripts/reset_x_check.py
   python3 scripts/reset_x_check.py --netlist build/srh_slice/1_synth.v build/srh_pipe/1_synth.v

``--idle``, ``--drain``, ``--reset-ns`` and ``--ring-phase-ps`` change the
run, and ``--rtl`` replaces the file list of ``design.json``. The logs are in
``build/checks/reset_x/rtl/`` or ``gate/``.

For a netlist the script writes ASAP7 cell models into the run folder. They
are the kit's RVT Verilog models, copied once for each of the ``_R``, ``_L``
and ``_SL`` suffixes, because the kit ships RVT models only. The copy also
puts 10 ps on every flop and latch output. The netlist has no delays, and
without them a flop behind a clock gate would take the new value of an
ungated flop at the same edge.

The check passes only when the bench prints ``RESET_X PASS``, that is when
no rule above failed and all traffic was answered. A compile error or a
simulation that stops early fails.

====================================================== =============== ==================================================== =====================
Design                                                 Cycles checked  Result                                               Run time
====================================================== =============== ==================================================== =====================
RTL                                                    555 clk, 138    PASS                                                 0.7 s
                                                       ring_clk
Synthesized netlists of the top and the pipe           555, 138        PASS                                                 11 s compile, 13 s run
RTL copy, ``valid[0]`` of ``srh_pipe_ctrl`` not reset  860, 215        FAIL, ``hdrN_ready`` unknown from 38.25 ns            1.2 s
Netlist copy, ``last_grant[0]`` of the arbiter         860, 215        FAIL, ``hdrN_ready`` and ``rwN_valid`` unknown from   12 s compile, 71 s run
holding its power-up value                                             341.25 ns, once headers are offered
====================================================== =============== ==================================================== =====================

Note that a flop without a reset is not always seen at gate level. The same
``valid[0]`` flop with its reset gate removed from the pipe netlist passed,
because there its next-state logic loads 0 in the first reset cycle (stage
1 is empty, so the unknown valid moves on). The RTL expression keeps it
unknown, which is why the RTL copy failed.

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
input, or that it does not shift.

.. code-block:: sh

   python3 scripts/scan_flush.py --netlist PIPE.odb
   python3 scripts/scan_flush.py --netlist TOP.odb PIPE.odb

Note that OpenROAD writes an instance and a net with the same name for the
scan tie cells, which Verilog forbids. The script renames such instances in
a copy and says how many.

Before the flow stitched its chains, the script was tested on netlists built
for the purpose and not kept. The small one has four chains of 3 to 6 real
``SDFHx1`` flops, with a clock gate, buffers, inverters in the chain and
functional logic on D and QN. The large ones are the placed pipe and top
netlists, stitched by file order. ``--chains`` also compares the traced
lengths with the stitcher's report (``build/srh_pipe/reports/scan_chains.txt``).

======================================================== ====== ====== ============================================================ ==========
Input                                                    Chains Flops  Result                                                       Run time
======================================================== ====== ====== ============================================================ ==========
Small test netlist                                       4      18     PASS                                                         1 s
Same, SI of one flop tied low                            4      18     FAIL, chain 1 broken after ``c1_f1``                         1 s
Same, one flop without a clock                           4      18     FAIL, chain 0 does not shift                                 1 s
Same, one flop on the falling edge                       4      18     FAIL, chain 3 follows after 5 cycles, netlist gives 6         1 s
Same, SE of one flop tied low                            4      18     FAIL, SE of ``c2_f1`` not driven by ``scan_en``              1 s
Same, report giving chain 3 seven flops                  4      18     FAIL, 6 flops traced, 7 in the report                        1 s
Placed pipe before stitching                             8      7,827  FAIL, every chain broken at ``scan_in``                      6 s
Placed pipe netlist, stitched by file order              8      7,827  PASS                                                         155 s
Placed top and pipe netlists, stitched by file order     35     32,816 PASS                                                         832 s
Stitched pipe (``3_place.odb``) with ``scan_chains.txt`` 8      7,827  PASS, lengths 979 (3 chains) and 978 (5), as reported        181 s
Stitched top and pipe (both ``3_place.odb``)             35     32,859 PASS, top chains of 679, 679 and 193 flops                   768 s
======================================================== ====== ====== ============================================================ ==========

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

.. code-block:: sh

   python3 scripts/slvt_share.py
   python3 scripts/slvt_share.py build/srh_pipe/1_synth.v build/srh_slice/1_synth.v

Without arguments it reads ``build/srh_pipe/3_place.odb`` and
``build/srh_slice/3_place.odb``. Figures from the stitched placement:

==================================== ======== ======== ======== ======== ===========
Level                                Cells    LVT      RVT      SLVT     SLVT share
==================================== ======== ======== ======== ======== ===========
``srh_pipe``                         19,412   8,142    10,951   319      1.64%
``srh_slice``, own cells             14,457   9,651    3,886    920      6.36%
``srh_slice``, with four pipes       92,105   42,219   47,690   2,196    2.38%
==================================== ======== ======== ======== ======== ===========

The taps left out are 1,508 in the pipe and 3,834 in the top. The
synthesized netlists give 3.98% (pipe), 19.43% (top) and 5.20% (slice). A
copy of the pipe netlist with every RVT master renamed to SLVT gives 60.21%
for the pipe and 56.97% for the slice, and the script fails on both rows.

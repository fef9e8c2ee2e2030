Cremona-SRH integration notes
=============================

The slice is delivered as one hard macro, ``srh_slice``, 432.0 x 176.58 um,
which the chip places six times. Its logical ports, their timing and every
table format are in "Cremona-SRH interface". This note covers what the chip
needs to place, supply, clock and test it. Every view below was made for
the updated kit (see Kit update), from the databases of the kit-update ECO.

Views
-----

``make handoff`` writes the hand-off set into ``build/handoff/`` from the
ECO'd databases of both levels, with ``SHA256SUMS`` over every file.

======================================== ==================================================
File                                     Contents
======================================== ==================================================
``srh_slice/srh_slice.lef``              Abstract: outline, pins, obstructions on M1 to M9,
                                         ``VDD`` and ``VSS`` on the M9 straps
``srh_slice/srh_slice.gds``              Layout with the four pipes inside. The SRAM cells
                                         are the kit's fakeram abstracts and hold no layout
``srh_slice/srh_slice.v``                Netlist of the top and of ``srh_pipe``
``srh_slice/srh_slice_SS.lib``,          Timing models, one corner each, each written in a
``_TT.lib``, ``_FF.lib``                 session with that corner alone, from the
                                         functional constraints without port drivers,
                                         with the OCV derate in the input checks
``srh_slice/srh_slice_SS_early.lib``,    Early companions of the timing models, for
``_TT_early.lib``, ``_FF_early.lib``     hold: read each with ``read_liberty -min``
                                         beside its corner's model (see Timing models)
``srh_slice/srh_slice.spef``             Extracted wires of the top, with the updated rules
                                         (one model serves every corner)
``srh_slice/srh_slice_func.sdc``,        Constraints of the functional and scan-shift modes
``_shift.sdc``
``srh_pipe/``                            The pipe's GDS, abstract, timing models and their
                                         early companions, netlist, SPEF (for each of its
                                         four instances, ``u_pipe0`` to ``u_pipe3``) and SDCs
``eco_changes.txt``                      Cells that the kit-update ECO changed at each level
======================================== ==================================================

The SDCs source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
sets each port budget against the mean clock arrival at the registers of
this layout. A chip flow without that file must replace those lines with
the latencies that its own timing reports (see Timing models).

Placement and pins
------------------

Header inputs are on the south edge, each bus under the pipe that takes
it, and rewrite outputs on the north edge over their pipe. Ring, clocks,
resets and scan are on the west edge. The east edge has no pin.

===== ======= ======== ===============================================================
Edge  Pins    Layers   Ports
===== ======= ======== ===============================================================
South 3,336   M3, M5   ``hdrN_data`` (768), ``hdrN_meta`` (64), ``hdrN_valid``,
                       ``hdrN_ready`` for N = 0 to 3
North 3,248   M3, M5   ``rwN_data`` (768), ``rwN_adj`` (20), ``rwN_strip`` (12),
                       ``rwN_len`` (7), ``rwN_status`` (4), ``rwN_valid``
West  270     M4, M6   ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,
                       ``ring_in_frame`` (96), ``ring_in_valid``, ``ring_out_frame``
                       (96), ``ring_out_valid``, ``scan_in`` (35), ``scan_out`` (35),
                       ``scan_en``, ``scan_mode``
===== ======= ======== ===============================================================

Signals inside the slice route on M1 to M7, and M8 and M9 carry the
supply, so chip signals should not cross the slice. Each header and
rewrite bus lies over its own pipe, byte *i* of ``hdrN_data`` and of
``rwN_data`` in one column, so the parser and deparser of pipe *N* should
sit south and north of it.

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps, which run north to south in
pairs every 8 um, 2.0 um wide over the SRAM columns and 1.6 um elsewhere.
The static IR-drop limit of 2.5% per rail is split as 0.3% inside a pipe
and 2.2% in the top. Each level's share was judged with feed points on a
40 um lattice of 16 um bumps for each rail:

====== ========= ========= ================
Rail   Pipe      Top       Left to the chip
====== ========= ========= ================
VDD    0.23%     0.64%     1.63%
VSS    0.26%     1.52%     0.72%
====== ========= ========= ================

The drops are the static figures of both ECO sign-offs in the fourth
release run (commit 31d8758), at the rail's worst point, of the 0.7 V
supply.

A chip grid that feeds the straps less densely than that lattice must take
its own drop out of what is left.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``ring_clk`` (250 MHz) are asynchronous to each
other. The chip's clock controller drives the 100 MHz shift clock on
``clk`` and ``ring_clk`` in scan shift, so the slice has no clock mux.
With the updated kit's wires, flat at SS (``make eco-checks`` in the
fourth release run, commit 31d8758):

============ ================ ========= =================
Clock        Insertion (late) Skew      Limit
============ ================ ========= =================
``clk``      514.4 ps         53.1 ps   595 ps and 100 ps
``ring_clk`` 119.5 ps         13.3 ps
============ ================ ========= =================

Insertion counts from the ``clk`` pin to every flop and SRAM clock pin of
the top and of all four pipes, so the chip balances its parser and
deparser registers to that figure.

Both resets are asserted together at power-up. Each must be held low for
at least 32 ns (eight ``ring_clk`` cycles) with both clocks running. The
sequence after release is in "Cremona-SRH interface", Resets. ``rst_n``
and ``ring_rst_n`` reach only the first stage of their synchronizers, with
a bound of one ``clk`` period (1000 ps) from the pin, without clock
latency, and no hold check.

The slice's models carry that bound in each reset's setup constraint
against its related clock, at the period they assume: 1000 ps for
``rst_n`` against ``clk`` and 4000 ps for ``ring_rst_n`` against
``ring_clk`` (Timing models). For an asynchronous reset source, the
chip's SDC must bound the path to each reset pin with ``set_max_delay``
of that period and ``-ignore_clock_latency``, and no hold check:

.. code-block:: tcl

   set_max_delay 1000 -ignore_clock_latency -to [get_pins u_slice/rst_n]
   set_max_delay 4000 -ignore_clock_latency -to [get_pins u_slice/ring_rst_n]
   set_false_path -hold -to [get_pins {u_slice/rst_n u_slice/ring_rst_n}]

OpenSTA then subtracts the model's setup constraint from the bound and
leaves the slice's own 1000 ps less its internal path. With these three
commands on the SS model in a one-instance wrapper, from an input delay of
0, OpenSTA gave 967.25 ps of slack on ``rst_n`` and 962.91 ps on
``ring_rst_n``, the slacks under the slice's own bounds measured inside
it (run record "Reset bounds in the slice's models"). A chip that instead times a reset as a setup check
against the related clock must not credit the clock latency at the
slice's clock pin, which the bound does not allow; its own setup
uncertainty then makes the check pessimistic by that much.

Port budgets
------------

The SDCs give each interface this share of the cycle outside the slice,
counted from the mean clock arrival at the slice's registers. Every
minimum delay is 0, so the slice holds every input against a register
that launches at the clock edge, and every output is held for the chip's
hold check at its own register. The ports are driven by a BUFx4 in the
SDC and loaded with 10 fF. The slew limit is 320 ps on every pin.

============================================ ===== =========================== ===========
Ports                                        Clock Input, max                  Output, max
============================================ ===== =========================== ===========
``hdrN_valid``, ``hdrN_data``, ``hdrN_meta`` clk   450 ps
``hdrN_ready``                               clk                               450 ps
``rwN_*``                                    clk                               400 ps
``ring_in_*``, ``ring_out_*``                ring  2000 ps                     2000 ps
``scan_in``, ``scan_out`` (chains 0 to 33)   clk   450 ps                      400 ps
``scan_in[34]``, ``scan_out[34]``            ring  450 ps                      400 ps
``rst_n``, ``ring_rst_n``                    none  1000 ps to the synchronizer
============================================ ===== =========================== ===========

In shift mode every port has 3000 ps each way of the 10 ns shift cycle.

Timing models
-------------

Each corner has two Liberty models of the slice, written from the routed
slice with its extracted wires and the pipes' own hand-off models inside
(``flow/eco/handoff.tcl`` and ``flow/eco/early_model.tcl``):

* ``srh_slice_<corner>.lib`` is OpenSTA's ``write_timing_model``, with the
  5% OCV derate of the functional SDC added to the input checks. The
  writer sets derates aside, so we time each input from an input delay of
  0 with and without them and add the loss of the port's worst slack to
  its setup and hold. That added up to 38.0 ps of setup at SS
  (``ring_in_frame[78]``).
* The resets' bounds are carried in their setup constraints. Flat timing
  bounds ``rst_n`` and ``ring_rst_n`` with ``set_max_delay 1000
  -ignore_clock_latency`` to their synchronizers' first stage, and the
  writer would time them as setup checks against their clocks instead
  (from 414 ps below the clock edge, because the synchronizers are clocked
  late). Each reset's setup constraint is therefore the related clock's
  period less the slack under the bound, measured with the derates from an
  input delay of 0 and with no clock uncertainty: the period less the
  bound, plus the pin-to-flop delay and the flop's setup. At SS that is
  32.8 ps on ``rst_n`` (period 1000 ps, ``clk``) and 3037.1 ps on
  ``ring_rst_n`` (period 4000 ps, ``ring_clk``), rise; no internal clock
  latency is left in either.
* ``srh_slice_<corner>_early.lib`` is its early companion, for hold. The
  writer keeps one clock-to-output arc a pin, taken from the latest path,
  so a shorter path to the same output is lost. Inside the pipe the
  shortest path to ``hdrN_ready`` passes two gates and the longest six, and
  the early table of ``hdr2_ready`` lies up to 206.1 ps below the late one
  at SS. The companion's clock-to-output tables are the earliest
  arrival at the driver of each output's net, measured at every load of
  the table's index without derate and from an ideal clock edge. In
  OpenSTA, read it after the model with ``read_liberty -min``. Other tools
  take it as the corner's early library.

The pipe's models in ``srh_pipe/`` are made the same way, and the slice's
are written with them.

We timed every port both ways, through the models in a one-instance
wrapper and flat with both netlists and both SPEFs, with the same SDC
(``make handoff-compare``, ``scripts/model_compare.py``). The table gives
the difference between the interface's worst slack through the model and
flat, in ps. A positive difference means the model is optimistic:

=============== ============== ==============
Interface       Setup at SS    Hold at FF
=============== ============== ==============
``hdrN`` inputs -57.9 to -59.2 +5.6 to +6.0
``hdrN_ready``  -33.4 to -34.1 -1.9 to -3.1
``rwN`` outputs -20.0 to -20.6 -6.4 to -7.8
``ring_in_*``   -1.7           +0.6
``ring_out_*``  -6.3           -1.7
``scan_in``     false path     +1.1
``scan_out``    -15.0          -2.0
resets          -20.4          no hold check
=============== ============== ==============

These are from ``make handoff-compare`` in the fourth release run (commit
31d8758), and the resets' row from the same comparison of models written
from that run's databases by the generator that carries the reset bounds
(run record "Reset bounds in the slice's models"); every other figure of
that comparison was the same. Port by port, no input or output is
optimistic by more than the comparison's 10 ps. The resets' models are
pessimistic by 20.4 ps on ``rst_n`` at SS (12.9 ps on ``ring_rst_n``),
because the wrapper's setup check subtracts the 30 ps clock uncertainty,
which the flat bound does not, less the pin's slower driven edge flat.
Models written without the bounds read 3067.4 ps optimistic on
``ring_rst_n``, and the comparison fails them (``make
handoff-selftest``).

The models differ from flat timing in these other ways:

* Setup and hold checks on the inputs are scalar and written at an ideal
  input slew, so they hold only for a fast edge at the pin. With a BUFx4
  driving the pin and 10 fF on each output, flat timing sees 15.4 to
  76.9 ps of input slew at SS, and the figures above include that
  difference.
* Late clock-to-output arcs are pessimistic by up to 34.1 ps on
  ``hdrN_ready`` and 39.2 ps on ``rw1_strip[11]`` at SS, partly because OpenSTA gives the wire to a
  block's output port a delay that flat timing does not see (14.6 ps on
  the pipe's ``hdr_ready`` at FF). The early tables are measured at the
  driver instead, so they err early.
* Clock-to-output tables follow the load from 2.88 to 184.32 fF.

Test
----

The slice has 35 scan chains (eight in each pipe, two core-domain chains
and one ring-domain chain in the top), mapped to ``scan_in`` and
``scan_out`` as "Cremona-SRH interface", Scan chains, gives. ``scan_mode``
holds every SRAM idle, so the SRAMs need their own test. Chains shift with
``scan_en`` and ``scan_mode`` at 1 and invert between some stages, as the
ASAP7 scan flop has only an inverted output. Chain 34 shifts on
``ring_clk``, the others on ``clk``.

Kit update
----------

The views were made for the updated ASAP7 kit: every SLVT flip-flop, latch
and clock gate and every inverter with a fractional drive is barred, and
M1 to M5 capacitance is 12% higher ("Kit update"). Both levels were moved
to it by an ECO on their routed databases, with outlines, pins, pin order
and SRAM placement unchanged:

========== ============== ===== ======= ======= ===== ===========
Level      Cells at start Added Removed Resized Moved Changed
========== ============== ===== ======= ======= ===== ===========
srh_pipe   27,322         1     0       0       0     0.00%
srh_slice  24,907         46    0       1       0     0.19%
========== ============== ===== ======= ======= ===== ===========

Cells are counted without fill, taps included, against the level's routed
database at the start of the ECO (``eco_changes.txt``), under the 8% that
the kit update allows.

No barred cell is left in either level, and the slice of these views
passes its sign-off (``SIGNOFF PASS srh_slice_eco``).

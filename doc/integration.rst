Cremona-SRH integration notes
=============================

The slice is delivered as one hard macro, ``srh_slice``, 432.0 x 176.58 um,
that the chip places six times. Its logical ports, their timing and every
table format are in "Cremona-SRH interface". This note covers what the
chip needs to place, supply, clock and test it.

Views
-----

``make slice-views`` writes the hand-off set into
``build/srh_slice/handoff/`` from the routed databases of both levels.

======================== ===================================================
File                     Contents
======================== ===================================================
``srh_slice.lef``        Abstract: outline, pins, obstructions on M1 to M9
``srh_slice.gds``        Layout with the four pipes inside; the SRAM cells
                         are the kit's fakeram abstracts and hold no layout
``srh_slice.v``          Netlist of the top and of ``srh_pipe``
``srh_slice_SS.lib``,    Timing models, one corner each, written with the
``_TT.lib``, ``_FF.lib`` functional constraints and no port driver
``srh_slice_*.spef``     Extracted wires of the top, one file a corner
``srh_pipe_*.spef``      Extracted wires of the pipe, for each of its four
                         instances (``u_pipe0`` to ``u_pipe3``)
``srh_slice_func.sdc``,  Constraints of the functional and scan-shift modes
``srh_slice_shift.sdc``
======================== ===================================================

The SDCs source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
sets each port budget against the mean clock arrival at the registers of
this layout. A chip flow without that file must replace those lines with
the latencies that its own timing reports.

The timing models give each output pin one clock-to-output arc, taken
from the slow path, so they read hold at the chip's registers more
optimistically than the layout is. For hold at the slice's outputs, time
the chip flat with the netlist and both SPEFs, as the project's own flat
timing does.

The pipe's own timing model, which the slice's flow and sign-off read,
works the same way. Its setup arcs are written at a 150 ps input slew and
its hold arcs at an ideal one, and it carries that 150 ps as the
``max_transition`` of every input pin and 160 fF as the
``max_capacitance`` of every output pin (the port buffer's limit less its
wire inside the pipe). The slice's repair and sign-off hold every pipe
input to that slew, so the model's setup arcs stay valid. Inputs that top
registers launch (``lst_``, ``tw_``, ``rst_n``) have a 20 ps minimum
budget at the pipe, the fastest top register's clock to output at FF,
which the slice's hold check through the model enforces.

Placement and pins
------------------

Header inputs are on the south edge, each bus under the pipe that takes
it, and rewrite outputs on the north edge over their pipe. Ring, clocks,
resets and scan are on the west edge. The slice's own pins use M4 and M6
on the west edge and the pipes' pin layers (M3 and M5) on the north and
south edges. Signals inside the slice route on M1 to M7, and M8 and M9
carry the supply, so chip signals should not cross the slice.

Supply
------

``VDD`` and ``VSS`` are pins on the M9 straps, which run north to south in
pairs every 8 um, 2.0 um wide over the SRAM columns and 1.6 um elsewhere. The
static IR-drop limit of 2.5% per rail is split as 0.3% inside a pipe and
2.2% in the top, and the top's share was judged with feed points on a
40 um lattice of 16 um bumps for each rail. A chip grid that feeds the
straps less densely must take its own drop out of that budget.

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``ring_clk`` (250 MHz) are asynchronous to each
other. The chip's clock controller drives the 100 MHz shift clock on
``clk`` and ``ring_clk`` in scan shift, so the slice has no clock mux.
Insertion delay from ``clk`` is at most 595 ps to every flop and SRAM
and the skew at most 100 ps, so the chip balances its parser and deparser
to the same figure. Both resets are asserted together at power-up and
each is held low for at least 32 ns with both clocks running.

Test
----

The slice has 35 scan chains (eight in each pipe, two core-domain chains
and one ring-domain chain in the top), mapped to ``scan_in`` and
``scan_out`` as "Cremona-SRH interface", Scan chains, gives. ``scan_mode``
holds every SRAM idle, so the SRAMs need their own test. Chains shift with
``scan_en`` and ``scan_mode`` at 1 and invert between some stages, as the
ASAP7 scan flop has only an inverted output.

srh_pipe: clock tree to the budget
==================================

The budget inside the pipe is about 270 ps of insertion at SS and 30 ps of
skew. Insertion below is the midpoint of the early and late arrival at
each sink, so the 5% derate is not in it, and skew is the spread of those
midpoints. All trials built the tree on ``3_place.odb`` with clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``) and the SRAM clock pins
taken off the clock net before the tree.

Stock tree
----------

``clock_tree_synthesis`` with BUFx4, BUFx8 and BUFx12f (LVT), a BUFx12f
root and sink clustering gave::

    corner sinks   count   min_ps   max_ps  mean_ps  skew_ps
    slow   flops    7827    314.2    453.5    434.9    139.3
    fast   flops    7827    173.8    292.6    277.4    118.8

The 225 flops on the free clock sat at 318 ps, the 7,602 behind the 13
clock gates at 427 to 453 ps. Two causes stood out in the clock paths. The
clk port drove the tree's roots over 79 fF of wire with a 331 ps slew
(187 ps to the first buffer), and each ICGx1 drove its branch with a 93 ps
slew, which added a level below it. The builder balanced the free branch
against the gates' clock pins, not against the flops behind them, with 22
delay buffers.

Changes
-------

``cts.tcl`` now places a BUFx16f at the clk pin before the tree, builds
with BUFx12f and BUFx16f, clusters 30 sinks within 60 um, and upsizes every
clock gate to ICGx4 (same pins). Each SRAM gets a leaf buffer of its own
beside its clock pin, fed from the level of the free tree that puts it
nearest the flops' mean (``sram_clock.tcl``): the west bank ended 10.9 ps
after the flops' mean on a leaf's parent net, the east bank 4.9 ps before
it, one level higher.

============================================ ========= ======== ========= =========
Trial                                        SS mean   SS skew  FF mean   FF skew
============================================ ========= ======== ========= =========
Stock                                        434.9 ps  139.3 ps 277.4 ps  118.8 ps
Pin buffer, BUFx12f/16f, 30 sinks in 60 um   286.9 ps  73.3 ps  170.8 ps  61.4 ps
and ICGx4, SRAMs on own leaf buffers         250.1 ps  27.5 ps  154.5 ps  27.8 ps
Flow (4_1_cts, after legalization)           248.4 ps  29.4 ps  153.3 ps  21.6 ps
============================================ ========= ======== ========= =========

The second row still had both SRAMs on one leaf net 36 and 63 um away,
which pulled one flop leaf to 343 ps. The SRAMs' own spread is 23 ps at SS.
With the tree on global-route wires the flops read 257.6 ps and 35.5 ps of
skew at SS; extracted after routing they read 242.0 ps and 38.0 ps (the
figures of the routed run are in ``srh_pipe_route.rst``).

srh_pipe: first full-size placement
===================================

The first run of the pipe's flow (``make pipe-place``, commit 13a33c3,
8 threads) synthesized the pipe with the kit update's banned cells
excluded, swapped every flop for ``SDFHx1_ASAP7_75t_L``, and placed it on an
outline of 84.672 x 129.6 um. Timing is at SS with 5% derates, 10% on the
SRAMs, 30 ps of uncertainty and ideal clocks.

================== =========== ========= ===== ==============
Stage              Utilization WNS       TNS   Overflow
================== =========== ========= ===== ==============
Floorplan          48.1%       +147.1 ps 0
Global placement   47.6%       +85.9 ps  0     0 (16.2% use)
Detailed placement 47.6%       +85.2 ps  0     0 (16.3% use)
================== =========== ========= ===== ==============

The worst path runs from the ``tw_valid`` port (550 ps input budget)
through the register-write decode and a buffer with 32 loads into the
enable of ``u_encap.source[121]``. The cause is the port budget and the
fanout, not logic depth. The worst path between registers,
``u_segment.e3_da_mode[1]`` to ``u_segment.e4_rewrite[139]``, has six gates
and +304.5 ps.

The run decided two things. A placement density of 0.60 gave +84.0 ps but
left the east half above the SRAMs empty, so the flow places at 0.50. And
the pipe needs no RTL change for timing at this stage.

Not checked in this run: hold, the fast corner, the clock tree and scan
chains (the flops' SI and SE were tied low).

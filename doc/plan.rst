Cremona-SRH design plan
=======================

Cremona-SRH is the SRv6 header-editing slice of a carrier router network
processor. The processor carries six slices for 14.4 Tb/s, so one slice
handles 2.4 Tb/s of 64-byte frames, or 3.57 G headers per second. We hash
flows over four identical editing pipes, each taking one header per cycle,
which with 12% headroom sets the core clock at 1.0 GHz at the slow corner
(ASAP7 SS, 0.63 V, 100 C).

The pipe (``srh_pipe``) is hardened once and placed four times. The slice
top (``srh_slice``) holds the shared segment-list store, the policy table,
the round-robin fetch arbiter and the register-ring node that writes every
table. Ports, formats and the outcome of every request are specified in the
Cremona-SRH interface document. This document gives the architecture, the
floorplan, the clocking and the budgets, with the sizes derived.

Levels and units
----------------

================ ============= ==================================================== ==============
Level            Module        Contents                                             Estimate
================ ============= ==================================================== ==============
pipe (partition) ``srh_pipe``  units below, two ``fakeram_256x64``                  24,000 cells
top              ``srh_slice`` shared units, three ``fakeram_256x128``, one 256x64  12,000 cells
================ ============= ==================================================== ==============

Pipe units, in data-flow order:

==================== ==================================================================
Module               Job
==================== ==================================================================
``srh_decode``       IPv6 and SRH field extraction and checks
``srh_sid_table``    local-SID table, 512 x 64 in two banks, with its write port
``srh_segment``      active-segment select, SL and HL decrement, C-SID steps
``srh_encap``        outer IPv6 header and SRH from the returned list
``srh_format``       rewrite header, its length, strip length and status
``srh_pipe_ctrl``    stage valids, the stall, input ready, fetch request, write bubble
==================== ==================================================================

Top units are ``srh_list_store`` (three container banks and the policy
table), ``srh_fetch_arbiter`` (per-pipe request queues, round-robin grant,
return registers) and ``srh_ring_node`` (ring frames, the clock-domain
crossing and the core-side write engine). Every SRAM, clock gate and
synchronizer sits behind a wrapper (``srh_sram_256x64``,
``srh_sram_256x128``, ``srh_clock_gate``, ``srh_sync``).

The package ``srh_pkg`` holds ``CONTAINERS``, the number of 128-bit
containers per list. It sets the list width (64 + 128 x ``CONTAINERS``
bits, 448 at 3) and the number of container banks. Three are planned and
two would be accepted.

Pipeline
--------

Edges are counted from the edge that accepts a header (E0).

===== ==================================================== ==========================
Edge  Pipe stage                                           Top
===== ==================================================== ==========================
E0    input register (south edge)
E1    decode and checks, local-SID read, request register
E2    behavior decode                                      request queue
E3    segment select, SL and HL decrement                  grant and SRAM read
E4    C-SID step and endpoint rewrite                      return register
E5    return register, builder input
E6    builder
E7    builder
E8    formatter
E9    output register, ``rw_valid``
===== ==================================================== ==========================

Every header sends one request to the top when it leaves the input
register, whether it needs a list or not. A request that needs no list is
a null request. Each cycle the arbiter returns the head of every queue whose
head is null, and grants the SRAMs to one queue whose head needs a list,
round-robin. A ring commit takes the SRAM cycle first. Both kinds of return
have the same fixed latency, so a pipe gets at most one return per cycle, in
its own header order. The uncontended latency is 9 cycles, 4 under the
specification's bound of 13.

The stages from the input register to the builder input stall as an
elastic pipeline. A stage advances when the next one is empty or advancing,
and the builder input advances when its return has arrived. Returns come in
header order, no earlier than the aligned time and at most one per cycle,
so a return never arrives before its header reaches the builder input and
the pipe needs no list buffer. Here is the argument in one line: the
return of header *n* + 1 comes at least one cycle after that of header *n*,
and header *n* + 1 is held back only by header *n*, which leaves the builder
input in the cycle after its own return. A queue never holds more requests
than there are stages from the input register to the builder input (six),
so the eight entries never overflow. Stages after the builder input never
stall. The pipe asserts that no return arrives while its return register
still holds one, and the arbiter asserts that no queue overflows.

``hdr_ready`` is the elastic chain's ready, ANDed with the pipe's
registered reset state and with a registered write-slot flag, so it depends
on registers only and is low in every reset cycle. Stage valids and control
flops are clocked by the ungated clock. The clock gates hold only data
registers, and their enables include the reset, so a reset always lands,
even in the middle of a stall.

A local-SID write and a lookup never share an edge. A pending write blocks
the input register from advancing for exactly one edge, decided in the same
cycle from registers, and the write takes that edge. The macro output is
valid only in the cycle after a read, so a stalled stage keeps the read
data in its own register.

The decoder turns every header that the pipe cannot edit correctly into an
exception with no rewrite and a strip length of 0. The rules and their
order are in the interface document. Two of them are worth a word here.
C-SID steps are tested before the segments-left rule, so a C-SID header
with segments-left 0 still advances while the destination address has
C-SIDs left. Segments-left may be Last Entry + 1, because a reduced SRH
(which H.Encaps.Red builds) carries its first segment only in the
destination address.

Encapsulation
-------------

H.Encaps with three containers fills the whole 96-byte rewrite (40 + 8 +
48 bytes) and leaves the original packet behind it with strip 0. We cannot
also rewrite the inner header, because that would need 136 bytes, so the
status has an INNER_HL bit and the deparser decrements the inner hop limit.
At the far end of a tunnel the outer header is not forwarded again, so
decapsulation has no outer hop-limit check.

The encapsulation source address is 128 bits and the table-write bus
carries one 64-bit word, so the high word goes to a shadow register and the
low word loads all 128 bits at once. No header is built with half an old and
half a new address across an update that no core reset interrupts.

List store and ring
-------------------

A list update is atomic. The ring node stages a whole policy (policy word
and containers) from seven ring words and a commit, and the write engine
writes all four top SRAMs in one cycle, so a fetch sees either the old or
the new list. The ring node keeps a mask of the words received for the
staged policy and refuses (REJECTED) a commit with a word missing. This
matters because a BUSY frame, or a core reset in the middle of a policy, can
otherwise leave stale words in the staging registers that a later commit
would write.

The only crossing carries ring writes into the core domain as a four-phase
handshake with held data. The held data register has no reset and is loaded
only when a frame is accepted, so a ring reset in mid-handshake cannot
change data that the core is sampling.

Clocks, resets and modes
------------------------

====== ================== ============ ======== ==================================
Mode   Clock (SDC name)   Port         Period   Notes
====== ================== ============ ======== ==================================
func   ``core_clk``       ``clk``      1.0 ns
func   ``ring_clk``       ``ring_clk`` 4.0 ns   asynchronous to ``core_clk``
shift  ``shift_clk``      ``clk``      10 ns    ``scan_en`` and ``scan_mode`` at 1
shift  ``shift_ring_clk`` ``ring_clk`` 10 ns
====== ================== ============ ======== ==================================

The chip's clock controller drives the shift clock on the functional clock
pins, so the block has no clock mux. Setup uncertainty is 30 ps and hold
uncertainty 10 ps in every mode, with 5% OCV, and the SRAMs (which have a
typical view only) get 10%.

Each domain has one reset synchronizer at the top, which synchronizes
assertion as well as release, because every register is reset
synchronously (no ASAP7 scan flop has an asynchronous reset) and an
asynchronously asserted reset would reach the D inputs in the middle of a
cycle. The synchronized core reset reaches the four pipes, the arbiter and
the write engine through the same number of register stages, so they leave
reset in the same cycle. The ring node sees the core's reset state through
a two-flop synchronizer. The core needs no view of the ring reset, because
the request and the held data stay stable through a ring reset, so a write
that the core has taken always finishes. Both resets are held for at least 32 ns (8 ring
cycles) with both clocks running: four core reset stages take 4 ns, the
ring node's view of the core reset takes at most 4 ring cycles, and the
handshake returns to idle within 4 more.

Synchronizer flops (reset and crossing) are the only non-scan flops, so no
chain can end on a first stage. Clock gates (``ICGx*``) group each stage's
data registers, with the test enable on ``scan_en``. Chains are stitched by
our own odb script, never across clock domains: eight chains per pipe and,
at the top, two core-domain chains and one ring-domain chain.

Floorplan
---------

Pipe. The pipe is a 1:1.6 rectangle (width to height) at 52% final
utilization, where utilization counts standard cells with taps and macros
over the core area, without fill or decap. Headers enter on the south edge
and rewrites leave on the north edge, so the datapath runs south to north
with each byte in a column under its pins. The two SRAMs (16.72 x 42 um)
sit flush with the west and east edges in the southern third, next to the
lookup stage, with their pins facing inward (the west one mirrored). The
north edge also carries ``lst_``, ``req_``, ``tw_`` and the clock pin at
its middle. Pins use M3 and M5 on the north and south edges. Signals route
on M1 to M6. The grid has M1 and M2 rails with M5 and M6 straps, and its M6
straps are the supply pins.

The first estimate was 84 x 134 um: 24,000 cells of about 0.19 um² each
(4,500 um²) plus 1,404 um² of SRAM, over 52%, gives 11,350 um². The outline
is set from the measured area of the routed design (see Sizes): 83.808 x
133.38 um.

Top. The top is 432.0 x 176.58 um (2.45:1, 76,283 um²). The four pipes
stand side by side in R0 on one row, with placement-blocked channels of
4.32 um, well under the specification's 12 um, and a 15 um strip of
logic between the SRAM columns and pipe 0. The common grid of the M1, M3, M5 and M7
tracks and the 0.054 um site is 1.728 um in x, and the row grid with the M6
and M8 tracks gives 8.64 um in y, so the pipe pitch and origins lie on that
grid and every copy's pins sit on the top's tracks. A south band of about
6 um holds the input port buffers. A north band of about 32 um holds the
output buffers and carries the list return, requests, table-write bus,
clock trunk and reset stages. Its east-west wires (448 list bits, 4 return
valids, 40 request bits and 78 table-write bits, 570 in all) use M4 and M6
at about half their tracks (333 of 666 M4 tracks and 250 of 500 M6 tracks in
32 um), because M7 runs north-south and M8 carries power. The return bus
runs east from the return register with no register on the way, because a
mid-band register would double the load over pipes 0 and 1. The four top
SRAMs stand in three columns against the west edge, with pins facing east
to the arbiter, and the ring node and arbiter sit beside them. Ring, clock,
reset and scan pins are on the west edge. The top routes to M7. M7 straps
land on each pipe's M6 pins, and M8 and M9 carry the top grid.

Clock plan
----------

``clk`` enters on the west edge in the north band, runs east to the middle
of the pipe row and splits to the four pipe pins. We budget insertion at SS
as 230 ps from the port to a pipe pin and 270 ps inside a pipe. With the 5%
late derate that is 525 ps, and the kit update's heavier wires add about 8%
to the pipe's tree, which gives about 566 ps against the 595 ps cap. Skew was
first budgeted as 30 ps inside a pipe, 15 ps between pipe pins and 35 ps
between top and pipe registers, with 20 ps of the 100 ps in reserve. The
routed pipes came out at 36.2 ps, 44.0 ps on the 1:1.602 outline and
40.6 ps on the present one, at SS. The split is therefore 45 ps inside a
pipe, 15 ps between pipe pins and 30 ps between top and pipe registers,
which leaves 10 ps in reserve. The trunk joins one driver to one load in
every span, with a repeater at most 150 um apart, and a line of repeaters
ends over each pair of pipes. The delay chains of the top's tree are sized
again on global-route wires, because the placement estimate put the top's
registers within 10 ps of the pipes' where the routed wires put them 30 to
100 ps later. Flat, the slice reads 522.9 ps of insertion and 54.9 ps of
skew at SS, and 537.0 ps and 53.8 ps with the kit update's wires. The kit update's
wires added 1 to 2 ps to the flat skew on the first routed slice. The
top's own registers are balanced to the pipe registers, because they
exchange the list return and requests directly. The SRAM clock pins hang on
the register tree, not on a separate macro tree.

Budgets
-------

Port budgets. The parser's input delay is 450 ps, so the slice has 550 ps
of each input cycle, and the deparser's output delay is 400 ps, so the
slice has 600 ps on output. The top's port buffer and wire take about 60 ps
of each. The pipe's own budgets are therefore an input delay of about
510 ps on ``hdr_``, an output delay of about 510 ps on ``hdr_ready`` and
about 460 ps on ``rw_``. The list return, requests and table-write bus meet
top registers across the north band (up to about 350 um), so the pipe gets
an input delay of about 550 ps on ``lst_`` and ``tw_`` and an output delay
of about 500 ps on ``req_``. These stand in the pipe's sign-off
configuration. The ring has 2.0 ns of its 4 ns each way.

IR drop. The specification allows 2.5% per rail in all, and the levels'
drops add, so we split it as 0.3% inside a pipe (fed at its M6 pins) and
2.2% at the top. The top is fed at an assumed bump array on M9, each rail's
bumps on a 40 um lattice, each bump a 16 um pad, modelled as feed points on
the M9 straps under it. The top SRAMs draw 25 mW in about 62 x 126 um, about
3 W/mm², so the M8 and M9 straps over them are widened. SRAM power is taken
as 4 mW per 256x64 and 7 mW per 256x128.

Kit update
----------

The update bans every SLVT flip-flop, latch and clock gate, and every
inverter with a fractional drive (``INVxp33``, ``INVxp67``,
``CKINVDCx5p33``, ``CKINVDCx6p67``, ``CKINVDCx9p33``) in all three Vts. It
raises M1 to M5 capacitance by 12% in the flow's ``set_layer_rc`` and in the
extraction rules. One script applies it to a copy of the platform outside
the repository. The first sign-off already excludes the banned cells, and
keeps slack on the long top buses for the heavier M4, so the ECO is mainly
timing repair on the heavier wires. The ECO works on the routed databases
with pins, outlines and macros fixed, and must change under 8% of each
level's instances.

The ECO's change count compares each level's final ECO database with its
signed-off database, cell by cell and by instance name. Fill is left out
on both sides, because the ECO removes the fill and places it again. A
cell counts once: as added if its name is only in the final database, as
removed if only in the start, as resized if its master differs, and as
moved if its master is the same but its origin or orientation differs.
The total over the number of cells in the start database (standard cells,
taps and macros) must stay under 8% at each level
(``scripts/eco_changes.py``).

Sizes
-----

The first counts came from the first full-size synthesis and placement
(``make pipe-place`` on commit 13a33c3 and ``make top-place`` on commit
4a94e6a), with taps and the top's port buffers and without the SRAMs:

========== ================ ================ =================
Level      Synthesis cells  Placed cells     First plan
========== ================ ================ =================
pipe       19,940           21,623           24,000
top (own)  6,875            14,498           12,000
all levels 86,635           100,990          108,000
========== ================ ================ =================

The routed and ECO'd design of the fourth release run (commit 31d8758)
has more, by class (``scripts/cell_classes.py`` on the ECO'd databases of
that run; taps and SRAMs included, fill and decap left out). The clock
tree is the clock gates and every buffer or inverter on a clock net; logic
holds the synthesized gates with their inverters and the timing repair's
buffers:

========================== ========== ========== ==================
Class                      Pipe       Top (own)  Slice (4 pipes + top)
========================== ========== ========== ==================
Logic                      11,042     4,858      49,026
Flops                      7,827      1,561      32,869
Clock tree                 383        393        1,925
Port buffers               2,114      6,793      15,249
Hold and delay cells       3,869      4,117      19,593
Repeaters and fanout trees 529        3,262      5,378
Taps                       1,557      3,961      10,189
SRAMs                      2          4          12
Pipe instances                        4          4
Total                      27,323     24,953     134,245
========================== ========== ========== ==================

Against the first plan the slice is 26,245 cells over (134,245 against
108,000). Three classes give most of it. Hold and delay cells are 19,593
(15% of the slice): 3,869 in each pipe and 4,117 at the top, none of
them in the first estimate. At the top, the loads that the hold chains
reach are mostly the input port buffers, then the arbiter's and the
ring's list registers (``lst_list``, ``commit_list``, the queues); in
the pipe, mostly synthesized logic, then the input port buffers of
``hdr_data`` and ``lst_list``. The top's bus and scan repeaters and
fanout trees are 3,262 against none planned.
Port buffers (15,249) and taps (10,189) were in the first estimate. The
planned sizes are therefore corrected to the release run's counts: about
27,300 cells a pipe and 25,000 at the top, about 134,000 for the slice,
of which the hold and delay cells are the first to recover.

========== ================ =================
Level      First plan       Corrected plan
========== ================ =================
pipe       24,000           27,300
top (own)  12,000           25,000
slice      108,000          134,200
========== ================ =================

``CONTAINERS`` stays at 3. The slice lands 6.5% under the planned 108,000
cells with three containers, and two containers would remove 256 bits from
every list return register, list stage and store bank, which takes it
further from the plan. The pipe outline was set from the synthesized area
(see "srh_pipe physical flow", Outline). The first outline, 84.672 x
129.6 um, kept both sides on the 1.728 um and 8.64 um grid and came out at
1:1.53. Only the pipes' origins need the 8.64 um grid, so the height is now
any even number of rows. The second outline, 82.944 x 132.84 um (1:1.602,
11,018 um²), routed at 53.4%, because the port buffers added about 180 um².
The width now steps by 0.864 um, a whole number of sites and of M1, M3 and
M5 tracks, and 83.808 x 133.38 um (97 steps by 494 rows) is 1:1.591 and
11,178 um², under the 11,200 um² goal. With the frozen design's 5,839 um²
of cells, taps and SRAMs it routes at 52.7%.

The sign-off limits set ``cells`` to 24,000 for the pipe and 12,000 for
the top, and the size check bars a synthesized netlist above 1.5 times that
setting.

RTL freeze
----------

The RTL is frozen at commit ecf1309, which brought REPLACE-C-SID to the
RFC 9800 encoding (the index in DA[126:127], C-SID *i* as bytes 4i to 4i + 3
of its container, and a zero C-SID ending the container). In the release
run of commit 75ea93e the bench's eleven runs passed at all four levels,
on the synthesized and the final netlists too, from random and all-ones
starts; lines and branches were 99.73% and 98.83% covered in the pipe and
99.81% and 98.78% in the slice; the mutant bars were met (29 of 30 caught
at each level); and the equivalence of the final netlists with the
synthesized ones was proven. The earlier freeze, at commit e3add07, ended
with two assertion guards, which gate-level runs from power-up states
showed firing before the first reset. A later RTL change needs a reason from a report, a review
finding or a failing test, and its commit names it.

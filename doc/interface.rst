Cremona-SRH interface
=====================

Cremona-SRH edits SRv6 headers for one slice of the network processor. The
slice top, ``srh_slice``, holds four editing pipes (``srh_pipe``) and the
shared segment-list store, policy table, fetch arbiter and register-ring
node. This document gives what is seen at the ports of both levels, the
formats of every table, and the outcome of every request. It is the
reference for the testbench and the Python model in ``model/``.

Conventions
-----------

Window and rewrite bytes are in network order. Byte *i* of a 96-byte bus is
``data[767-8*i -: 8]``, so byte 0 is in the most significant bits. A field
of several bytes is big-endian. A 128-bit address or segment is written
``A[0:127]`` when single bits are named, with bit 0 the most significant
bit (the first bit on the wire). All buses are active high. A transfer on a
valid/ready port happens at a rising edge of ``clk`` at which both are 1.
``hdrN_valid`` may fall, and ``hdrN_data`` and ``hdrN_meta`` may change, in
any cycle before the transfer. Only the values at the transfer edge are
taken.

Top-level ports
---------------

Parser interface, one per pipe (``N`` = 0 to 3), clocked by ``clk``:

==================== ====== ===== ===================================================
Port                 Dir    Width Description
==================== ====== ===== ===================================================
``hdrN_valid``       in     1     A header is offered
``hdrN_data``        in     768   96-byte window that starts at the IPv6 header
``hdrN_meta``        in     64    Metadata from the upstream lookup (see below)
``hdrN_ready``       out    1     The pipe takes the header at this edge if valid
==================== ====== ===== ===================================================

Deparser interface, one per pipe, clocked by ``clk``. It has no ready,
because the deparser takes one header per cycle. The outputs other than
``rwN_valid`` are meaningful only while ``rwN_valid`` is 1, and are 0
otherwise.

==================== ====== ===== ===================================================
Port                 Dir    Width Description
==================== ====== ===== ===================================================
``rwN_valid``        out    1     One result per header, in the pipe's accept order
``rwN_data``         out    768   Rewrite header, ``rwN_len`` bytes from byte 0; later bytes are 0
``rwN_len``          out    7     Rewrite length in bytes, 0 to 96
``rwN_strip``        out    12    Bytes to remove from the start of the packet before the rewrite is prepended, 0 to 2088
``rwN_status``       out    4     Result code (bits 2:0) and inner hop-limit flag (bit 3)
``rwN_adj``          out    20    Adjacency or table number, or the exception reason
==================== ====== ===== ===================================================

The deparser builds the outgoing packet as the ``rwN_len`` rewrite bytes
followed by the original packet without its first ``rwN_strip`` bytes.

Register ring, clocked by ``ring_clk``:

==================== ====== ===== ===================================================
Port                 Dir    Width Description
==================== ====== ===== ===================================================
``ring_in_valid``    in     1     A frame arrives from the previous node
``ring_in_frame``    in     96    The frame
``ring_out_valid``   out    1     A frame leaves to the next node
``ring_out_frame``   out    96    The frame
==================== ====== ===== ===================================================

Clocks, resets and test:

==================== ====== ===== ===================================================
Port                 Dir    Width Description
==================== ====== ===== ===================================================
``clk``              in     1     Core clock, 1.0 GHz; shift clock in scan shift
``ring_clk``         in     1     Ring clock, 250 MHz, asynchronous to ``clk``
``rst_n``            in     1     Core reset, active low, asynchronous to both clocks
``ring_rst_n``       in     1     Ring reset, active low, asynchronous to both clocks
``scan_en``          in     1     Scan shift enable; also the clock gates' test enable
``scan_mode``        in     1     Test mode; blocks every SRAM access while 1
``scan_in``          in     35    Chain inputs (see Scan chains)
``scan_out``         out    35    Chain outputs
==================== ====== ===== ===================================================

In functional mode ``scan_en`` and ``scan_mode`` are 0. In the RTL the scan
outputs are tied low; the chains are stitched in the layout.

Metadata
--------

================ ====== ===================================================
Bits             Name   Meaning
================ ====== ===================================================
``meta[8:0]``    sid    Local-SID table index, used by the endpoint action
``meta[16:9]``   policy Policy number, used by the encapsulating actions
``meta[19:17]``  action 0 transit, 1 endpoint, 2 H.Encaps, 3 H.Encaps.Red, 4 drop, 5 to 7 reserved
``meta[63:20]``         Ignored
================ ====== ===================================================

Result codes
------------

``rwN_status[2:0]``:

===== ============= ==========================================================
Code  Name          Meaning for the deparser
===== ============= ==========================================================
0     FORWARD       Forward by the (new) destination address
1     ADJACENCY     Forward to the adjacency in ``rwN_adj`` (End.X)
2     DECAP         Outer header removed; look up the inner packet in table ``rwN_adj``
3     LOCAL         SRH removed; deliver to the local upper layer
4     DROP          Drop the packet (the drop action)
5     EXCEPTION     Punt the packet unchanged; ``rwN_adj[3:0]`` gives the reason
===== ============= ==========================================================

``rwN_status[3]`` (INNER_HL) is 1 for every successful encapsulating
result, and 0 for every other result, an encapsulating action's exception
included. The
deparser must then decrement the hop limit of the original IPv6 header,
which follows the rewrite unchanged, because the rewrite port cannot carry
both headers.

For DROP and EXCEPTION, ``rwN_len``, ``rwN_strip`` and ``rwN_data`` are 0.
``rwN_adj`` is 0 for FORWARD, LOCAL and DROP, and ``rwN_adj[19:4]`` is 0
for EXCEPTION.

Header fields
-------------

The decoder reads these fields of the window:

============ ========== =====================================================
Bytes        Field      Notes
============ ========== =====================================================
0 (7:4)      Version    Must be 6
0 to 1       TC         Traffic class, bits 3:0 of byte 0 and 7:4 of byte 1
1 to 3       FL         Flow label, 20 bits
4 to 5       PL         Payload length
6            NH         Next header
7            HL         Hop limit
8 to 23      SA         Source address
24 to 39     DA         Destination address
40           SRH.NH     Next header after the SRH
41           HEL        Hdr Ext Len, in 8-byte units beyond the first 8
42           Type       Routing type, 4 for an SRH
43           SL         Segments left
44           LE         Last entry
45           Flags      SRH flags
46 to 47     Tag        SRH tag
48 to 95     Segments   Segment List[0] at 48, [1] at 64, [2] at 80
============ ========== =====================================================

The header has an SRH when NH is 43 and the routing type is 4. Without
one, SL is taken as 0 and the SRH length as 0. With one, the SRH length is
``8 * (HEL + 1)`` bytes.

Transit action
--------------

Checks, in order: a version other than 6 gives exception VERSION, and a
hop limit of 1 or less gives exception HOP_LIMIT. Otherwise the rewrite is
the 40-byte IPv6 header with the hop limit decremented, ``len`` 40,
``strip`` 40, status FORWARD.

Endpoint action
---------------

The local-SID entry at ``meta[8:0]`` selects the behavior.

Local-SID entry, 64 bits:

================ ============ =================================================
Bits             Field        Meaning
================ ============ =================================================
``[2:0]``        behavior     0 invalid, 1 End, 2 End.X, 3 End.DT6, 4 to 7 invalid
``[3]``          PSP          Penultimate segment pop
``[4]``          USP          Ultimate segment pop
``[5]``          USD          Ultimate segment decapsulation
``[6]``          NEXT_CSID    NEXT-C-SID flavor, 16-bit C-SID
``[7]``          REPLACE_CSID REPLACE-C-SID flavor, 32-bit C-SID
``[10:8]``       block        Locator-block length in units of 16 bits (B = 16 * block)
``[13:11]``      node         C-SID length in bytes (locator node plus function)
``[15:14]``      reserved     Ignored
``[35:16]``      adjacency    End.X adjacency, or the End.DT6 and USD lookup table
``[63:36]``      reserved     Ignored
================ ============ =================================================

The entry is invalid, giving exception ENTRY, when the behavior is 0 or 4
to 7, when both C-SID flavors are set, when End.DT6 has any of bits 7:3 set, when
PSP is combined with REPLACE_CSID, when NEXT_CSID has a block other than 1
to 6 or a node other than 2, or when REPLACE_CSID has a block other than 1
to 5 or a node other than 4.

C-SID fields of the destination address, with B the block length in bits:

* NEXT-C-SID: the active C-SID is ``DA[B:B+15]`` and the argument is
  ``DA[B+16:127]``.
* REPLACE-C-SID: the active C-SID is ``DA[B:B+31]`` and the C-SID index
  is ``DA[126:127]`` at every block length, as RFC 9800 (Compressed SRv6
  Segment List Encoding), section "REPLACE-C-SID Flavor", encodes it. C-SID
  *i* of a 128-bit container is its bits ``[32*i:32*i+31]``, bit 0 the most
  significant, so C-SID 0 is the container's first four bytes and C-SID 3
  its last four. The C-SID value 0 ends a container.

The endpoint checks and steps are taken in this order. The first that
applies decides the result.

1. A version other than 6 gives exception VERSION.
2. An invalid entry gives exception ENTRY.
3. With an SRH, a Hdr Ext Len below ``2 * (LE + 1)`` gives exception
   SRH_LENGTH.
4. With an SRH, SL above ``LE + 1`` gives exception SEGMENTS_LEFT.
5. With an SRH, a payload length below the SRH length gives exception
   PAYLOAD.
6. The step is chosen:

   a. End.DT6 with SL 0 decapsulates. With SL above 0 it gives exception
      NOT_LAST.
   b. NEXT_CSID with a non-zero argument shifts the C-SIDs (SHIFT).
   c. REPLACE_CSID with a non-zero index takes C-SID (index - 1) of the
      current container, Segment List[SL]. It needs an SRH (else exception
      NO_SRH), SL at most LE (else SEGMENTS_LEFT) and SL at most 2 (else
      WINDOW). A non-zero C-SID replaces the active one (REPLACE). A zero
      C-SID ends the container, so the header moves to the next segment
      as a whole SID (NEXT, without the C-SID insert), or with SL 0 goes on
      to step e.
   d. SL above 0 moves to the next segment (NEXT). The new SL is SL - 1,
      and it must be at most 2 (else WINDOW), because Segment List[3] and
      later lie outside the window.
   e. With SL 0, USD decapsulates, and otherwise USP with an SRH pops the
      SRH (POP_USP). USD wins when both are set. Otherwise the header gives
      exception LAST_SEGMENT.

   A decapsulation needs an inner IPv6 packet: SRH.NH with an SRH, or NH
   without one, must be 41, else exception INNER.
7. A step that forwards the outer header (SHIFT, REPLACE, NEXT and PSP)
   gives exception HOP_LIMIT when the hop limit is 1 or less.
   Decapsulation and POP_USP do not forward the outer header, so they have
   no hop-limit check.

Note that the C-SID tests come before the segments-left test, so a C-SID
header with SL 0 still advances while C-SIDs remain: a non-zero argument
for NEXT_CSID, or for REPLACE_CSID a non-zero index whose C-SID (index -
1) of Segment List[0] is not 0. Note also that SL may equal LE + 1. A reduced SRH, as built by
H.Encaps.Red, carries the first segment only in the destination address.

Results of the steps. HL' is the hop limit less 1, and every rewrite is
the IPv6 header with the listed changes:

========== ======================================================= ==== ============== ============
Step       Rewrite                                                 len  strip          status
========== ======================================================= ==== ============== ============
SHIFT      DA[B:111] = DA[B+16:127], DA[112:127] = 0, HL'           40   40             FORWARD or ADJACENCY
REPLACE    DA[B:B+31] = C-SID (index - 1) of Segment List[SL],      40   40             FORWARD or ADJACENCY
           DA[126:127] = index - 1, HL'
NEXT       DA = Segment List[SL - 1], HL', then the 8 SRH bytes     48   48             FORWARD or ADJACENCY
           with SL decremented
NEXT, PSP  As NEXT when the new SL is 0, but NH = SRH.NH,           40   40 + SRH len   FORWARD or ADJACENCY
           PL = PL - SRH length, no SRH bytes
POP_USP    NH = SRH.NH, PL = PL - SRH length                        40   40 + SRH len   LOCAL
DECAP      none                                                    0    40 + SRH len   DECAP
========== ======================================================= ==== ============== ============

For NEXT with REPLACE_CSID and index 0, the new destination address is
not the whole segment. It keeps the block and the bits after the C-SID,
takes C-SID 3 (the last four bytes) of Segment List[SL - 1] and sets
``DA[126:127]`` to 3. After a zero C-SID the new destination address is
Segment List[SL - 1] whole.

An example with block 1: DA ``4b7d:3639::1`` (index 1), SL 1, Segment
List[1] ``16e0:5398:4444:4444:5555:5555:6666:6666``. REPLACE takes C-SID
0 of Segment List[1] and gives DA ``4b7d:16e0:5398::`` (index 0), SL
still 1, length 40.

The status is ADJACENCY for End.X and FORWARD for End, with ``rwN_adj``
the entry's adjacency field for End.X. For DECAP ``rwN_adj`` is the entry's
adjacency field, which names the lookup table.

Encapsulating actions
---------------------

H.Encaps (action 2) and H.Encaps.Red (action 3) fetch the list of policy
``meta[16:9]`` from the shared store. The whole window is the inner
packet.

Policy word, 64 bits:

================ ========= ======================================================
Bits             Field     Meaning
================ ========= ======================================================
``[1:0]``        count     Number of segments, 1 to 3; 0 is an invalid policy
``[7:2]``        reserved  Ignored
``[15:8]``       hop limit Outer hop limit; 0 takes the pipe's default register
``[23:16]``      flags     SRH flags
``[39:24]``      tag       SRH tag
``[63:40]``      reserved  Ignored
================ ========= ======================================================

Containers 0 to 2 hold segments S1 to S3, where S1 is visited first.

Checks, in order: version other than 6 gives exception VERSION, count 0
gives exception POLICY, an inner hop limit of 1 or less gives exception
HOP_LIMIT, and an outer payload length above 65535 gives exception
PAYLOAD.

The outer IPv6 header has version 6, the inner traffic class and flow
label, payload length ``inner PL + 40 + SRH length``, hop limit from the
policy (or the default register), source address from the pipe's source
register, and destination address S1.

With n the count:

============== ===== =========== ========== ============================= ============ =====
Action         NH    SRH length  SL, LE     Segment List                  len          strip
============== ===== =========== ========== ============================= ============ =====
H.Encaps       43    8 + 16n     n-1, n-1   [i] = S(n-i), i = 0 to n-1    48 + 16n     0
H.Encaps.Red   43    8 + 16(n-1) n-1, n-2   [i] = S(n-i), i = 0 to n-2    48 + 16(n-1) 0
n = 1
H.Encaps.Red   41    none        none       none                          40           0
n = 1
============== ===== =========== ========== ============================= ============ =====

The SRH has SRH.NH 41, HEL ``2 * entries``, type 4, and the policy's flags
and tag. The status is FORWARD with INNER_HL set (8).

Drop and reserved actions
-------------------------

Drop (action 4) gives status DROP, and actions 5 to 7 give exception
ACTION, whatever the header holds. Neither reads a table or checks a field.
The outer hop limit of an encapsulation is sent as the policy or the
default register gives it, and is not checked.

Exception reasons
-----------------

``rwN_adj[3:0]`` for status EXCEPTION:

==== ============== ==============================================================
Code Name           Cause
==== ============== ==============================================================
1    VERSION        IP version is not 6
2    ENTRY          Local-SID entry invalid, or a flavor combination not supported
3    SRH_LENGTH     Hdr Ext Len below 2 * (LE + 1)
4    SEGMENTS_LEFT  SL above LE + 1, or the REPLACE container past LE
5    PAYLOAD        Payload length below the SRH length, or outer payload length over 65535
6    NOT_LAST       End.DT6 with SL above 0
7    NO_SRH         REPLACE-C-SID step without an SRH
8    WINDOW         Active segment outside the 96-byte window
9    LAST_SEGMENT   SL 0 with no C-SID left and no decapsulating flavor
10   INNER          Decapsulation without an inner IPv6 packet
11   HOP_LIMIT      Hop limit of 1 or less on a forwarded header
12   POLICY         Policy count 0
13   ACTION         Reserved action
==== ============== ==============================================================

Pipe throughput, order and latency
----------------------------------

Each pipe accepts one header per cycle and gives one result per accepted
header, in the order in which it accepted them. A header accepted at edge
*t*, when no other pipe contends for the store and no table write is
pending, gives ``rwN_valid`` in the cycle after edge *t* + 9, that is a
latency of 9 cycles. Non-encapsulating headers never wait for the store.
The store returns one list per cycle for the whole slice, so with every
pipe encapsulating on every cycle each pipe gets one list every four
cycles, in round-robin order, and holds ``hdrN_ready`` low in between.

``hdrN_ready`` can be low for one cycle when a local-SID write is pending
in that pipe, because the table write takes the SRAM cycle of the lookup.
A pipe-register write never lowers ``hdrN_ready``. Only a local-SID write
does.

Register ring
-------------

Frame format, 96 bits:

=================== ========= ====================================================
Bits                Field     Meaning
=================== ========= ====================================================
``[95:92]``         hop       Nodes still to pass; 0 addresses this node
``[91:90]``         status    0 REQUEST, 1 ACCEPTED, 2 BUSY, 3 REJECTED
``[89:88]``         reserved  Passed on unchanged
``[87:64]``         address   Register address (below)
``[63:0]``          data      Write data
=================== ========= ====================================================

Every frame with ``ring_in_valid`` leaves on ``ring_out`` one ``ring_clk``
cycle later. A frame with a non-zero hop leaves with hop decremented and is
otherwise unchanged. A frame with hop 0 and status REQUEST is answered by
this node: it leaves with hop 0 and status ACCEPTED, BUSY or REJECTED, and
is otherwise unchanged. A
frame with hop 0 and any other status leaves unchanged. The master retries
BUSY frames. Every frame is a write.

The node answers:

* REJECTED for an unmapped address, whether or not the node is busy.
* BUSY, for every mapped address, while the previous accepted frame is
  still crossing into the core domain, and while the core domain is in reset
  (see Resets). A BUSY frame changes nothing, so a BUSY commit leaves the
  staging mask as it was.
* REJECTED for a commit whose staged policy is incomplete (see List
  store), when the node is not busy.
* ACCEPTED otherwise. The write is then carried out once in the core
  domain. A core reset can make an accepted write happen twice, and a
  second run gives the same result for every write but SOURCE_LOW (see
  Pipe registers).

Address map, ``address[23:0]``:

================== ================== =================================================================
``address[23:20]`` Target             Lower bits
================== ================== =================================================================
0                  List store staging ``[10:3]`` policy, ``[2:0]`` word (below); other bits 0
1 to 4             Pipe 0 to 3        ``[9]`` 0: local-SID entry ``[8:0]``; 1: pipe register ``[1:0]``
7                  All four pipes     as for one pipe
others             Unmapped           Answered REJECTED
================== ================== =================================================================

A pipe address with ``[19:10]`` not 0, a store address with ``[19:11]``
not 0 and a pipe register number 3 are unmapped too. Bits ``[8:2]`` of a
pipe register address are ignored.

Pipe registers:

==== ================== ====================================================
No.  Name               Function
==== ================== ====================================================
0    SOURCE_HIGH        Bits 127:64 of the encapsulation source address, held in a shadow
1    SOURCE_LOW         Bits 63:0; the write loads all 128 bits from the shadow and this word
2    DEFAULT_HOP_LIMIT  ``[7:0]``, the outer hop limit for a policy hop limit of 0
==== ================== ====================================================

A source address update is written high word first, then low word. Headers
built before the low word is written use the whole old address, and headers
built after it the whole new one, so no header carries a mixed address
across an update that no core reset interrupts. The source address, its
shadow and the default hop limit are 0 after a core reset. The master
writes SOURCE_HIGH, SOURCE_LOW and DEFAULT_HOP_LIMIT again after every core
reset, high word first, because until then the source address can be 0 or
{0, low word}. For example, a SOURCE_LOW answered ACCEPTED in the first
cycles of a core reset is carried out again after it, on a cleared shadow.
Local-SID entries and
store contents keep their values through every reset, and are unknown at
power-up.

List store
----------

A policy is written to the store as seven words, then a commit:

==== ===========================================
Word Contents
==== ===========================================
0    Policy word
1    Container 0 bits 127:64
2    Container 0 bits 63:0
3    Container 1 bits 127:64
4    Container 1 bits 63:0
5    Container 2 bits 127:64
6    Container 2 bits 63:0
7    Commit (data ignored)
==== ===========================================

The ring node keeps the number of the policy being staged and a mask of
the words received for it. A word for another policy restarts the staging
with that policy and that word alone. A commit of the staged policy with
all seven words received writes the policy word and the three containers
in one core cycle, so a fetch sees either the old or the new list, never a
mix. A commit of any other policy, or with words missing, is REJECTED,
and the master must then resend all seven words. Every commit, accepted or
rejected, clears the mask. A core reset and a ring reset clear the mask.

Where requests meet
-------------------

=============================================== =================================================================
Case                                            Outcome
=============================================== =================================================================
Ring write and lookup of the same local-SID     A header that leaves the pipe's input register at or before the
entry                                           write's edge reads the old entry, a later one the new entry. The
                                                write lands at most 48 core cycles after the node answers the frame
                                                ACCEPTED (or, for a frame accepted before the node saw a core reset,
                                                at most 48 core cycles after that reset ends), and never before the
                                                frame reaches the node, so headers accepted in that window may see
                                                either (the order is free).
Store commit and fetch of the same policy       The fetch returns the whole old or the whole new list. The commit
                                                takes the SRAM cycle before any fetch of that cycle. The window in
                                                which either is seen is the same as for local-SID writes.
Two pipes fetching lists in one cycle           Round-robin grant: the pipe after the last granted pipe wins; the
                                                other waits. After a core reset, pipe 3 counts as the last granted
                                                pipe.
                                                Each pipe's results stay in its own accept order.
Null and list returns of several pipes          Every pipe whose next request needs no list gets its return in the
                                                same cycle; the store grants one list per cycle.
Write to a pipe register while encapsulating    A header uses the register values at the edge at which it enters
                                                the builder; the source address changes only as a whole. The write
                                                lands in the same window as a local-SID write, at most 48 core
                                                cycles after the node answers ACCEPTED and never before the frame
                                                reaches the node.
Frame for a domain in reset                     BUSY (see Resets), except for the first cycles of a core reset.
Frames while the ring domain is in reset        Dropped: ``ring_out_valid`` is 0, and the master resends frames
                                                that do not come back.
=============================================== =================================================================

Resets
------

Both resets are synchronized in their own domain before any logic uses
them, in assertion and in release. The ring node sees the core's reset
state through a two-flop synchronizer in the ring domain. The core domain
needs no view of the ring reset, because the held request and data stay
stable through a ring reset and the core finishes any write it has taken.
Every register is reset synchronously.

``rst_n`` (core reset). Let edge *k* be the first ``clk`` edge that
samples ``rst_n`` low, and edge *j* the first that samples it high again.
Two synchronizer stages and one distribution stage at the top, and one
stage in each pipe, put the core logic in reset at edges *k* + 4 to *j* + 3:
every register that has a reset takes its reset value at those edges.
``hdrN_ready`` is 0 in every cycle from the one after edge *k* + 3 to the one
after edge *j* + 2, and may be 1 from the cycle after edge *j* + 3, so the
first header can be accepted at edge *j* + 4. ``rwN_valid`` is 0 from the
cycle after edge *k* + 4 to the cycle after edge *j* + 3. Headers in flight
are discarded, and the fetch queues are emptied. Pipe registers and the
staging mask are cleared. The ring node answers BUSY from at most 4
``ring_clk`` cycles after edge *k* until at most 4 ``ring_clk`` cycles after
edge *j* + 3. A frame that the node accepted before it saw the core reset is
carried out after the core reset ends.

``ring_rst_n`` (ring reset). Let ring edge *k* be the first ``ring_clk``
edge that samples it low, and *j* the first that samples it high. Two
synchronizer stages and one reset stage put the ring node in reset at ring
edges *k* + 3 to *j* + 2. A frame sampled at one of those edges is dropped,
frames held in the node are dropped, and ``ring_out_valid`` is 0 from the
cycle after ring edge *k* + 3 to the cycle after *j* + 2. A write already
handed to the core domain is still carried out. After the reset the node
answers BUSY until the crossing has returned to idle. A ring reset has no
other effect on the core domain.

Minimum length. Each reset must be held low for at least 32 ns (8
``ring_clk`` cycles) with both clocks running. This covers the core's four
reset stages, the ring node's view of the core reset (at most 4 ring
cycles) and the return of the crossing's handshake to idle (at most 4 ring
cycles).

Both resets together. At power-up both resets must be asserted together,
because the crossing's state is known only once both domains are reset.
When both resets overlap, at most one write can be lost, the one held in
the crossing. The master then resends the last frame answered ACCEPTED
before the resets overlapped, and writes the pipe registers again.

A transfer in the first cycle after a reset ends is taken normally: a
header offered in the cycle after edge *j* + 3 is accepted at edge *j* + 4,
and a ring frame sampled at ring edge *j* + 3 is answered (BUSY until the
crossing is idle).

Scan chains
-----------

``scan_in[8p+c]`` and ``scan_out[8p+c]`` serve chain *c* (0 to 7) of pipe *p*
(0 to 3). ``scan_in[33:32]`` and ``scan_out[33:32]`` are the top's two
core-domain chains and ``scan_in[34]``, ``scan_out[34]`` its ring-domain chain.
Chains shift on the rising edge of the shift clock with ``scan_en`` at 1 and
``scan_mode`` at 1. The ASAP7 scan flop has only an inverted output, so a
chain inverts between some of its stages. The pattern seen at ``scan_out``
after shifting follows from the number of inversions, which the flush test
reads from the stitched netlist. Synchronizer flops are not on any chain.

Pipe ports
----------

The pipe keeps the top's parser and deparser ports under the prefixes
``hdr_`` and ``rw_`` and adds these. All are clocked by ``clk``.

===================== ====== ===== ===================================================
Port                  Dir    Width Description
===================== ====== ===== ===================================================
``rst_n``             in     1     Synchronous reset, active low, from the top's reset stage
``req_valid``         out    1     One request per header, when it leaves the input register
``req_list``          out    1     1: the header needs a list; 0: a null request
``req_policy``        out    8     Policy number of a list request
``lst_valid``         in     1     The return of this pipe's oldest request
``lst_list``          in     448   The list: policy word in 447:384, containers 0, 1, 2 below
``tw_valid``          in     1     Table write for this pipe, one cycle
``tw_addr``           in     10    ``[9]`` 0: local-SID entry ``[8:0]``; 1: register ``[1:0]``
``tw_data``           in     64    Write data
``scan_en``           in     1     As at the top
``scan_mode``         in     1     As at the top
``scan_in``           in     8     Chain inputs
``scan_out``          out    8     Chain outputs
===================== ====== ===== ===================================================

A request is sent exactly once per accepted header, whatever its action.
The top returns every request with the same fixed latency when
uncontended: a request registered at edge *r* gives ``lst_valid`` in the
cycle after edge *r* + 3. Returns come in request order, at most one per
cycle. A list return is later than that when the store is granted to
another pipe or to a commit. ``lst_list`` is shared by the four pipes and is
meaningful only for a list return.

The pipe's ``rst_n`` is one register stage from the top's reset
synchronizer. Inside the pipe it is registered once more; that register
holds ``hdr_ready`` low and resets every stage. The pipe's ``rst_n`` has
the same edge timing at all four pipes, the fetch arbiter and the ring
node's write engine, so they leave reset in the same cycle.

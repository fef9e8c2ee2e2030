Design review
=============

The architecture was reviewed before design work against the requirements
alone, with concrete cases meant to break it. A second reading of the architecture against the
requirements added cases R2-1 to R2-6. Each row gives the failing case, its
severity, the fix now in the design, and the test or run that covers it.
The last column says whether that test or run has passed yet, on the
frozen RTL (commit e3add07), the whole sign-off runs of both levels and
of both levels after the kit-update ECO, and the own checks of the
frozen and the ECO'd slice ("srh_pipe: outline at 1:1.6, port buffers on
every port", "srh_slice: rebuilt on the 1:1.6 pipe", "srh_pipe:
kit-update ECO" and "srh_slice: kit-update ECO" in ``runs/``, last
sections). "Partly" means that part of the coverage has passed. DR-3's
gate-level runs pass from three random starts and from all ones on the
synthesized and final netlists of both levels. DR-4 passes at both levels
(pipe 0.258%, top 0.74% VDD and 1.52% VSS after the ECO). DR-5 passes: global routing
cleared without overflow, flat with M4 x 1.12 the list return keeps
+203.6 ps and the requests +490.5 ps on the frozen slice, and under the
updated kit the ECO'd slice keeps +177.4 ps and +474.4 ps. DR-6 passes:
flat insertion 516.1 ps and skew 68.7 ps at SS on the frozen slice, and
530.5 ps and 69.7 ps on the ECO'd slice under the updated kit. DR-11 was
measured: the top has 21,461 cells of its own, 6,832 of them port
buffers, against the 12,000 planned.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - A header offered during a synchronous reset sees ready at 1 (every valid is clear) and is lost; a held ring write leaves on the table-write bus before the pipes leave reset
     - ``hdr_ready`` ANDed with the pipe's registered reset state; the write engine leaves reset with the pipes
     - bench ``core_reset``
     - passed
   * - DR-2
     - serious
     - A return that releases a stall arrives in the cycle a table write was given, so the lookup and the write share an edge
     - a pending write blocks the input register for exactly one edge, decided from registers in the same cycle
     - bench ``table_write``
     - passed
   * - DR-3
     - serious
     - Valid flops behind their stage's clock gate miss a reset in a stall; the queues clear and the pipe waits forever
     - valids and control on the ungated clock; gate enables include the reset
     - bench ``core_reset``, gate-level runs from random starts
     - passed
   * - DR-4
     - serious
     - The top SRAM columns (about 3 W/mm²) exceed a 2.0% IR share
     - 0.3% pipe and 2.2% top; bumps as 16 um pads on a 40 um lattice; wider M8 and M9 straps over the SRAMs
     - sign-off ``ir`` at both levels (pipe and rebuilt top runs)
     - passed
   * - DR-5
     - moderate
     - The north band cannot carry its 570 east-west wires on M6 alone, and a mid-band register doubles the load
     - one east-running return bus, no repeater register, M4 and M6 at half their tracks, slack kept for the kit update's 12% on M4
     - top global-route congestion; ``make checks`` bus_m4, flat with M4 x 1.12
     - passed
   * - DR-6
     - moderate
     - 250 + 300 ps of insertion with the late derate gives 609 ps, over 595; 40 + 20 + 40 ps of skew spends the whole 100 ps
     - 230 + 270 ps; skew split from the measured trees as 45 + 15 + 30 ps with 10 ps in reserve, judged after the kit update
     - ``make checks`` clock_tree, flat insertion and skew; ``make kit-margins``
     - passed
   * - DR-7
     - moderate
     - Resets are seen late across domains, a short pulse can pass unseen, and no minimum lengths were given
     - both resets at least 32 ns with both clocks running; each domain's view of the other through a two-flop synchronizer
     - bench ``reset_min``, ``ring_reset``, ``core_reset``
     - passed
   * - DR-8
     - moderate
     - End with incoming SL 4 needs Segment List[3], outside the window, and a 3:1 select wraps to Segment List[0]
     - exception WINDOW (and the other malformed cases) with no rewrite and strip 0
     - directed cases ``x_*``
     - passed
   * - DR-9
     - minor
     - Stitching by location can end a chain on a handshake synchronizer's first stage
     - every synchronizer flop is non-scan
     - sign-off ``crossings`` after scan
     - passed
   * - DR-10
     - minor
     - An 88 um pipe pitch puts pipes 1 to 3 off the top's tracks
     - pitch and origins on 1.728 um in x and 8.64 um in y
     - ``make checks`` floorplan_top
     - passed
   * - DR-11
     - minor
     - The top's port buffers alone are about 6,500 cells, and four top chains of 1,100 flops would need flops the function lacks
     - top chains follow the real flop count (three); the top's count is measured and the size corrected
     - top final report of the rebuilt top
     - passed
   * - R2-1
     - serious
     - A NEXT-C-SID header with SL 0 and C-SIDs left becomes an exception instead of advancing; REPLACE-C-SID alike
     - C-SID steps are tested before the SL 0 rule
     - directed ``csid_next_sl0``, ``csid_repl_sl0``, ``csid_repl_sl0_nonzero``, ``csid_repl_zero_sl0_usd``
     - passed
   * - R2-2
     - serious
     - A reduced SRH (SL = LE + 1) is rejected at its first endpoint
     - the exception is for SL above LE + 1 only
     - directed case fed from the model's H.Encaps.Red output
     - passed
   * - R2-3
     - serious
     - A BUSY or lost frame, or a core reset in mid-policy, lets a commit write stale words
     - staging mask in the ring node; a commit with a word missing is REJECTED and the master resends the policy
     - bench ``commit``, ``core_reset``
     - passed
   * - R2-4
     - moderate
     - The inner hop limit is never decremented after encapsulation, and decapsulation with outer hop limit 1 is refused
     - INNER_HL status bit for the deparser; no outer hop-limit check on decapsulation
     - directed ``encap_*``, ``decap_hl1``
     - passed
   * - R2-5
     - moderate
     - An asynchronously asserted reset view reaches synchronous logic mid-cycle and only some SRAMs are written
     - assertion and release both pass a two-flop synchronizer in the receiving domain; the minimum length covers the delay
     - bench ``reset_min``
     - passed
   * - R2-6
     - moderate
     - A source address written as two words is half old, half new between the writes
     - high word to a shadow, the low word loads all 128 bits
     - bench ``update``
     - passed

Cases that held
---------------

The reviewers also worked these through and found them holding: one header
per cycle on every pipe with null and list returns aligned at the builder
input; mixed encapsulating and transit traffic under contention, with order
kept; the queue bound; one list per cycle with every pipe encapsulating; the
rewrite and strip widths; pipe area at 52%, with little margin; the pin
counts on every edge; the port budgets; the request and SRAM paths; the ring
budget; the latency; and the list of banned inverters.

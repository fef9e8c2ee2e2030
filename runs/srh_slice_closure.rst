srh_slice: rebuilt on the 1:1.6 pipe
====================================

The top was rebuilt with ``make top-gds slice-views`` (flow of commit
efeeebb) on the signed-off pipe of ``runs/srh_pipe_closure.rst``: a
426.816 x 176.04 um outline (2.42:1), the flow SDC that frees ``scan_en``
and ``scan_mode``, repeater trees on the list return and table writes, the
macro grid halo of 0.27 um, and a 20 ps hold margin at global route. The
stages ran on 8 threads and detailed routing on 12; detailed routing ended
after 11 iterations with one marker left.

Sign-off and own checks
-----------------------

The whole sign-off run (``--record``) and ``make checks`` on this layout:

===================================== ============================================== ========
Check                                 Figures                                        Result
===================================== ============================================== ========
Setup and hold, top with pipe models  every mode and corner met; the rows of the     PASS
                                      first slice now match nothing
Electrical                            1 pin over the pipe model's 150 ps:            FAIL
                                      ``u_pipe2/lst_list[127]``, 156.6 ps at SS
Routing                               1 Metal Spacing marker on M3, VSS and          FAIL
                                      ``net8499`` at (44.721, 119.904) um
Static drop                           VDD 0.59%, VSS 1.51% (top share 2.2%)          PASS
Crossings, equivalence, LVS, bench    as before                                      PASS
List return and requests, M4 x 1.12   list return +173.5 ps into pipe 3 (was         PASS
(flat)                                -179.8 ps), requests +408.8 ps
Flat timing, SS                       setup +29.1 ps, hold +13.0 ps                  PASS
Flat timing, FF                       hold -31.1 ps, 775 endpoints                   FAIL
Flat clock tree, SS                   insertion 585.2 ps, skew 105.8 ps              FAIL
SLVT share                            pipe 1.33%, top 6.04%, slice 2.05%             PASS
Top outline                           2.42:1, channels 3.456 um, origins on grid     PASS
===================================== ============================================== ========

Clock tree on routed wires
--------------------------

The trees met their plan on placement wires and left it on routed ones.
From the top's clock reports:

====================== ========================== ==========================
Figure at SS           After the tree (4_1_cts)   Global route (5_1_grt)
====================== ========================== ==========================
Pipe pins, spread      7.5 ps                     37.5 ps
Pipe pins, mean        280.7 ps                   293.6 ps
Top flops from pipes'  +9.5 ps                    +59.0 ps
====================== ========================== ==========================

Flat, the pipes' flops reach from 500.2 ps (pipe 3) to 531.8 ps (pipe 0)
on average, and the top's flops 563.1 ps, so the top registers are clocked
about 50 ps after the pipes'. That is the flat skew (105.8 ps) and the
flat hold misses at FF, where inputs timed against the mean arrival meet
top and pipe 0 and 1 registers that are clocked late (for example
``scan_in[32]`` to ``u_ring.commit_list[398]``, -31.1 ps, and
``hdr0_data[717]`` into pipe 0, -16.8 ps). The top's own sign-off, with the
pipes as timing models, does not see this, because the models carry each
pipe's internal insertion but not the spread of the routed trunk. On the
first slice the same trees kept 8 ps between the pipe pins.

The new north band holds 2,176 BUFx12f repeaters and the bus trunks, and
the clock trunk runs along the top of the same band. The likely cause is
that the trunk and the register tree's upper levels lost their layers or
took detours there on routed wires; this was not traced to a net. The next
run should route the clock nets first with their non-default rule and
check the trunk's stage delays at global route against the tree's
estimate before detailed routing.

What is left
------------

The single slew miss and the marker are small ECO items on the routed
database. The clock trunk needs a new run from the tree. Insertion is
585.2 ps against 595 ps, and the kit update added 19 ps on the first
slice, so the trunk's margin has to grow as well.

Margins under the kit update
----------------------------

``make kit-margins`` on the same routed databases (extraction with the
installed rules and with the updated copy, whose M1 to M5 capacitance is
x1.12; wire capacitance rose 11.96% in the pipe and 10.36% in the top),
flat, functional mode:

======================================= ======== ========== ========
Figure (ps)                             Kit      Updated    Change
======================================= ======== ========== ========
List return, setup at SS                +183.8   +153.1     -30.7
Requests, setup at SS                   +411.4   +391.2     -20.2
Segment select (E3 registers), setup    +216.0   +196.0     -20.0
Segment unit, other registers, setup    +224.1   +196.4     -27.7
Worst other path, setup at SS           +29.1    -1.0       -30.1
Requests, hold at FF                    +19.6    +16.1      -3.5
Segment select, hold at FF              +8.8     +9.2       +0.4
Worst other path, hold at FF            -31.1    -35.2      -4.1
Flat insertion at SS                    585.2    610.9      +25.7
Flat skew at SS                         105.8    116.9      +11.1
======================================= ======== ========== ========

The buses keep their margin under the update. The clock does not: the
routed trunk already leaves insertion 10 ps under the 595 ps cap, and the
heavier wires take it 16 ps over, so the trunk must be rebuilt with
margin before the ECO. The worst other setup path under the update is a
scan output of pipe 3 (``scan_out[31]``) in functional mode.

Clock trunk traced and rebuilt
------------------------------

A flat hold path into each pipe, expanded stage by stage (``sta`` on the
flat netlists with the top's and the pipes' SPEF, SS), showed the cause.
The last trunk net forked from the middle of the pipe row to both pair
buffers and to the registers' tap, about 200 um with three loads::

     3   42.90   20.16   27.69  135.51 ^ clk_trunk_buffer_3/Y (BUFx16f_ASAP7_75t_L)
                217.99   72.53  208.04 ^ clk_pipes_buffer_0/A (BUFx16f_ASAP7_75t_L)
                150.41   47.59  183.10 ^ clk_pipes_buffer_1/A (BUFx16f_ASAP7_75t_L)
                206.21   62.08  178.98 ^ clk_regs_tap_buffer/A (BUFx16f_ASAP7_75t_L)

The tap sat beside the first pair's buffer, so that side carried more
wire and load, and the tap's output ran another 125 um to the root of the
registers' tree (48 ps). Pipes 0 and 1 were clocked 21 to 31 ps after
pipes 2 and 3.

Every trunk net now joins one driver to one load, with a repeater at most
150 um apart: a line from the trunk's end to the middle of each pair, whose
last buffer drives the pair's two clk pins, and a line of its own from one
trunk net to the registers' tree. The placement estimate still misses the
routed clock wires, so the chains in front of the leaves, the registers'
tree and the SRAM clock buffers are set again on the global route's wires
(``clock_rebalance.tcl``), in a session before repair. A trial on the last
slice's placement (global-route estimate, SS) gave:

========================== ============== ================ =================
Figure (ps)                Old trunk      New trunk        New trunk,
                                                           rebalanced
========================== ============== ================ =================
Pipe pins, spread          37.5           0.4              0.4
Leaves from pipes' flops   \+59.0 (mean)  +30.9 to +97.0   -13.0 to +9.2
SRAM pins from pipes' flops                +28.7 to +83.6   -6.8 to +5.8
========================== ============== ================ =================

Two faults showed in the trial. Rebuilding a chain destroyed nets that an
SRAM buffer or another chain started from, which left pins unclocked, so a
chain's source is now looked up afresh and the SRAM buffers never hang on a
chain's net. Repair in the same session then stopped with ``[ERROR
EST-0104] inconsistent parasitics state``, so the rebalance writes its own
database (``5_0_balanced.odb``) and repair starts from it in a new session.

Rebuilt slice on the 83.808 x 133.38 um pipe
--------------------------------------------

``make top-gds`` (flow of commit 4e71c42) built the slice on the rebuilt
pipe: 432.0 x 176.58 um (2.446:1, 76,283 um²), channels of 4.32 um with a
2.16 um halo. The first placement stopped on end caps in the channels
(``[ERROR DPL-0033]``, ``Placed in rows check failed (2988)``), because the
1.728 um halo left a 0.864 um strip of row in each channel. Detailed
routing ended with no marker.

Clock arrivals at SS from the top's reports (midpoint of early and late):

========================== ============== ================ ================
Figure (ps)                After the tree After rebalance  After repair
                           (placement)    (global route)   (global route)
========================== ============== ================ ================
Pipe pins, spread                         5.0              4.6
Top flops, min to max                     480.8 to 513.5   493.0 to 533.2
Top flops from pipes' flops               -1.4             +5.4
Same at FF                                -15.8            -10.5
SRAM pins                                 482.4 to 499.8   486.4 to 501.0
========================== ============== ================ ================

Whole sign-off (``--record``) and own checks on this slice:

===================================== ============================================== ========
Check                                 Figures                                        Result
===================================== ============================================== ========
Setup and hold, top with pipe models  +43.5 ps setup at SS, +12.7 ps hold            PASS
Electrical, routing, DRC, LVS         the slew pin and the M3 marker of the last     PASS
                                      slice are gone; 0 router markers
Static drop                           VDD 0.72%, VSS 1.52% (top share 2.2%)          PASS
Levels                                the pipe's report says FAIL                    FAIL
Flat timing, SS                       setup +52.3 ps, hold +27.5 ps                  PASS
Flat timing, FF                       hold -3.1 ps on 4 endpoints, the pipe's own    FAIL
                                      SRAM input in each pipe; +7.3 ps at the pipe
                                      pins
Flat clock tree, SS                   insertion 522.9 ps, skew 54.9 ps               PASS
List return, M4 x 1.12 (flat)         worst +56.3 ps                                 PASS
Scan flush, reset, SLVT, floorplans   35 chains, 32,859 flops; top 5.2% SLVT         PASS
===================================== ============================================== ========

The run also failed electrical and routing on the two pending rows of the
last slice, under which nothing fails now; they were removed.

``make kit-margins`` on the same databases (flat, functional mode):

======================================= ======== ========== ========
Figure (ps)                             Kit      Updated    Change
======================================= ======== ========== ========
List return, setup at SS                +212.0   +193.8     -18.2
Requests, setup at SS                   +480.1   +455.6     -24.5
Segment select (E3 registers), setup    +238.6   +219.1     -19.5
Worst other path, setup at SS           +52.3    +21.0      -31.3
Requests, hold at FF                    +7.3     +7.5       +0.2
Worst other path, hold at FF            -3.1     -0.1       +3.0
Flat insertion at SS                    522.9    537.0      +14.0
Flat skew at SS                         54.9     53.8       -1.1
======================================= ======== ========== ========

Not measured or left open: the tree's hold repair added 3,647 hold cells
(788 on the last slice). After the tree the top's flops sat 15.8 ps before
the pipes' at FF while balanced at SS, which puts hold on the list return
into the pipes, and the SRAM clock buffers could not yet move past a
leaf's delay chain. A balance target a few ps late at SS would keep FF
closer; it was not tried.

Rebuilt on the pipe with its hold ECO
-------------------------------------

With the hold ECO in the pipe's chain the pipe's views changed, so the top
was built again from its floorplan (``make top-gds``, flow of commit
4590944). The floorplan came out byte-identical, and placement had been
skipped on that account although it reads the pipe's timing model; its
stamp now hashes the views as the later stages' do.

The run was uneventful until the sign-off. The tree's hold repair added
3,253 hold cells (3,647 before), global-route repair ended at +1.1 ps of
setup with ``RSZ-0064`` (hold not repaired within margin everywhere), and
the router converged to no marker in 28 iterations. The top has 21,461
cells of its own (6,832 port buffers) and 3,961 taps.

The whole sign-off (recorded) fails three items and passes the rest:

====================================== =================================================== ==========
Item                                   Figure                                              Verdict
====================================== =================================================== ==========
Setup, func SS                         -18.6 ps, ``hdr0_valid`` to ``u_pipe0/hdr_valid``   FAIL
Hold, func and shift FF                -2.8 ps, ``u_pipe1/req_policy[0]`` to the arbiter   FAIL
Slew, func and shift SS                150.6 ps at ``u_pipe2/lst_list[401]`` (limit 150)   FAIL
IR drop                                1.52%                                               PASS
DRC, LVS, routing                      no violation                                        PASS
====================================== =================================================== ==========

The setup miss and the hold miss come from the same change. The hold ECO
now leaves the pipe's input paths at zero margin, so the pipe's model asks
the top for the whole hold of ``hdr_valid`` (a 146.5 ps hold arc at SS),
and the top's repair met it with an HB4xp67 on the port net (114.6 ps at
SS), which then costs the setup. The request paths from pipe 1 end at
the arbiter's flops, which are the latest clock sinks of the slice (516.1
ps at SS, flat, against a 467.8 ps mean in the pipes). Through the model
they read -2.8 ps, flat -13.8 ps, because the model derives its early
clock-to-output as 0.95 of the late one: 222 ps at FF for
``req_policy[0]``, where the flat early path from the pipe's clock pin to
its pin buffer takes about 160 ps. The slew miss is one bus input of
pipe 2, 0.6 ps over the model's limit.

``make checks`` on the rebuilt slice:

===================================== ============================================== ========
Check                                 Figure                                         Result
===================================== ============================================== ========
Flat timing, SS                       setup +10.8 ps (``u_ring.commit_valid`` into   PASS
                                      the policy SRAM), hold +30.8 ps
Flat timing, FF                       hold -13.8 ps on 6 request endpoints from      FAIL
                                      pipe 1, both modes
Flat clock tree, SS                   insertion 516.1 ps, skew 68.7 ps               PASS
List return and requests, M4 x 1.12   list return +203.6 ps, requests +490.5 ps,     PASS
                                      hold +52.6 ps
Scan flush, reset, SLVT, floorplans   35 chains, 32,859 flops                        PASS
===================================== ============================================== ========

Both misses are listed in ``signoff/pending``, with the three sign-off
items, and a second whole run (recorded) reads ``SIGNOFF OPEN srh_slice
(not signed off): 27 passed; open: slack, electrical``. The kit-update ECO of the
slice repairs all three sign-off items on its own database (see "srh_slice:
kit-update ECO"). The frozen slice needs a rebuild in which the top's
repair sees the pipe's early clock-to-output as flat timing does, and in
which the ``hdr_`` inputs' hold and setup are balanced before the tree.

The ``hdr0_valid`` miss in detail, from the routed database at FF: the
path holds by +45.1 ps with the HB4xp67 (40.5 ps at FF, 114.6 ps at SS),
so +4.6 ps without it, under the 20 ps margin of the global-route hold
repair. That repair runs without a setup margin, so it sized the cell
against the global-route estimate of setup, and extraction then read the
path 20 ps slower. Without the cell the path would have about 96 ps of
setup at SS. Two changes follow for the next rebuild of the frozen slice,
neither tried yet: the global-route hold repair keeps the route's setup
margin (``repair_timing -hold -setup_margin``), and the top's flow SDC
gives the pipes' clock-to-output arcs an early derate taken from flat
timing, so that the repair sees the requests' early arrival as flat
timing does.

A trial of both changes, on a scratch copy of the frozen slice (not
committed, ``make top-gds`` and ``make checks-step-flat_timing`` there):
global-route repair ended at +6.5 ps of setup (+1.1 ps before) with 1,302
hold cells, the router converged to no marker, and the slice has 21,837
cells of its own. Flat timing passes in both modes, setup +23.0 ps at SS
and hold +8.9 ps at FF (-13.8 ps before), with the list return at
+241.7 ps of setup. Its sign-off was not run.

Both changes were then committed (9d0c789), and the trial's database was
signed off as it stood (``signoff run signoff/srh_slice.toml -j 4`` on the
scratch copy, not recorded): slack and electrical pass with nothing left
under the three pending rows, setup +18.1 ps at SS and hold +8.9 ps at FF
through the pipe's model, and DRC, LVS, routing, clocks, constraints,
bench and mutants pass. Its other failures were of the run, not the
design: a stop meant for another run ended this run's yosys jobs, so the
netlist, gate-level and power checks had no input (yosys ended by signal
15 with no output), the
scratch copy holds no recorded run of the pipe (levels), and its figures
differ from the recorded ones (record). The rows were removed (1906260),
and the slice is rebuilt from its sources by the release run.

srh_pipe: scan chains and the scan enable net
==============================================

The first placements with stitched chains (``make pipe-place``, 8 threads,
SS, ideal clocks) stitched eight chains of 978 or 979 flops after global
placement and connected every SE pin to ``scan_en``. Three things went
wrong before the stage passed again.

Repair in the placement session
-------------------------------

With the stitch in the same session as ``global_placement -timing_driven``,
the following ``repair_design`` stopped at once::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    Error: place.tcl, 26 ORD-2018

The same repair on the written database in a new session ran clean. The
global placement and the stitch now run in ``place_global.tcl``, which
writes ``3_1_place_gp.odb``, and ``place.tcl`` repairs and legalizes it in
a session of its own.

The enable held by case analysis
--------------------------------

The functional SDC holds ``scan_en`` at 0, and ``repair_design`` skips a
constant net, so the 7,840 SE pins were left on one unbuffered net::

    Pin                                    Limit    Slew   Slack
    u_encap.containers[222]$_DFF_P_/SE    320.00 43205.69 -42885.69 (VIOLATED)

The flow now reads ``constraints/srh_pipe_flow.sdc``, which is the
functional SDC with ``scan_en`` and ``scan_mode`` free and timed from the
top like the other inputs. Sign-off still reads the functional and shift
SDCs, which hold both pins.

A chain of buffers instead of a tree
------------------------------------

Freed, the net was buffered by ``repair_design`` as one chain of 30
BUFx16f, each with about 25 SE pins, so the last pins saw the enable
1.6 ns after the port::

    550.0  550.0 v input external delay
     43.1  593.1 v scan_en (in)
     65.7  658.8 v load_slew924/Y (BUFx16f_ASAP7_75t_R)
     ...
                 2152.4   data arrival time            -1235.9 slack

``scan_stitch.tcl`` now builds the enable's tree itself: the loads are
split into strips and clusters of at most 32 by location, each cluster gets
a BUFx4f at its centre, and the buffers are clustered again until the port
drives 32 or fewer. This gave 265 buffers in three levels and about 430 ps
from the port at SS. That still missed a single cycle behind the 550 ps
input budget, so the flow SDC gives both test inputs a multicycle of ten
(the 10 ns shift period) for setup and keeps the hold check.

Results
-------

======================================= ============ ============= ========= ===========
Run                                     WNS          TNS           Failing   Utilization
======================================= ============ ============= ========= ===========
No chains (commit 13a33c3)              +85.2 ps     0             0         47.6%
Chains, scan_en held (repair skips it)  not reached, 43 ns slew on SE
Chains, scan_en free, repair's chain    -1235.9 ps   -4,334,159 ps 6,775     48.1%
Own tree, single cycle                  -64.5 ps     -164,966 ps   5,154     47.5%
Own tree, multicycle of ten             +84.5 ps     0             0         47.5%
======================================= ============ ============= ========= ===========

Routing use at placement stayed at 17.3% with no overflow. The chains'
wire, summed over neighbours, is 1.0 to 1.2 mm a chain. The shift paths
themselves are timed only after the clock tree.

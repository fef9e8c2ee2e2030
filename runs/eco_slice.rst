srh_slice: kit-update ECO
=========================

The ECO ran on the slice rebuilt on the pipe with its hold ECO (the
frozen top of "srh_slice: rebuilt on the 1:1.6 pipe", last section), with
the views of the ECO'd pipe and the updated kit from ``make kit``
(``make eco-top eco-top-gds eco-top-checks ECO_THREADS=6``, flow of commit
aa1282f). It follows the same scripts as the pipe's: extraction with the
kit's rules in a session of its own, repair at SS and FF on that SPEF,
legalization with every unchanged cell locked, incremental global route,
detailed route and fill.

What the update costs the slice
-------------------------------

Under the updated kit, with the ECO'd pipe's models, the slice missed
setup on six endpoints and hold on six::

    == eco_start slack
    SS     setup      -37.0      -102.2
    SS     hold        47.1         0.0
    FF     setup      209.2         0.0
    FF     hold        -9.5       -42.8
    failing endpoints: setup 6, hold 6

The worst setup miss is the policy SRAM's address from
``u_ring.commit_valid`` (-37.0 ps), the slice's worst setup path before
the update as well (+10.8 ps flat). The hold misses are the requests from pipe 1 into the arbiter's
queue, which the frozen slice already missed. The repair

* put a BUFx4 at the 36 pipe inputs whose slew was within 10% of the pipe
  model's 150 ps limit (the worst 151.4 ps at ``u_pipe0/lst_list[153]``),
* swapped nine cells to a faster Vt on the setup paths, and
* added seven hold cells on the request paths,

for 52 of 25,430 cells (0.20%): 43 added, 9 resized, none removed or
moved. No barred cell was in the slice, so none was swapped.

====== ====== ================ ==============
Corner Check  Updated, before  Updated, after
====== ====== ================ ==============
SS     setup  -37.0            +14.7
SS     hold   +47.1            +47.1
FF     setup  +209.2           +209.2
FF     hold   -9.5             +11.0
====== ====== ================ ==============

The figures after the repair are the repair session's own, on the start's
SPEF with the changed nets estimated. 149 nets were routed again (106
had wires). The router converged in 42 minutes at 6 threads (1,438, 88,
69, 11, 8, 8 and 0 violations), with no pin lacking an access point.

Checks
------

``check_banned.py`` finds no barred cell among 21,512 instances,
``eco_changes.py`` 52 of 25,430 cells changed and ``eco_macros.py`` all
eight SRAMs at their start's origin and orientation. ``make eco-checks``
runs the project's own checks on both ECO'd levels with the updated kit's
Liberty and the ECO's extraction:

===================================== ============================================== ========
Check                                 Figure                                         Result
===================================== ============================================== ========
Flat timing, SS                       setup +33.1 ps, hold +32.6 ps (func)           PASS
Flat timing, FF                       setup +220.2 ps, hold +7.3 ps (both modes)     PASS
List return, flat                     setup +177.4 ps at SS, hold +40.5 ps at FF     PASS
Requests, flat                        setup +474.4 ps at SS, hold +7.3 ps at FF      PASS
Segment select, flat                  setup +221.5 ps at SS, hold +11.4 ps at FF     PASS
Flat clock tree, SS                   insertion 530.5 ps, skew 69.7 ps               PASS
SLVT share, floorplans                as before the ECO                              PASS
===================================== ============================================== ========

The frozen slice's flat hold miss on the requests from pipe 1 (-13.8 ps)
is repaired: the hold cells that the repair added through the pipe's
model moved the worst request path to +7.3 ps flat.

Sign-off
--------

``signoff run signoff/srh_slice_eco.toml`` (recorded, with the ECO'd
pipe's sign-off as its level below) reads::

    SIGNOFF PASS srh_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +8.4 ps at SS and hold +11.9 ps at FF through the pipes'
models, IR drop 0.74% on VDD and 1.52% on VSS, no DRC or routing
violation, and the [frozen] logic, pins, pin order and outline
unchanged. Its mutation check passes with one survivor,
``u_ring.engine_rst_n`` stuck at 1 in the ring node's commit logic. The
bench's ``reset_min`` run now commits a policy under both resets on each
side of the edge at which the write engine takes the commit, which
catches it (a mutants-only run of ``srh_slice`` on a scratch copy: 20 of
20 control mutants caught); this run predates that check.

What was not checked
--------------------

The ECO's repair times the pipes through their models, whose early
clock-to-output is about 60 ps later than the flat early path on the
requests, so the hold it adds there is sized against the model, not the
flat figure. Flat timing confirms the result afterwards but does not
steer the repair.

Reset bounds in the slice's models
==================================

Flat timing bounds the two reset inputs with ``set_max_delay 1000
-ignore_clock_latency`` to their synchronizers' first stage ("Cremona-SRH
integration notes", Clocks and resets). ``write_timing_model`` times the
same pins as setup checks against their clocks, so in the fourth release
run (commit 31d8758) the slice's models were optimistic at both resets
and ``make handoff-compare`` failed there (3067.4 ps on ``ring_rst_n`` at
SS), the only miss of the comparison.

The generator now carries the bound (``carry_path_bounds`` in
``flow/eco/early_model.tcl``, commit d063670). For each input with such a
bound in the SDC, it measures the slack under the bound in the session
that wrote the model, with the SDC's derates, from an input delay of 0 and
with the clock uncertainty set to 0, and replaces the input's setup
constraint with the related clock's period less that slack. The
constraint is then the period less the bound plus the pin-to-flop delay
and setup, with no internal clock latency in it.

Run
---

A scratch rebuild of the fourth release run's slice hand-off models with
the generator of commit d063670, on that run's ECO'd databases, the
updated kit and its hand-off pipe models, each corner in a session of its
own (``flow/eco/handoff.tcl`` with ``ECO_VIEW`` SS, TT and FF), 2026-12-27.
The generator's lines at SS::

    carry_path_bounds: rst_n bound 1000 ps, core_clk period 1000.000000 ps, slack under the bound 967.25 ps rise, 974.21 ps fall
    carry_path_bounds: ring_rst_n bound 1000 ps, ring_clk period 4000.000000 ps, slack under the bound 962.91 ps rise, 968.70 ps fall
    carry_path_bounds: ring_rst_n rise setup -43.09823 -> 3037.08527 ps
    carry_path_bounds: ring_rst_n fall setup -48.88793 -> 3031.29553 ps
    carry_path_bounds: rst_n rise setup -414.04514 -> 32.75171 ps
    carry_path_bounds: rst_n fall setup -421.00382 -> 25.79303 ps

At TT the slacks under the bounds were 976.71 and 974.19 ps (rise), at FF
982.51 and 980.90 ps.

``scripts/model_compare.py`` on these models, with the run's netlists and
SPEFs, passed::

    model_compare: PASS, 112 interface figures in 2 sessions, the model nowhere optimistic by more than 10 ps

Its table changed only in the resets' row; every other figure equalled the
release run's to the last digit:

====== ======================= ============= ============ ==========
Corner Port                    Model slack   Flat slack   Difference
====== ======================= ============= ============ ==========
SS     ``rst_n``               455.0 ps      475.4 ps     -20.4 ps
SS     ``ring_rst_n``          831.3 ps      844.2 ps     -12.9 ps
FF     ``rst_n``               634.1 ps      659.4 ps     -25.4 ps
FF     ``ring_rst_n``          889.4 ps      911.5 ps     -22.1 ps
====== ======================= ============= ============ ==========

The models are pessimistic by the 30 ps setup uncertainty that the
wrapper's setup check subtracts and the flat bound does not, less the
slower edge of the driven pin in flat timing.

Fail-once
---------

The same models written with ``HANDOFF_BOUNDS=off`` (the generator's
bounds left out) gave the release run's table again and failed::

    FAIL func SS resets input setup: model optimistic on 2 ports, by up to 3067.4 ps at ring_rst_n
    model_compare: FAIL, 1 miss

``make handoff-selftest`` does this for SS and FF. Run on the release
run's hand-off with the same overrides of the build paths, it printed::

    PASS model_compare_bounds: failed as it must, FAIL func SS resets input setup: model optimistic on 2 ports, by up to 3067.4 ps at ring_rst_n

A chip's bound through the model
--------------------------------

The SS model in the comparison's one-instance wrapper, read by OpenSTA
with the chip-side commands that the integration notes give (input delay
0, ``set_max_delay 1000 -ignore_clock_latency`` to ``u_slice/rst_n``,
``set_max_delay 4000 -ignore_clock_latency`` to ``u_slice/ring_rst_n``),
gave 967.25 ps of slack on ``rst_n`` and 962.91 ps on ``ring_rst_n``, the
slacks under the slice's own bounds::

    4000.00 4000.00   max_delay
    -3037.09  962.91   library setup time
             962.91   data required time

Timed instead as a setup check against ``clk`` at 1000 ps with 30 ps of
uncertainty, ``rst_n`` read 937.25 ps, 30 ps below the bound's slack.

Bench reset_min: a write lost in a core reset
=============================================

The first run of the testbench against the whole RTL (``reset_min``, seed
9) failed, and so did ``core_reset`` with seeds 22 to 24. In ``reset_min``
the frame ``007000120000000000000000`` (all pipes, local-SID entry 0x012
set to 0) was sampled at ring edge 2571 (10284.669 ns) and answered
ACCEPTED, and ``rst_n`` fell 0.30 ns later. From core edge 10660 on, pipe 1
case ``random/12`` (``rnd_next_b3_forward``) still returned FORWARD where
the new entry gives exception ENTRY, so the write never landed.

Cause
-----

The write engine raised ``ack`` in the edge after it took the command from
the crossing. The table write then needed two more edges to reach the
pipe's SRAM (the table-write register at the top, then the pipe's own
write register). A core reset that started in between cleared those
registers, while ``ack`` had already been high long enough for the ring
domain to see it and drop ``req``. Nothing was left to run the write again.

Fix
---

The engine now raises ``ack`` four edges after taking the command, past
the pipes' SRAM write. The pipes leave and enter reset in the same cycle
as the engine, so a reset that cuts a write short also clears the engine's
landing stages, ``ack`` stays low, and the write runs again from the
``req`` that the ring node still holds. Writes are idempotent, so running
one twice is harmless.

Result
------

=================== ============================= ==========================
Run                 Before (commit 3610f54)       After (commit 1103714)
=================== ============================= ==========================
reset_min seed 9    BENCH FAIL, 10 errors          BENCH PASS
core_reset seed 22  BENCH FAIL                     BENCH PASS
seeds 16, 17, 22,   reset_min 16, 17 fail          all pass
23, 24, 31, 32
=================== ============================= ==========================

The bench was built with Verilator in the testbench's own folder, not by
``signoff``. The ten runs of ``design.json`` then also passed under
``signoff run --only bench`` at both levels.

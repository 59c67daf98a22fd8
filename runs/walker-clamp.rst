Age clamp in every partition
============================

The walker in the dispatch (``mtr_top_dispatch.sv``) keeps the 12-bit meter
counter of the age clamp, an idle count and the flag that forces a visit after
1,024 cycles without one (specification, section Age clamp). With its reset
condition inverted (``if (!(!core_rst_n))``), the three registers are held at 0
in every cycle out of reset: every visit goes to meter 0 of ``u_meter0`` and no
visit is ever forced. No meter other than 0 is then clamped, so a meter left
alone for 2^24 ticks would see a wrapped elapsed time. On commit 755b745 every
run of the testbench and the cross-check of every trace passed with this fault,
because no run lets a meter's age pass 2^23: ``test=long_idle`` idles for about
2^18 ticks. A run that idles for 2^23 + 2^22 ticks at ``TICK_SHIFT`` 0, after
which every meter must have been clamped, would take about 9 minutes at the
23,000 cycles a second of ``test=long_idle`` (269,197 cycles in 11.6 s, below). The fault shows elsewhere only as the
workload's throughput, 1.000 instead of 0.999 (no forced visit), which no run
bounds from above.

Test
----

``test=long_idle`` gained a last part. At ``TICK_SHIFT`` 0, about 2^18 cycles
after reset, it writes the run's seven meters (at least one in every partition)
one at a time with Tc = 1000 + meter and Tp = 2000 + meter and keeps each
write's OP_TICK. A CONFIG write to ``TICK_SHIFT`` 8 then moves the tick from
about 2^18 to about 2^10, so every meter's age (tick - last) mod 2^24 jumps to
about 2^24 - 2^18, past the clamp at 2^23. While the block idles, the walker
sends a visit in every cycle in which the next meter's partition has a window
credit, so each meter must be visited and clamped within a few thousand cycles.
Every 4,096 cycles the run reads each meter not yet clamped:

* Tc and Tp must be as written;
* a last tick as written passes while the check waits (its age must lie above
  the clamped range, else the run stops as a bench setup fault);
* any other last tick must lie between 2^23 - 16 and 2^23 + 2^22 + 16 ticks
  before the read's OP_TICK (interface, section Where requests meet);
* every meter must be clamped within 32,768 cycles of the CONFIG write, eight
  walks at one visit a cycle.

The scoreboard and the reference model read a meter across a ``TICK_SHIFT``
change in the same way: Tc and Tp as written, and the last tick as written or
clamped (2^23 - 1,024 to 2^23 + 2^22 + 1,024 ticks before OP_TICK). A
descriptor on such a meter is still a bench setup fault, since the interface
asks software to rewrite every meter after the change. Before, the reference
model reported any read of such a meter as a read of undefined state.

Runs
----

All on the RTL of commit 755b745 with the new testbench, from
``tests/run_bench.sh`` (Verilator, one thread):

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - as committed
     - 12 runs pass (28.4 s in all; ``long_idle`` 11.6 s). The seven meters,
       in partitions 0 to 3, read clamped at the first poll, 4,188 to 4,740
       cycles after the jump, each with a last tick 2^23 + 2 to 2^23 + 12
       ticks before OP_TICK. The cross-check passes on every trace
       (``long_idle``: 938 checks).
   * - walker reset inverted (the fault above)
     - ``long_idle`` FAILS: "7 meters, first 3712, not clamped 32768 cycles
       after the tick jump". Its trace passes the cross-check (980 checks),
       since a last tick as written is allowed there.
   * - a visit that writes its own tick instead of tick - 2^23
       (``mtr_meter_elapsed.sv``), with the run's own range check switched
       off in a copy of the bench
     - ``long_idle`` FAILS in the scoreboard: "operation 8 on index 726
       returned a wrong result" (last tick 1046 at OP_TICK 1048). The
       cross-check of its trace fails on the same read (line 1806).
   * - forced visit never set (``walker_force`` held at 0)
     - 12 runs pass; workload throughput 1.000. Not caught (see below).

``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants,coverage``
at commit 673eb98, for each level: every run passes, lines and branches are
100% covered, and the mutant draws give what they gave before: ``mtr_top`` 29
of 30 (control 19 of 20; survivors 22 and 109), ``mtr_meter`` 30 of 30
(control 19 of 20), ``mtr_lookup`` 27 of 30 (control 20 of 20). The bench
check notes that the runs took 43 s in all at ``mtr_meter`` in that run, and
44 s at ``mtr_top`` in continuous integration on commit e57e4b2, over the 40 s
above which gate-level runs and mutants slow down; ``test=long_idle`` took
11.6 s and 16.6 s of them.

``make pytest`` runs two new cross-check cases of
``tests/cases/model/make_cases.py``: ``tick_jump_read`` (a read as written,
then one clamped by a visit) passes, and ``bad_tick_jump_read`` (a last tick
2^23 + 2^22 + 2,000 ticks old) fails, as it must. A unit test holds the model's
rule for a read across the change.

Not covered
-----------

* A fault that only stops the forced visit passes every run: visits still go
  out in idle cycles, so the walk and the clamp are unchanged, and the workload
  run checks its throughput only from below (at least 0.9).
* The clamp is reached through a tick jump, not through 2^23 ticks of real
  idle time, and no read follows a visit at gap 1 (the forward of the clamped
  tick); the meter pipeline model covers that case (specification, section
  Model checking).
* The 32,768-cycle limit rests on the walker's rate while idle, not on the
  specification's bound of one visit per meter in 2^22 cycles under any
  traffic; the run measured about 4,200 to 4,700 cycles.

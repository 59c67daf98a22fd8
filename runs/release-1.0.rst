Release 1.0: make signoff from a clean checkout
================================================

Stage: ``make signoff`` on a fresh clone of commit 2e858c4, started at 06:43 and
run unattended on a machine of 15 cores (Xeon at 2.0 GHz), with the flow's
pinned thread counts (meter 8, lookup 4, top 12, sign-off 4). The clone lay
outside the project's folder, so sign-off's ``lock`` check had nothing to
compare (N/A in every level's run). ``signoff lock`` in the project's own
checkout gives LOCK PASS. Every slack, insertion and power figure touches the
SRAMs' typical-only models and is an estimate.

Verdicts
--------

The summary of ``make signoff`` (``build/signoff/summary.txt``), which ended
with ``signoff: FAIL, 4 of 13 rows failed``:

.. list-table::
   :header-rows: 1

   * - Level or script
     - Result
     - Minutes
   * - ``mtr_meter``
     - built, SIGNOFF PASS
     - 165.9 build (side by side with the lookup), 24.5 sign-off
   * - ``mtr_lookup``
     - built, SIGNOFF PASS
     - 165.9 build, 18.1 sign-off
   * - ``mtr_top``
     - built, SIGNOFF FAIL (failed: crossings, routing, lvs; open: ir, drc,
       slack, clocks, electrical)
     - 120.2 build, 50.8 sign-off
   * - scan-shift
     - PASS
     - 9.8
   * - scan-in-proof
     - PASS
     - 0.1
   * - reset-sim
     - PASS
     - 0.0
   * - flat-timing
     - FAIL, 10 failures at SS and 19 at FF
     - 7.2
   * - clock-insertion
     - FAIL, ``clk`` insertion and skew, hold into the divider
     - 4.5
   * - targets of each level
     - PASS
     - 0.0 to 0.1
   * - htree-layers
     - FAIL, ``clk_root`` off M6 and M7
     - 0.1

The whole run took 401.4 minutes of wall time. The H-tree tap report has no
target of its own and is written by the top's clock tree stage (section Top
clock). The target checks took seconds because the same commands had been run
by hand on the same databases a few minutes earlier, while the top was signed
off, and ``make targets`` reused their checked copies.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Longest stages
   * - both partitions, side by side
     - 165.9
     - meter detailed routing 85.6, meter repair after routing 61.5, lookup
       detailed routing 33.7 and repair 19.8
   * - top
     - 120.2
     - detailed routing 86.4, global routing 18.5
   * - sign-off of the meter, the lookup and the top
     - 93.4
     -
   * - the project's scripts
     - 21.9
     -

This machine ran the partitions' routing about twice as slowly as the machine of
the earlier runs (lookup repair after routing 19.8 minutes against 9), so the
whole run took about 6.7 hours, more than the four that the README gave.

Top routing
-----------

Global routing of the top ended with no overflow. Detailed routing converged
to zero markers in its 15th iteration, inside the 16 that the flow allows:

::

  24080, 6893, 5978, 1286, 463, 251, 195, 138, 129, 105, 17, 5, 4, 4, 0

With the route clean, ``routing`` and ``lvs`` pass at the top for the first
time. Their rows were still in the pending list of the release commit, and
sign-off fails a pending row under which nothing fails, so both checks show as
FAIL in this run. The rows were removed after the run.

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - setup, SS
     - -108.1 ps, 61 of 13,352 endpoints (``u_dispatch.head_165__reg`` to
       ``u_dispatch.mt_req_tick_92__reg``)
     - the dispatch FIFO's request registers toward the meters, over the
       spine; the repair after routing does not feed the fill stage yet
   * - hold, SS / TT / FF
     - -25.6 / -42.0 / -54.8 ps, 152 endpoints at FF
       (``u_axi.request_data_53__reg`` to ``u_op.op_data_53__reg``)
     - no hold repair after routing in the released flow
   * - slew
     - 124 pins over 320 ps at SS (7 at TT, 5 at FF), worst
       ``u_dispatch.g5600/A1`` at 495.3 ps
     - spine nets, no repair after routing
   * - clock-pin slew
     - 62.3 ps at TT on 2 of 6,201 pins (at most 60)
     - local trees in the spine
   * - IR drop
     - VDD 5.64% (39.5 mV), VSS 6.66% (46.7 mV), both at ``u_lookup``
     - the partitions' current is fed at their M5 pins' centre lines (run
       record top-repair-ir)
   * - crossings
     - 10 crossings from ``scan_in`` into the partitions with no entry
     - the functional constraints' setup exception on ``scan_in`` makes the
       crossings check read those ports as asynchronous
   * - DRC
     - M6.W.2 (446) and V7.M7.EN.1 (32), rules that a stock block does not
       break; 87,554 markers in 13 rules that stock blocks also break are not
       judged (sign-off ran the deck on 128 of 640 windows)
     - the grid's via stacks from M8 to M5 leave M6 pieces 1.3 to 1.5 um long
       across the M6 direction (at most 0.64 um) and V7 cuts without M7
       enclosure, along the spine's edges
   * - routing, LVS
     - clean, but failed on the stale pending rows
     - see above

The crossings check was run again on the released build with a ``[[crossing]]``
entry of scheme ``other`` for ``scan_in`` in functional mode, added to the top's
sign-off configuration after the run (``signoff run signoff/mtr_top.toml
--only crossings``): it passes, with the entry listed as not verified.

Partitions
----------

Both partitions give the same figures as in run record partition-closure, from
the same flow and inputs: ``mtr_meter`` setup +21.9 ps and hold +9.4 ps, IR drop
0.55%, ``mtr_lookup`` setup +62.4 ps and hold +7.3 ps, IR drop 0.86%, port skew
14.3 and 35.8 ps.

Top clock
---------

The tap report of the clock tree stage (placement parasitics) put the taps
within 24.8 ps of each other at SS (454.8 to 479.6 ps, tap plus mean insertion
behind it) and 70.4 ps at FF. On the extracted levels ``make clock-insertion``
measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``clk`` insertion, latest sink
     - 611.8 ps (``u_lookup/u_bucket2`` SRAM)
     - 405.3 ps
     - 595 ps
   * - ``clk`` skew across both levels, 5% OCV
     - 198.0 ps (late spread 134.0)
     - 154.5 ps (late spread 115.4)
     - 100 ps
   * - ``axi_clk`` insertion and skew
     - 532.0 and 84.1 ps
     - 296.3 and 45.6 ps
     - 714 and 100 ps
   * - hold into the divider's registers
     - -4.3 ps
     - -12.3 ps
     - 0

The late arrivals at SS were 608.9 ps at the top's latest flop, 581.0 ps at the
lookup's latest flop and 611.8 ps at its latest SRAM, and 512.2 to 517.6 ps at
the meters' latest flops. ``make top-htree-layers`` found ``clk_root`` with
51.5 um of wire on M2 to M5 (5.0 allowed) where it leaves the root in the spine.

Flat timing
-----------

``make flat-timing`` on the three sign-off runs' netlists and parasitics:

* At SS every boundary path meets setup and hold (worst setup +57.8 ps at
  ``u_lookup/scan_out[1]``, worst hold +19.1 ps at ``u_meter3``'s outputs).
  Ten pins miss their budgets: ``u_lookup``'s ``lk_in_kind[3:0]`` and
  ``lk_in_tenant[9]`` arrive up to 405.9 ps after the copy's mean clock
  (budget 300 ps), and each meter's ``rst_n`` at 375.1 to 381.6 ps.
* At FF ``u_meter3``'s outputs miss hold by 2.9 ps (``mt_rsp_data[51]``), and
  45 partition outputs leave earlier than the 48 ps budget (33 at
  ``u_lookup``, down to 35.5 ps at ``lk_out_length[9]``).

The scan inputs no longer miss: the setup exception on ``scan_in`` holds
(``make scan-in-proof`` passes on the routed netlists).

Hand-off
--------

``make handoff HANDOFF_DRAFT=1`` after the run collected 39 files, with the top
marked DRAFT because its sign-off failed. The flat netlist linked in OpenSTA
with five partition instances and 126,071 leaf cells (HANDOFF CHECK PASS). The
manifest names the commit as 2e858c4 with ``-dirty``, because the clone's
``runs/signoff.csv`` had been rewritten by ``signoff run --record`` and its
routed pictures by ``make routed-pictures``. The SPEF of each level is one
extraction written under each corner's name.

Not run
-------

The repair after routing at the top (``make top-eco``) is not part of the
release flow and was not run on this build. ``make handoff`` was run after the
summary with ``HANDOFF_DRAFT=1`` (section Hand-off).

Top: repair after routing in the flow, with the whole design routed again
=========================================================================

Stage: every level rebuilt from an empty build folder with the committed flow
(commit ca0764c: partitions, then the top through routing, the repair after routing, a route
repair stage, fill and GDS), on a machine of 15 cores (AMD EPYC at 2.45 GHz),
at the flow's pinned thread counts (meter 8, lookup 4, top 12, sign-off 4 for
the lookup and the top, 3 for the meter). Each level was then signed off with
``signoff run signoff/NAME.toml --record`` in its own output folder. This is
not one ``make signoff`` run: the steps were started by hand, and ``make
flat-timing``, ``make clock-insertion``, ``make targets`` and the other scripts
of ``make signoff`` were not run on this build. Every slack, insertion and
power figure touches the SRAMs' typical-only models and is an estimate.

Partitions
----------

Both partitions were built from the release flow, unchanged, and repeat the
release run's figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Build, minutes
     - Sign-off
     - Setup / hold, ps
   * - ``mtr_meter``
     - 77.7 (detailed routing 40.7, repair after routing 25.5)
     - SIGNOFF PASS
     - +21.9 / +9.4
   * - ``mtr_lookup``
     - 32.6 (detailed routing 16.8, repair after routing 10.5)
     - SIGNOFF PASS
     - +62.4 / +7.3

This machine ran the partitions about twice as fast as the one of the release
run (165.9 minutes for both side by side there).

Top routing stage
-----------------

Global routing left no overflow (11.3 minutes), and detailed routing gave the
release run's markers, iteration by iteration, down to zero in its 15th (44.4
minutes): 24080, 6893, 5978, 1286, 463, 251, 195, 138, 129, 105, 17, 5, 4, 4, 0.
The routing stage now fails when global routing leaves overflow; on a copy of
the build with an overflow report of 5 it stopped with ``global routing left 5
overflow; detailed routing starts only without any``.

Repair sessions
---------------

The repair's edit sessions are those of run record top-eco-grid, on the routed
top with its extracted wires:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After, in the session's own timer
     - Cells
   * - design, setup and hold, SS
     - setup -108.1 ps, 124 slew misses at SS
     - setup +11.4 ps (``u_dispatch.mt_req_tick_93__reg``), 3 slew drivers
       sized up, hold repaired at SS
     - 140 added (91 by the design repair, 1 by setup, 48 for hold), 19
       resized
   * - hold, FF
     - -54.8 ps (``u_op.op_data_53__reg``), 150 endpoints
     - +10.0 ps
     - 249 added
   * - clock drivers, TT
     - ``u_dispatch.station_134__reg/CLK`` over 57 ps
     - ``clkbuf_4_14__f_u_dispatch.station_clk`` from BUFx12f to BUFx16f, then
       to BUFx24
     - 1 resized
   * - hold, TT and SS
     - no miss
     - no change
     - none

Each session takes about half a minute (the first one a minute).

Routing the changed nets among kept wires
-----------------------------------------

The first version of the routing step on this build followed the edits with
incremental global routing in each session (``global_route -start_incremental``
before the edits, ``-end_incremental`` after legalizing), so that the 1,442
changed nets got new guides and lost their wires while the others kept theirs,
and then ran detailed routing. The router reads a net that still has wires as
routed and leaves it alone in its first three iterations.

* The first round stopped at the end of its first iteration with DRT-1231 on
  ``u_dispatch.g_entry_14_.entry_data_125__reg/SE``, the pin of the release
  database's trial, on a cell that no session had touched.
* The second round, with the wires of that cell's 13 nets and its neighbours'
  taken off, went through: 16,919, 8,519, 8,077, 7,435, 7,246, 7,167, 7,098,
  7,098, 7,082, 7,078 markers after its first ten iterations, the later ones
  about a minute each. It was stopped by hand.

At the fifth iteration the 7,167 markers were 3,140 shorts, 2,526 end-of-line
keep-outs, 512 cut spacing, 474 metal spacing, 429 end-of-line spacing and 86
cut shorts, on M2 (946 shorts), M3 (766), M4 (873), M5 (222) and M6 (329);
6,061 of them named a changed net. So the changed nets, routed into a spine
whose tracks the kept wires fill, could not find room, and the router's later
iterations, which may rip up kept wires only near a marker, did not make it.
This is the third run of this kind at the top (run records top-repair-ir and
top-eco-grid), each after a full or an incremental global route, and none
converged.

Routing the repaired placement again
------------------------------------

The routing step now takes the wires off every signal net (24,659), routes
the whole design globally and runs detailed routing as the routing stage does,
for up to 21 iterations. The repair's cells stay where the edit sessions
legalized them.

.. list-table::
   :header-rows: 1

   * - Step
     - Routing stage
     - Repaired top
   * - global route
     - 0 overflow, 16.64% of the tracks, 11.3 minutes with the repair after it
     - 0 overflow, 17.15% of the tracks, 4.8 minutes
   * - detailed route, markers after each iteration
     - 24080 ... 4, 0 in the 15th
     - 21244, 6345, 5103, 980, 322, 214, 144, 98, 62, 56, 65, 52, 52, 9, 3, 2,
       2, 19, 2, 2, 2: 2 left after the 21st
   * - minutes
     - 44.4
     - 49.7 (the whole routing session)

The two markers were a short between VSS and ``net3836`` on M4 (158.05, 72.89
um) and an M6 spacing between VSS and ``net6892`` (174.27, 78.27 um), both at
the grid's via stacks in the spine.

Route repair stage
------------------

A new stage, ``make top-fix`` (flow/mtr_top/fix.tcl), takes the wires off the
signal nets that the last markers name and routes them again among the kept
wires in the partitions' rounds (up to 8 iterations a round, three rounds).
Each round's first iteration sweeps the whole die and took about 5.5 minutes.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets rerouted
     - Markers after each iteration
   * - 1
     - ``net3836``, ``net6892``
     - 82, 9, 12, 2, 2, 1, 1, 1
   * - 2
     - ``net6892``
     - 37, 2, 2, 2, 2, ...: 2 left
   * - 3
     - ``net6892``
     - 3 left

The short on M4 is gone. One marker is left, reported three times: the M6
spacing between ``net6892`` and a VSS stack's M6 piece at (174.27, 78.27 um),
the piece that breaks M6.W.2 (run record top-eco-grid). The stage took 42.5
minutes for it.

Sign-off
--------

The fill stage was pointed at the route repair stage's database for this run,
and ``signoff run signoff/mtr_top.toml --record`` was run on the result (about
30 minutes at 4 threads). Its summary line was ``SIGNOFF FAIL mtr_top (not
signed off): 23 passed; failed: routing; open: ir, drc, slack, clocks,
electrical``. ``routing`` failed, not opened, because its pending row had been
removed with the release run's clean route.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (no repair after routing)
     - This run (repaired, routed again)
   * - routing
     - clean
     - 1 marker, M6 spacing between VSS and ``net6892`` at (174.30, 78.30 um)
   * - LVS
     - clean
     - clean
   * - DRC, rules that stock blocks do not break
     - M6.W.2 446, V7.M7.EN.1 32
     - M6.W.2 444, V7.M7.EN.1 32 (128 of 640 windows)
   * - setup, SS
     - -108.1 ps, 61 endpoints
     - -103.2 ps, 54 endpoints (``u_dispatch.head_162__reg`` to
       ``u_dispatch.mt_req_tick_52__reg``)
   * - hold, SS / TT / FF
     - -25.6 / -42.0 / -54.8 ps
     - -109.9 / -97.9 / -98.1 ps, 201 / 478 / 725 endpoints
       (``u_west.desc_count_10__reg`` to ``u_op.op_slot_count_10__reg``)
   * - slew over 320 ps
     - 124 pins at SS, worst 495.3 ps
     - 56 pins at SS, worst 880.7 ps at ``hold6888/A``; 36.2 fF on
       ``hold7358/Y`` (at most 23.04)
   * - clocks
     - clock-pin slew 62.3 ps at TT on 2 pins, port skew passes
     - clock-pin slew 62.7 ps at TT on 4 pins; ``clk`` port skew 92.4 ps at SS,
       81.0 at TT, 73.9 at FF (at most 47.05), ``u_rob.verdict_valid_reg``
       early
   * - IR drop, VDD / VSS
     - 5.64% / 6.66%
     - 5.64% / 6.66%
   * - wire length, cell area
     - 292,779 um, 4,150.2 um2
     - 294,024 um, 4,196.5 um2

The new route is nearly clean, but the repair's figures did not survive it.
In the worst hold path at SS the capture clock reaches ``u_op``'s slot gate
through ``clkbuf_leaf_0_clk_top`` (BUFx8), which drives 49.1 fF on four loads
and takes 185 ps, while the launch from the west strip arrives on time, so the
capture register sees its clock about 230 ps after the launch. The hold
repair had sized its buffers on the old route's wires, and the worst slews sit
at the new hold cells' input nets. Whether the new route lengthened that leaf's
wires against the routing stage's route was not compared. The next attempt is a repair session on the
new route's own extraction, with incremental routing of the few nets it
changes, before the fill stage reads it. Until then the fill stage reads the
routing stage's database again, as in release 1.0, and the run's figures were
taken back out of runs/signoff.csv, which keeps the release run's.

The routed top, drawn by ``flow/common/routed_picture.py``:
runs/top-eco-route-routed.png.

Not run
-------

``make signoff`` as one command, the project's scripts of it (flat timing,
clock insertion, targets, H-tree layers, scan shift, reset simulation) on this
build, and a trial of the split grid stacks with the new routing step (a copy
of the build with the split was started and stopped in its detailed routing to
free the machine).

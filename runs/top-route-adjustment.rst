Top global route: gated clock nets across the grid's via columns
================================================================

The top was built from an empty build folder on the partitions rebuilt at commit
badc18a (run record shift-scan-enable), with the RTL of the core reset change
(run record short-core-reset). Every stage up to the clock tree ran as the flow
gives it, at 12 threads.

Two builds stopped at global route
----------------------------------

The first build (commit badc18a) ended its global routing stage with 5 gcells
over capacity, after three relief rounds (18, 5, 3 and again 5 gcells), so
detailed routing did not start::

    Global routing: round 1, 18 gcells over capacity, 297 cells padded
    Global routing: round 2, 5 gcells over capacity, 82 cells padded
    Global routing: round 3, 3 gcells over capacity, 39 cells padded
    Global routing: overflow 5
    FLOW FAIL: global routing left 5 overflow; detailed routing starts only without any

All five lie in one gcell column at x 298.1 um, y 75.8 to 83.8 um, in the spine.
The column is one of the grid's M5 strap pairs, with an M1 to M5 via stack at
every row rail, which the spine has every 5.4 um. Beside it stand 14 of the
reorder buffer's entry gates with their trees (22 BUFx12f) and 51 of the clock
tree stage's delay stages (BUFx2), and the overflowing nets are mostly these
gated clock nets and delay stage nets.

The hold repair of that build ran in one pass with ``scan_en``'s case analysis
lifted. Of its 2,062 hold buffers, 636 lead to SI pins. The kit's hold checks on
SI do not depend on SE, so these come from the functional repair as well, and the
second build repaired hold in two passes (functional first, then with the case
analysis lifted; the second pass found 10 endpoints at the clock tree stage and
added 2 buffers). That build stopped with 37 overflow: 35 gcells, in the same
column and in the one at x 190.4 um, too many for the relief.

The first route of the stage had left 307 overflow in the second build, 193 of
it on M6 and 106 on M7, the clock nets' layers, against 13.7% and 3.9% use of
those layers over the whole top. The router itself suggested less held back::

    [WARNING GRT-0704] Try reduce the layer adjustment from 15.000001% to 0%

Trials
------

First routes alone on a copy of the second build's clock tree database, with the
stage's layers (signals M2 to M7, clock nets M6 and M7) and 20 extra iterations,
4 threads each:

.. list-table::
   :header-rows: 1

   * - held back
     - M2
     - M4
     - M6
     - M7
     - total overflow
     - runtime
   * - 0.15 on every layer (the stage's setting)
     - 3
     - 5
     - 193
     - 106
     - 307
     - 7 min 24 s
   * - 0.15, and 0.05 on M6 and M7
     - 0
     - 1
     - 159
     - 11
     - 171
     - 6 min 56 s
   * - 0.10 on every layer
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1 min 27 s

Lowering M6 and M7 alone left more of the horizontal nets on M6, since M2 and
M4 keep less room at the via columns. With 0.10 on every layer the first route
needs no extra iteration.

Result
------

The flow holds back 0.10 of every layer in global routing and in the
repair stages' routes (commit 51ea6ee). The third build's global routing stage
took 283 s and ended with no overflow, setup -43.1 ps (TNS -957.6 ps) and hold
+20.0 / +8.6 ps at SS / FF; the first build of commit 0407d84 had ended the stage
at -69.0 ps and +0.1 / -7.2 ps. The worst setup paths run from the dispatch
FIFO's head to ``mt_req_tick`` of the request station, 36 cells.

Detailed routing on that global route ran its 16 iterations (the stage's bound)
from 18,763 markers after the first to 21 after the last (6 shorts, 8 metal
spacing, 3 end-of-line keep-out, 4 recheck); the repair after routing routes the
whole design again and takes those markers with it. Read on the routed design
before repair, at SS: setup -135.8 ps (TNS -5,976.9 ps), hold -77.3 ps, 366 slew
misses; at FF hold -107.3 ps. The repair's edit sessions added 288 cells at SS,
147 for hold at FF and 44 at SS, and its route of the whole design was at 45
markers after its 13th iteration when the build was stopped, at the end of the
session, so the repaired top has no figures.

scan_en's nets behind the clock gate clones
-------------------------------------------

The routed design's slew report at SS, before repair, heads with the SE pins of
the dispatch FIFO's entry gates and their clones::

    u_dispatch.g_entry_9_.u_entry_gate.u_icg/SE  320.00  828.12 -508.12 (VIOLATED)
    u_dispatch.g_entry_8_.u_entry_gate.u_icg/SE  320.00  828.09 -508.09 (VIOLATED)

One ``scan_en`` net there (``net4072``) has 77 loads, the SE pins of the entry
gates' clones, on one BUFx16f. The clock tree stage adds the clones after the
resize stage has built ``scan_en``'s tree, and every later ``repair_design``
runs with ``scan_en`` held at 0 by the functional constraints. On a copy of the
clock tree database, on placement estimates:

.. list-table::
   :header-rows: 1

   * - ``repair_design``
     - nets repaired
     - worst SE slew at SS
     - SE pins over 320 ps
   * - not run
     - 
     - 412.0 ps
     - 59
   * - with the case analysis held
     - 31 (62 buffers)
     - 412.0 ps
     - 59
   * - with the case analysis lifted
     - 33 (64 buffers)
     - 217.3 ps
     - 0

Global routing's and the repair stage's ``repair_design`` now run a second time
with the case analysis lifted. No build has run with that change yet.

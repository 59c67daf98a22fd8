Top rebuilt on the core reset change: routing and the repair rounds
===================================================================

The top was built at commit 8eeb45e, on the RTL of the core reset change (run
record short-core-reset), the shift constraints that time ``scan_en`` (run
record shift-scan-enable), 0.10 held back in global routing (run record
top-route-adjustment) and ``repair_design`` run again with ``scan_en``'s case
analysis lifted. The partitions are those rebuilt and signed off at commit
badc18a, and the top's stages up to the clock tree are those of the third build
of run record top-route-adjustment; ``make top-gds`` found their inputs
unchanged and started at global routing. Every stage ran at 12 threads. The
SRAMs have a typical view only, so every slack that touches them is an estimate.

Global and detailed routing
---------------------------

Global routing took 253 s and ended with no overflow. Setup at SS read
-64.0 ps (TNS -1,900.1 ps), hold +20.2 / +8.2 ps at SS / FF. The third build of
run record top-route-adjustment, without the second ``repair_design``, had read
-43.1 ps and +20.0 / +8.6 ps. The worst paths run from the dispatch FIFO's head
to ``mt_req_tick`` of the request station, 36 cells over about 690 um of wire.
The second ``repair_design`` found 3 slew misses left after the first (80).

Detailed routing took 3,516 s for its 16 iterations and ended with 4 markers
(the third build: 21).

Read on the routed design before repair, at SS: setup -132.9 ps (TNS
-5,978.4 ps), hold -73.5 ps; at FF hold -111.4 ps; 297 slew misses at SS (366
in the third build). The dispatch FIFO entry gates' SE pins no longer head the
slew report; their ENA pins (up to 584.9 ps) and the dispatch's logic do.

Repair rounds
-------------

Each round repairs slew and setup at SS, the clock pins at TT and hold at FF,
TT and SS in sessions of their own, then routes the whole design again in
detail on the guides (``make top-eco``).

.. list-table::
   :header-rows: 1

   * - round
     - read before the round (SS setup, SS / FF hold)
     - cells added (repair, FF, TT, SS)
     - route
   * - 1
     - -132.9 ps (TNS -5,978.4), -73.5 / -111.4 ps
     - 262, 127, 1, 103
     - 6,378 s, 20 iterations, 4 markers
   * - 2
     - -122.2 ps (TNS -3,900.5), -23.5 / -77.4 ps
     - 66, 60, 0, 0
     - 6,987 s, 20 iterations, 10 markers

Each repair session ends with setup and hold met on its own reading (round 1:
setup +14.2 ps at SS, hold +10.1 ps at FF; round 2: setup +10.6 ps, hold
+10.1 ps). The "before" readings come from the repair session, which loads SS
and FF together; in sessions of one corner each, on the routed databases and
their extracted parasitics:

.. list-table::
   :header-rows: 1

   * - database
     - setup at SS
     - hold at SS
     - hold at FF
   * - detailed route
     - -132.9 ps (TNS -5,978.4)
     - -73.5 ps
     - not read
   * - round 1 routed
     - -122.2 ps (TNS -3,900.5)
     - -0.6 ps
     - not read
   * - round 2 routed
     - -48.7 ps (TNS -1,258.9)
     - +17.7 ps
     - +8.9 ps (setup at FF +184.7 ps)

The route repair stage (``make top-fix``) had taken the 10 markers' nets to 47
markers after its third iteration when the build was stopped at the end of the
session, so neither it nor the final ECO has a database from this build.

Where the route takes the setup
-------------------------------

The path into ``u_dispatch.mt_req_kind_6__reg/D`` read on the database before
round 1's route (with the parasitics of the routing stage and placement
estimates for the nets that the repair changed) and on round 1's routed
database, both with ideal clocks at SS: +156.0 ps and -31.8 ps. Almost all of
the difference lies on one net. The repair's ``repair_design`` split the
120 um net from ``u_dispatch.g3955`` (x 258.9 um) to the tick multiplexers
(x 129 to 139 um) with a BUFx16f, ``wire6532``, placed 16 um from the driver,
at x 242.5 um. Its new net to the seven loads, 105 um long, was estimated at
8.8 fF, while the old net name, now 16 um long, kept its routed parasitics
(49.9 fF). Routed, the new net has guides mostly on M2 to M4 (59, 82 and 45
gcells), a load of 43.9 fF and 192.8 ps of wire delay to ``u_dispatch.g3956``
(19.7 ps before the route). The released top's final ECO met the same shape on
``net7252`` (82.3 ps of wire, run record top-final-eco); its repeater pass for
nets whose wire alone takes over 40 ps is meant for such nets.

Slew left for the final ECO
---------------------------

The repair sessions' own slew pass, after round 2's ``repair_design``, still
lists 39 pins over 320 ps at SS: the SE pins of the dispatch FIFO's entry gates
up to 408.2 ps, on nets of 41 and 44 loads spread over 100 um from one BUFx16f
(``wire6397``, ``wire6398``), and the loads of ``net6421`` (404.6 ps). Their
drivers are already the largest of their kind, so the pass that sizes up
drivers changes nothing. On round 1's routed database, 67 pins read over
320 ps at SS, among them hold cells whose single load lies across the lookup
partition (``hold6655``, 436.0 ps at its output, placed in the west strip at
x 4.6 um with its load at x 104 um).

The final ECO's sizing pass reads only drivers' own pins, 11 of them over
288 ps on round 1's routed database, 4 after sizing. It now also splits nets
whose loads stay over 288 ps (in the flow from the commit that adds this record): the loads are grouped
along x, no group wider than 25 um, and a group further than 12.5 um from the
driver gets a repeater halfway between the driver and the group's centre, or
nearer the driver where halfway lies over a partition; a hold cell's net gets
the same hold cell as its repeater, and where its wire crosses a partition a
BUFx12f beside it drives the wire and a second cell of the same master
beside the load drives the load. A
trial of the stage's edits on round 1's routed database (as a stand-in for the
route repair stage's database, stopped before the route; 2 threads) gave:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - drivers over 288 ps at SS
     - 11 before, 7 sized up, 4 after
   * - nets with loads over 288 ps after sizing
     - 16, split with 30 repeaters (4 of them pairs for hold cells across the
       lookup)
   * - partition inputs over the budget less the margin
     - 7 before, 27 cells sized, 2 after
   * - setup at SS on the routed parasitics and placement estimates of the
       changed nets
     - -77.7 ps before the flavour pass, 162 cells to SLVT, +11.2 ps after
   * - legalization of the changed cells
     - 11.4 um at most (54.1 um before repeaters halfway over a partition were
       moved nearer the driver)

The split and the placements were judged on placement estimates only; whether
the route keeps those nets under the limit is read on the stage's new line
``slew_pins_over_320ps_routed``. The stage has no hold repair after its edits,
and a repeater makes a path's edge faster, so hold at FF on the split nets is
read only at sign-off.

Not run
-------

The route repair stage to its end, the final ECO, the fill stage, the GDS,
sign-off of the top (functional and shift modes, so no top figure for
``scan_en``'s loads or the SI paths), ``make flat-timing``,
``make clock-insertion`` and ``make top-htree-layers``. The databases up to
round 2's route are kept in the build folder, so the next build starts at the
route repair stage.

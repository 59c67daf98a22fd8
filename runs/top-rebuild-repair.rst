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

The route repair stage and the final ECO follow in the sections below.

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

Route repair stage
------------------

The route repair stage (``make top-fix``) takes the wires off the nets that the
markers name and routes them again among the kept wires. On round 2's database
its router went from 10 markers (all beside the grid's stacks in the spine, y 73
to 79 um) to 401, 87 and 47 in its first three iterations and then sat for over
30 minutes on one worker at 10% of its fourth, the first on guide tiles, as it
had at the end of the session before. It was stopped. The final ECO routes the
whole design again after its edits and reads the repair's database since
commit 1193738; the route repair stage stays in the tree as ``make top-fix``,
outside the chain.

Final ECO
---------

The final ECO runs in two stages since commit 0ba7c60: ``final_eco.tcl`` makes
the edits and routes the whole design on its guides (``11_final_eco_full``),
and ``final_eco_routed.tcl`` deals with the route's markers, reads setup and
slew on the new wires and holds the do-not-touch cells again. The first stage
ran once, at commit 1193738, as one stage with the second; its commands up to
the save of the route are those of ``final_eco.tcl`` now, so that database is
kept. Its log was overwritten by a later run of the second stage, so the
figures of its edits below were read from that log during the run.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - grid stacks
     - 2,058 V7 arrays patched, no M6 piece over 0.64 um, no end cut short of
       M7
   * - drivers over 288 ps at SS
     - 6, all sized up (among them ``u_west.g108``, ``g111``, ``g112`` to
       INVx11 and INVx13, ``u_axi.w_data_14__reg`` and ``w_data_31__reg`` to
       SDFHx4)
   * - nets split behind repeaters
     - 9 nets, 15 repeaters, among them ``scan_en``'s nets to the dispatch
       FIFO's entry gates (``net6286``, ``net6287``, three repeaters each) and
       ``mt_req_valid[1]`` and ``[2]``
   * - partition inputs over the budget less the margin
     - 10 before (``lk_in_kind[3:0]`` up to 394.5 ps after the lookup's mean
       clock, ``u_meter2/mt_req_valid`` 317.1 ps), their paths sized
   * - setup at SS before the route, flavour pass
     - 51 endpoints under the 10 ps margin, 148 cells to SLVT in three passes,
       worst +17.7 ps; no net needed a repeater
   * - route of the whole design
     - 26,138 nets, 20 iterations in about 72 minutes: 24,621, 9,132, ...,
       12, 9, 6 markers

The 6 markers lie beside the grid's stacks in the spine, among the dispatch
FIFO's logic: 4 shorts (two on M2 at x 185.1 and 185.2 um, VDD to ``net3846``
on M4 at x 196.1 um, VSS to ``_08652_`` on M6 at x 185.1 um), one M6 spacing
and one V3 cut spacing. Here the VDD straps on M5 (x 185.23 to 185.35 um and
196.03 to 196.15 um, y 68.3 to 84.0 um) reach the rails through stacks at every
row, and the VSS stack's M6 sits at x 185.07 to 185.13 um.

Four repairs of those markers were tried, each on the route's database:

.. list-table::
   :header-rows: 1

   * - repair
     - result
   * - the marked nets routed again among the kept wires, 7 iterations a round
       (the flow's rounds)
     - 148, 27, 33 markers, then over 15 minutes on one worker at 10% of the
       fourth iteration (the first on guide tiles); stopped
   * - the same in rounds of 3 iterations, the marked nets' wires taken off
       again between rounds
     - round 1 stopped on a pin without access point
       (``u_dispatch.g_entry_3_.entry_data_131__reg/D``); round 2, with that
       cell's nets too: 262, then 106 markers; round 3 (36 nets): 1,078 at its
       first iteration; stopped
   * - a hard placement blockage over each marker, 0.35 um wider on each side,
       then the moved cells' nets and the marked ones routed in 3 iterations
     - 18 cells moved out (7.6 um at most, 54.5 um in all), 62 nets routed
       again; 944 markers at 40% of the first iteration; stopped
   * - the kept route routed again in place, nothing taken off, 5 iterations
       (a trial on a copy of the second stage's database, 6 threads)
     - stopped after 7 minutes of its first iteration on the same pin without
       access point (``u_dispatch.g_entry_3_.entry_data_131__reg/D``)

None converged. The pin without access point that stopped two of them lies
outside the markers' spots and was routed by the route of the whole design.
That register (x 167.3 to 168.6 um, y 73.7 um) abuts a pair of straps on M5,
VSS at x 168.84 to 168.96 um and VDD at 169.03 to 169.15 um, each with a stack
to the rails at every row, the column where the build of record's trials had
their markers (x 169 um); every marker of this route lies beside such a column
too. Keeping cells a few sites clear of the stack columns at placement would
leave their pins room, but it needs the top placed again.
The second stage keeps the route's 6 markers, with the
blockage step left in the script and switched off. On its own wires the top
reads setup +13.1 ps at SS, with no cell needing SLVT, and one pin over
320 ps (``u_lookup/scan_in[0]``, 327.6 ps). The second stage took 47 s, the
fill stage 57 s, and the GDS merge checked every partition copy against the
DEF (5 of 5, no error).

Sign-off
--------

``signoff run signoff/mtr_top.toml --record`` (12 threads, about 18 minutes) gave
``SIGNOFF FAIL mtr_top (not signed off): 24 passed; failed: routing, drc, lvs,
clocks; open: ir``. Routing, LVS (traced to the cells' pins) and DRC (on 128
of the die's 640 windows) fail on the 6 markers above: the 4 shorts, M6.S.1
and the M4 and M6 bends at the same spots. The static drop is that of the build
of record (5.71% on VDD, 6.81% on VSS, at ``u_lookup``).

``clocks`` fails on port skew: the registers on the top's port paths spread
113.8 ps at SS, 74.7 ps at TT and 56.9 ps at FF around their mean (at most
47.05 ps), with 147 of 192 over at SS; the earliest at SS is
``u_west.lk_in_tenant_1__reg`` at 376.7 ps against a mean of 490.5 ps. The
build of record passed this check. This build trims the taps again on the
first global route (run record top-clock-gate-clones), where the west strip's
tap read 594.7 ps against the top's 489.7 ps and lost 6 delay stages; the
strip's port registers now lead the top's.

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - build of record
   * - setup, functional mode, SS / TT / FF
     - +13.1 / +125.0 / +187.9 ps
     - +17.2 ps at SS
   * - hold, SS / TT / FF
     - +7.1 / +9.2 / +5.5 ps
     - +23.9 / +13.5 / +5.8 ps
   * - setup in shift mode, SS
     - +3,340.2 ps
     - ``scan_en`` untimed
   * - port skew at SS
     - 113.8 ps
     - within 47.05 ps
   * - mutants caught
     - 96.7% (29 of 30), control 95%
     - 96.7%

In the shift mode, read from the endpoint table as for the partitions (run
record shift-scan-enable): 6,440 SE endpoints (the clock gates' SE among
them), 6,196 SI and 244 clock gate enables.

.. list-table::
   :header-rows: 1

   * - corner
     - SE setup
     - SE hold
     - SI setup
     - SI hold
   * - SS
     - +3,340.2 (``u_west.lk_in_tuple_4__reg/SE``)
     - +73.3 (``u_dispatch.g_response_2_.data_41__reg/SE``)
     - +5,554.9
     - +20.5 (``u_dispatch.mt_req_kind_0__reg/SI``)
   * - FF
     - +4,340.7
     - +42.8
     - +5,715.6
     - +7.8 (``u_dispatch.g_entry_14_.entry_data_48__reg/SI``, behind an entry
       gate)

Power at sign-off's corner reads 161.3 mW, 152.7 mW of it in the partitions and
SRAMs. One mutant survived in the draw of all: ``u_reset.core_ready_visible``
inverted (``rtl/mtr_top_reset.sv``). ``make targets LEVEL=mtr_top``: 6
passed, hold buffers 4.75% of the cell area, SLVT 12.1% of the cells,
utilization 58.4% of the top's rows, channels 11.904 and 5.130 um.

``make top-htree-layers`` stops: its list of H-tree nets, written by the clock
tree stage, still names ``clk_stage_lookup_6``, which the trim on the global
route took out (the lookup's tap lost a stage and each meter tap and the AXI
tap gained one). The list is not written again after that trim, so the check
has no net list for this layout.

Not run
-------

Hold repair after the final ECO's edits (none in the flow). A repair of the
markers that converges (the pin without access point is not explained), a new trim of the west strip's tap, and a net list for
the H-tree check after the trim.

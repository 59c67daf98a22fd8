Runs
====

One row per run that decided something. Slack is in ps at SS (setup) and at
SS and FF (hold), with ideal clocks and the SRAMs' typical-only Liberty
derated by 10%, so it is an estimate. Overflow is the global router's on the
partition's own layers, or the placer's estimate where no global route was run.
Rows from the sign-off runs use extracted parasitics, and their DRC count is
the detailed router's markers. Area is standard-cell
area with utilization over the rows left after macros and halos.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold SS / FF
     - overflow
     - DRC
     - area
   * - meter-floorplan-congestion (wall in the middle)
     - mtr_meter
     - placement, global route
     - +15.2
     - 0
     - not kept
     - 6,236
     - not routed
     - 50.9%
   * - meter-floorplan-congestion (pairs at the ends)
     - mtr_meter
     - placement, global route
     - +13.8
     - 0
     - not kept
     - 4,086
     - not routed
     - 51.0%
   * - meter-floorplan-congestion (plain channels of 10 um)
     - mtr_meter
     - placement, global route
     - +173.1
     - 0
     - not kept
     - 0
     - not routed
     - 61.2%
   * - meter-scan-enable-tree
     - mtr_meter
     - placement
     - see record
     - see record
     - see record
     - see record
     - not routed
     - see record
   * - final placement, ``WINDOW_DEPTH`` 18
     - mtr_meter
     - detailed placement
     - +153.5
     - 0
     - -28.4 / -40.4
     - 10
     - not routed
     - 2,861 um2, 64.8%
   * - lookup-floorplan-congestion
     - mtr_lookup
     - placement, global route
     - see record
     - see record
     - see record
     - 5,278 to 0
     - not routed
     - see record
   * - final placement
     - mtr_lookup
     - detailed placement
     - +221.0
     - 0
     - -28.0 / -40.2
     - 0
     - not routed
     - 1,284 um2, 22.0%
   * - top-scan-enable (scratch views)
     - mtr_top
     - detailed placement
     - -316.3
     - -415,400
     - +11.6 / -0.1
     - placer only
     - not routed
     - 58.5% of the top's rows
   * - final placement, partition views
     - mtr_top
     - detailed placement
     - -10.1
     - -10.1
     - +9.8 / -0.2
     - placer only
     - not routed
     - 57.2% of the top's rows
   * - partition-signoff (second run)
     - mtr_meter
     - GDS, sign-off
     - -18.4
     - see record
     - +8.7 (worst)
     - 0
     - 0
     - 3,164 um2, 59.9%
   * - partition-signoff (second run)
     - mtr_lookup
     - GDS, sign-off
     - +13.7
     - 0
     - +3.2 (worst)
     - 0
     - 0
     - 1,433 um2, 26.0%
   * - top-route
     - mtr_top
     - detailed route (three iterations), GDS, sign-off
     - -685.7
     - see record
     - -90.6 / -79.5
     - 18,207
     - 13,335
     - 4,083.6 um2
   * - partition-closure
     - mtr_meter
     - repair after routing, sign-off (SIGNOFF PASS)
     - +21.9
     - 0
     - +9.4 (worst)
     - 0
     - 0
     - 3,194.4 um2, 60.0%
   * - partition-closure
     - mtr_lookup
     - repair after routing, sign-off (SIGNOFF PASS)
     - +62.4
     - 0
     - +7.3 (worst)
     - 0
     - 0
     - 1,502.0 um2, 25.9%
   * - top-floorplan-west (trial 1)
     - mtr_top
     - global route with repair
     - -160.0
     - -25,874.9
     - not kept
     - 1,151
     - not routed
     - not kept
   * - top-floorplan-west (trial 2)
     - mtr_top
     - global route, setup repair
     - -119.6
     - -24,737.2
     - not kept
     - 1,409
     - not routed
     - not kept
   * - top-floorplan-west (final)
     - mtr_top
     - detailed route (four iterations), GDS, sign-off
     - -50.7
     - 72 endpoints
     - -21.2 (TT) / -36.6
     - 112
     - 1,810
     - 4,241.4 um2, 55.9%
   * - release-1.0
     - mtr_meter
     - sign-off
     - +21.9
     - 0
     - +25.4 / +9.4
     - 0
     - 0
     - 3,194.4 um2, 60.0%
   * - release-1.0
     - mtr_lookup
     - sign-off
     - +62.4
     - 0
     - +21.8 / +7.3
     - 0
     - 0
     - 1,502.0 um2, 25.9%
   * - release-1.0
     - mtr_top
     - detailed route (15 iterations), GDS, sign-off
     - -108.1
     - 61 endpoints
     - -25.6 / -54.8
     - 0
     - 0
     - 4,254.0 um2, 56.1% of the top's rows
   * - top-eco-grid (split grid stacks, not kept)
     - mtr_top
     - detailed route (16 iterations), GDS, sign-off; repair after routing stalled
     - -119.3
     - 93 endpoints
     - -43.6 / -71.6
     - 0
     - 10
     - 4,161.7 um2
   * - top-eco-route (repair, whole top routed again, not kept)
     - mtr_top
     - repair after routing, route, route repair, GDS, sign-off
     - -103.2
     - 54 endpoints
     - -109.9 / -98.1
     - 0
     - 1
     - 4,196.5 um2
   * - top-eco-guides, round 1 (repair, routed on the kept guides)
     - mtr_top
     - repair after routing, route, GDS, sign-off
     - -176.0
     - 58 endpoints
     - +14.9 / +3.0
     - 0
     - 0
     - 4,196.5 um2
   * - top-eco-guides, round 2
     - mtr_top
     - second repair round, route, GDS, sign-off
     - -71.3
     - 52 endpoints
     - +22.0 / +4.4
     - 0
     - 0
     - 4,200.6 um2
   * - top-eco-guides, both rounds with leaf drivers moved
     - mtr_top
     - two repair rounds, route, GDS, sign-off
     - -58.3
     - 39 endpoints
     - +25.8 / +9.3
     - 0
     - 0
     - 4,201.0 um2
   * - top-final-eco (the flow's result)
     - mtr_top
     - final ECO, route of the whole design, GDS, sign-off
     - +17.2
     - 0
     - +23.9 / +5.8
     - 0
     - 0
     - 4,203.4 um2
   * - top-final-eco-hold, run 1 (delay cells at FF), not kept
     - mtr_top
     - final ECO, route of the whole design
     - +12.3
     - not read
     - not read
     - 0
     - 2 markers
     - not read
   * - top-final-eco-hold, run 2 (delay cells, balance stages, root guides), stopped
     - mtr_top
     - final ECO, route of the whole design, window re-route
     - not reached
     - not reached
     - not read
     - 0
     - 3, then 92 markers
     - not read
   * - top-final-eco-blockages (run 2's edits, stack M6 blocked, two more routes), not kept
     - mtr_top
     - final ECO in two stages, GDS, sign-off
     - +25.6
     - 0
     - +24.1 / +4.8
     - 0
     - 2, then 1 marker in the router's report (none in the saved wires; sign-off routing and LVS pass)
     - not read
   * - lookup-output-min-trial (output minimum -55 ps), not kept
     - mtr_lookup
     - global route (stopped in detailed routing)
     - +44.8
     - 0
     - +24.3 / +7.6
     - not read
     - not reached
     - not read
   * - partition-output-margin (outputs at -55 ps, repair stage changed), in the flow
     - mtr_lookup
     - sign-off (PASS)
     - +56.5
     - 0
     - +22.5 / +8.7
     - 0
     - 0
     - 26.0%
   * - partition-output-margin (outputs at -55 ps, repair stage changed), in the flow
     - mtr_meter
     - sign-off (PASS)
     - +10.3
     - 0
     - +24.8 / +9.7
     - 0
     - 0
     - 60.1%
   * - top-clock-tree-trials (wide wires on 13 long clock nets), not kept
     - mtr_top
     - first global route, from the placed database of top-final-eco
     - not read
     - not read
     - not read
     - 511
     - not routed
     - not read
   * - top-clock-tree-trials (the flow on the partitions' new views)
     - mtr_top
     - global route (the stage stopped on 1 overflow)
     - -149.6
     - -4,405.7
     - -13.0 / -12.6
     - 1
     - not routed
     - not read
   * - top-clock-tree-trials (new views, trim taking stages out, overflow relieved), not kept
     - mtr_top
     - detailed route on a copy, read by flat timing and clock insertion
     - -110.2 (global route)
     - -748.3 (global route)
     - +25.2 / +0.9 (global route)
     - 2, then 0
     - 0 markers
     - not read
   * - top-clock-gate-clones (a clone for every 20 um of a gate's registers), stopped
     - mtr_top
     - global route (the stage ended at 661 overflow after relief)
     - -223.4
     - not read
     - +23.1 / +3.6
     - 661
     - not routed
     - not read
   * - top-clock-gate-clones (clones of at least 18 registers), stopped for the tap trim
     - mtr_top
     - global route
     - -60.4
     - not read
     - +18.2 / -19.7
     - 0
     - not routed
     - not read
   * - top-clock-gate-clones (clones and the tap trim on the global route), in the flow
     - mtr_top
     - repair after routing, before the final ECO; flat and clock scripts read on it
     - -69.0 (global route)
     - not read
     - +0.1 / -7.2 (global route)
     - 0
     - 0 markers
     - not read
   * - shift-scan-enable (shift mode times ``scan_en``), in the flow
     - mtr_lookup
     - sign-off (PASS)
     - +56.5
     - 0
     - +22.5 / +8.7
     - 0
     - 0
     - not read
   * - shift-scan-enable (shift mode times ``scan_en``), in the flow
     - mtr_meter
     - sign-off (PASS)
     - +10.3
     - 0
     - +24.8 / +9.7
     - 0
     - 0
     - not read
   * - top-route-adjustment (first build on the new RTL, 0.15 held back), stopped
     - mtr_top
     - global route (5 overflow after relief)
     - -34.2
     - -93.9
     - -81.3 / -53.6
     - 5
     - not routed
     - not read
   * - top-route-adjustment (hold in two passes, 0.15 held back), stopped
     - mtr_top
     - global route (37 overflow, no relief above 20 gcells)
     - not read
     - not read
     - not read
     - 37
     - not routed
     - not read
   * - top-route-adjustment (0.10 held back), in the flow, stopped in its repair after routing
     - mtr_top
     - detailed route (global route figures)
     - -43.1
     - -957.6
     - +20.0 / +8.6
     - 0
     - 21 markers
     - not read
   * - top-rebuild-repair (commit 8eeb45e), global route
     - mtr_top
     - global route
     - -64.0
     - -1,900.1
     - +20.2 / +8.2
     - 0
     - not routed
     - not read
   * - top-rebuild-repair, routed, before repair
     - mtr_top
     - detailed route
     - -132.9
     - -5,978.4
     - -73.5 / -111.4
     - 0
     - 4 markers
     - not read
   * - top-rebuild-repair, round 1 routed, before round 2
     - mtr_top
     - repair after routing, round 1
     - -122.2
     - -3,900.5
     - -23.5 / -77.4
     - 0
     - 4 markers
     - not read
   * - top-rebuild-repair, round 2 routed (sessions of one corner)
     - mtr_top
     - repair after routing, round 2
     - -48.7
     - -1,258.9
     - +17.7 / +8.9
     - 0
     - 10 markers
     - not read
   * - top-rebuild-repair, final ECO routed, markers kept (sign-off run)
     - mtr_top
     - final ECO, GDS, sign-off (SIGNOFF FAIL: routing, drc, lvs, clocks; ir open)
     - +13.1
     - 0
     - +7.1 / +5.5
     - 0
     - 6 markers
     - 4,432.0 um2, 58.4%
   * - top-strip-keepouts (commit 677777f), global route
     - mtr_top
     - global route
     - -14.8
     - -21.5
     - +22.3 / +9.7
     - 0
     - not routed
     - not read
   * - top-strip-keepouts, routed, before repair
     - mtr_top
     - detailed route
     - -121.5
     - -4,893.5
     - -99.7 / -68.1
     - 0
     - 0 markers
     - not read
   * - top-strip-keepouts, round 1 routed, before round 2
     - mtr_top
     - repair after routing, round 1
     - -29.8
     - -626.1
     - -49.6 / -68.5
     - 0
     - 0 markers
     - not read
   * - top-strip-keepouts, final ECO of commit 677777f (sign-off run)
     - mtr_top
     - final ECO, GDS, sign-off (SIGNOFF FAIL: slack, and four pending rows that no longer failed; ir open)
     - -14.7
     - -14.7
     - -7.7 / -0.2
     - 0
     - 0 markers
     - not read
   * - top-strip-keepouts, final ECO with the last repair on the routed wires (commit 551a7eb, sign-off run)
     - mtr_top
     - final ECO, GDS, sign-off (SIGNOFF OPEN: ir)
     - +8.5
     - 0
     - +24.5 / +0.9
     - 0
     - 0 markers
     - 4,324.9 um2, 57.0%
   * - top-final-wires, run 2: clk_root and the repeater net on guides of their own
     - mtr_top
     - final ECO second stage, GDS, sign-off (SIGNOFF FAIL: slack, clocks; ir open)
     - +18.3
     - 0
     - +24.1 / -5.3
     - 0
     - 0 markers
     - not read
   * - top-final-wires, run 3: one delay stage at the strip's tap
     - mtr_top
     - final ECO second stage, GDS, sign-off (SIGNOFF OPEN: ir), flat timing FAIL at SS
     - +14.5
     - 0
     - +24.1 / +0.6
     - 0
     - 0 markers
     - not read
   * - top-final-wires, run 4: launching registers of late inputs sized (commit ffece77, sign-off run)
     - mtr_top
     - final ECO second stage, GDS, sign-off (SIGNOFF OPEN: ir), flat timing PASS
     - +15.4
     - 0
     - +24.0 / +0.8
     - 0
     - 0 markers
     - 4,326.3 um2, 57.0%

Hold in the placement rows is before any hold repair, where the partitions'
misses come from their -40 ps minimum input delay with ideal clocks. Rows from
the clock tree stage on are after hold repair. The figures of each sign-off run
are also kept in ``runs/signoff.csv``, which ``signoff run --record`` writes.

Records
-------

- rtl-timing-fixes: the RTL changes that the first timing checks called for.
- window-depth: the choice of ``WINDOW_DEPTH`` from the cell counts.
- meter-floorplan-congestion, lookup-floorplan-congestion: macro walls and channels.
- meter-pdn-edge-rail, lookup-pdn-wall: power grid faults found by the grid check.
- meter-scan-enable-tree: the scan enable's buffer chain in the meter.
- shift-open-gates: registers behind clock gates held open in shift.
- flow-bad-inputs: the flow stopping on each kind of bad input.
- scan-stitch: chains stitched by location at every level and the shift simulation.
- top-synth-names, top-fences, top-channels, top-density: top synthesis and floorplan.
- top-partition-views, top-scan-enable: the top's untimed scan outputs and its
  scan enable, with the decisions that followed.
- meter-outline: the meter widened to 139.5 um after global routing failed to converge.
- partition-sram-clocks: SRAM clock buffers, hold repair and the lookup's profile stack.
- partition-signoff: the first full sign-off of both routed partitions.
- top-clock-divider: the divider's own branch and hold across the clock domains.
- top-groute-congestion: the top's clock tree and its global route, stopped unconverged.
- top-route: the top's global route, detailed route, GDS, sign-off, flat timing and
  clock insertion on the first floorplan.
- partition-closure: repair after routing, the lookup's east edge, SRAM clock feeds and
  both partitions signed off.
- top-floorplan-west: the new floorplan of the top's west end, its track budget and
  global routes.
- top-repair-ir: the top's detailed routing run to convergence, the repair after
  routing and the grid changes for IR drop, on trial copies.
- release-1.0: the ``make signoff`` run of release 1.0 from a clean checkout.
- top-eco-grid: the grid's via stacks split into single cuts and the top's repair
  after routing in the flow, on a trial build; neither kept.
- top-eco-route: every level rebuilt, the top's repair after routing feeding the
  fill stage with the whole design routed again, the route repair stage and the
  sign-off of each level.
- top-eco-guides: the top's repair after routing on the routing stage's guides,
  in two rounds, feeding the fill stage; its sign-off, flat timing and clock
  insertion.
- top-grid-trial: grid variants on copies of the released top, read by the
  sign-off's IR check: split stacks for M6.W.2 and M8 straps on the partitions'
  pin centre lines (best legal-spacing variant 4.35% and 4.91%).
- top-eco-round3: a third round of repair after routing on the repaired top,
  by hand: setup -37.3 ps and no slew miss, but 5 route markers and 2 shorts,
  so not taken.
- top-final-eco: the final ECO on the routed top (split grid stacks, slow
  drivers, late partition inputs, SLVT and one repeater on failing setup
  paths, the whole design routed again on its guides); its top signs off OPEN
  with only the static IR drop open.
- top-final-eco-hold: the final ECO with delay cells at FF on the paths that
  partitions launch, the balance stages ahead of the latest clock gates taken
  out and ``clk_root``'s guides moved to M6 and M7; both runs' routes left
  markers in the spine at x 169 um, so neither was kept.
- top-final-eco-blockages: the same edits with each grid stack's split M6
  pieces covered by one blockage for the route, and the whole design routed
  again with wider guides for marked nets; flat hold on ``u_meter3`` +1.9 ps
  and clk insertion 597.8 ps, but hold into the divider's registers -5.1 ps at
  FF, ``clk_root`` 61.6 um off M6 and M7, and one marker left in the router's
  report, so not kept.
- lookup-output-min-trial: the lookup with its output minimum delay at -55 ps
  instead of -40, to global route on a clean clone: earliest output 18 ps
  later for 36 more hold buffers and 11.8 ps of setup; not in the flow.
- partition-output-margin: both partitions rebuilt with their outputs at
  -55 ps and a repair stage that buffers ports behind delay cells and keeps a
  capacitance margin; both sign off, and flat timing against the top of record
  finds no early output, one hold miss left at ``u_meter3``'s outputs.
- top-clock-tree-trials: where the top's local clock tree loses its time (long
  nets along the spine, about 100 ps over the placement estimate), wide clock
  wires tried at global route (overflow), the top's flow on the new partition
  views (the H-tree trim's best pass now kept; global route left 1 overflow
  entry), and the trim taking delay stages out of the latest tap (every
  register 24 to 32 ps earlier on the stage's estimates).
- top-clock-gate-clones: the dispatch FIFO's and other gated trees detoured over
  the meters at global route (latest top register 515.6 ps at placement, 684.5
  ps routed globally); router settings do not help; clock gates cloned by
  stretch, with at least 18 registers a clone, the AXI tap moved beside the
  divider's buffer and the stage balances fixed, and the taps trimmed again on
  the global route: detailed-routed to 0 markers and repaired after routing,
  clk insertion 525.7 ps and skew 154.9 / 109.5 ps at SS / FF, flat timing
  passing at FF; final ECO and sign-off not yet run.
- short-core-reset: core resets of one and two edges in mid-traffic, the
  dispatch taking the partitions' outputs from before their own reset, and the
  second part of ``test=core_reset`` that fails on the RTL before the fix.
- shift-scan-enable: ``scan_en`` timed as an input in shift mode at every
  level; both partitions rebuilt from an empty build folder and signed off,
  with the worst shift slack on SE and SI pins.

- top-route-adjustment: the top on the new RTL stopped twice at global route,
  where the gated clock nets cross the grid's via columns; first routes on a
  copy with less held back, and 0.10 taken into the flow (no overflow).
- top-rebuild-repair: the top at commit 8eeb45e through global and detailed
  routing and the repair rounds; each round's route of the whole design takes
  setup back to about -120 ps (one 105 um net that the repair split, routed on
  M2 to M4, holds most of it on the worst path); the final ECO now splits nets
  whose far loads stay over the slew limit. Then the final ECO to GDS and sign-off: its route
  left 6 markers beside the grid's stacks that four repairs did not clear,
  setup +13.1 ps and hold +5.5 ps in both modes, the port registers' skew
  113.8 ps after the tap trim, and the route repair stage out of the chain.
- top-strip-keepouts: the top placed again with hard placement blockages under
  the grid's M5 strap pairs and without the second tap trim on the global
  route; every route ended without a marker in about half the time; the final
  ECO's second stage repairs hold and long wires on its own wires; SIGNOFF OPEN
  with only the IR drop open; flat timing fails at SS by 22.5 ps and on the
  meters' reset input budget.
- top-final-wires: the final ECO's second stage puts clk_root on M6 and M7,
  trims the strip's and the meters' taps, moves a load ahead of a hold cell and
  sizes the late lookup inputs' launching registers on its own wires; SIGNOFF
  OPEN with only the IR drop open; flat timing passes at SS and FF; the H-tree
  keeps to M6 and M7; the clock's skew across the levels grows to 190.4 ps.
- walker-clamp: ``test=long_idle`` moves the tick back with a ``TICK_SHIFT``
  change so that every meter's age passes 2^23, and reads the meters of every
  partition clamped by the walker; the walker's reset inverted now fails the
  run, and a walker that never forces a visit still passes every run.

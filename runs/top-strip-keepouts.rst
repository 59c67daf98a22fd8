Top placed again with keep-outs under the grid's strap pairs, without the second tap trim
=========================================================================================

The top was built again from its power grid at commit 677777f, on the same RTL,
constraints and partitions as run record top-rebuild-repair (the partitions
rebuilt and signed off at commit badc18a), with two changes to its flow. The
power grid stage puts a hard placement blockage in every row under each pair of
the top's M5 straps, and the global routing stage no longer trims the H-tree's
taps again on its own parasitics. The final ECO's second stage then gained a
last repair of hold and long wires on the routed wires (commit 551a7eb), and
only that stage and those after it ran again. Every stage ran at 12 threads.
The SRAMs have a typical view only, so every slack that touches them is an
estimate.

Causes
------

Grid stacks under the strap pairs. The grid drops a stack from M2 to M5 at
every rail that an M5 strap crosses. A strap pair (VSS and VDD, 0.12 um each,
0.072 um apart, every 5.4 um) thus has a stack at every row boundary, whose M3
and M4 pads (0.09 and 0.10 um across) cut those layers under the pair at every
row. The 6 markers of run record top-rebuild-repair lay under such pairs in the
spine, x 185.04 to 185.35 um and 196.03 to 196.15 um, as did the pin without
access point that stopped two of its repairs
(``u_dispatch.g_entry_3_.entry_data_131__reg/D`` beside the pair at x 168.84 to
169.15 um). The keep-outs are one blockage a row under each pair, widened to
whole sites and split round the taps and row ends, since the placement check
counts a fixed cell under a blockage as out of its row (559 row-end cells
failed it on the first try): 116 straps in 58 pairs, 5,341 pieces, 505.5 um2,
6.7% of the top's rows. The H-tree's cells keep out of them as well, and the
fill stage takes them out before it fills.

Tap trim on the global route. Read on the clock tree stage's database of run
record top-rebuild-repair with the same scripts (a probe of the arrivals at SS
that the trim reads, not kept in the repository):

.. list-table::
   :header-rows: 1

   * - parasitics
     - strip's first delay stage, input
     - strip's tap total (branch plus mean insertion)
     - top's tap total
   * - placement estimates (clock tree stage)
     - 144.4 ps
     - 484.7 ps
     - 473.4 ps
   * - first global route
     - 231.7 ps
     - 594.7 ps
     - 489.7 ps
   * - final extraction, after the trim took 6 stages out
     - 153.8 ps
     - 381.4 ps
     - 496.0 ps

The global route put about 80 ps more on the west branch (``clk_west``, 153 um)
than the routed design has, so the trim took six stages out of the strip's tap,
whose registers then led the top's by 115 ps at sign-off (port skew 113.8 ps).
With the six stages back, the strip would read about 492 ps against the top's
496 ps. The taps now keep the clock tree stage's trim, and the H-tree net list
that the clock tree stage writes stays true of the layout.

Placement, clock tree and global routing
----------------------------------------

Global placement took 89 s, resizing 44 s and detailed placement 33 s;
utilization of the top's rows 48.7% at placement (48.5% before), setup +12.8 ps
and hold +12.2 / +0.2 ps at SS / FF on placement estimates (+10.5 and
+11.4 / -0.5 ps before). The picture of the placement shows the keep-outs as
white columns across the spine.

The clock tree stage trimmed the taps to within 18.9 ps at SS (423.1 to 442.0
ps, branch plus insertion; 10.7 ps, 459.3 to 470.0 ps before), with 182 clock
gate clones (170 before). Global routing took 119 s (253 s before, which
included the second trim and a second route from the start) and ended with no
overflow: setup -73.1 ps (TNS -2,333.1 ps) after its first route, -14.8 ps
(TNS -21.5 ps) after repair, hold +22.3 / +9.7 ps at SS / FF (before: -64.0 ps,
TNS -1,900.1 ps, and +20.2 / +8.2 ps).

Routes
------

Every route of this build ended without a marker, and each took about half the
time of its counterpart before, which had spent most of its last iterations on
a few tiles beside the strap pairs:

.. list-table::
   :header-rows: 1

   * - route
     - this build
     - run record top-rebuild-repair
   * - detailed routing
     - 1,789 s, 7 iterations, 0 markers
     - 3,516 s, 16 iterations, 4 markers
   * - repair round 1
     - 1,622 s, 7 iterations, 0 markers
     - 6,378 s, 20 iterations, 4 markers
   * - repair round 2
     - 1,858 s, 8 iterations, 0 markers
     - 6,987 s, 20 iterations, 10 markers
   * - final ECO, whole design
     - 2,054 s for the stage, 0 markers
     - about 72 minutes for the route, 20 iterations, 6 markers

Read before each repair round (the repair session, SS and FF loaded together):
setup -121.5 ps (TNS -4,893.5 ps) and hold -99.7 / -68.1 ps on the detailed
route; -29.8 ps (TNS -626.1 ps) and -49.6 / -68.5 ps on round 1's route (-122.2
ps, TNS -3,900.5 ps, before). Round 1 added 217 cells in its repair session and
117 in its FF hold session, round 2 17 and 2.

The final ECO's first stage: 2,058 V7 arrays patched, no M6 piece over 0.64 um;
6 drivers over 288 ps sized up (``u_axi.w_data_18__reg`` to SDFHx4,
``u_west.g109``, ``g111``, ``g115`` to ``g117`` from INVx1 to INVx11); 8 nets
split with 15 repeaters; 11 partition inputs over the budget less the margin,
33 cells sized, 1 left (``u_lookup/lk_in_kind[3]`` at 291.9 ps after the
lookup's mean clock, from 434.4 ps); setup at SS -5.1 ps before the flavour
pass, 133 cells to SLVT, +6.0 ps after on the routed parasitics and placement
estimates of the changed nets.

First sign-off
--------------

The second stage as it stood at 677777f read setup -11.2 ps at SS on its own
wires, and no cell left to take SLVT. ``signoff run signoff/mtr_top.toml
--record`` (12 threads, about 18 minutes) gave ``SIGNOFF FAIL mtr_top: 23
passed; failed: routing, drc, lvs, slack, clocks; open: ir``. Routing, DRC,
LVS and clocks failed only on their pending rows, which no longer matched a
failure: the route, DRC (on 128 of the die's 640 windows) and the trace of the
GDS to the cells' pins were clean, and the port registers spread 35.7 / 25.7 /
20.6 ps at SS / TT / FF (at most 47.05 ps; 113.8 / 74.7 / 56.9 ps before). The
rows were removed. Slack failed on two endpoints:

* setup -14.7 ps at SS into ``scan_out[0]`` (+100.5 ps at TT): from
  ``u_lookup/scan_out[0]`` (492.6 ps after the lookup's clock pin) through
  ``wire4043`` and ``wire4042`` in the spine (x 132.2 and 191.2 um) and 136 um of
  wire on ``net3933`` down the central gap to ``output3220`` on the south edge
  (41.6 ps of wire, 125.6 ps of slew at its end). The lookup's tap no longer
  loses the delay stage that the second trim took from it before, so its
  outputs leave about 20 ps later.
* hold -7.7 / -1.8 / -0.2 ps at SS / TT / FF in both modes, on the scan hop from
  ``u_west.lk_in_tag_15__reg/QN`` to ``u_reset.core_rst_n_reg/SI``: the first
  stage sized that register to SDFHx4 for the lookup's input budget, and the
  final ECO had no hold repair after its edits.

Reg-to-reg setup at SS was +20.9 ps, the static drop that of the build of
record (5.71% / 6.81%), cell area 4,220.8 um2, power 159.8 mW at sign-off's
corner, wire 280,076 um, mutants 96.7% (29 of 30, control 95%).

Last repair on the routed wires
-------------------------------

The final ECO's second stage now repairs hold at SS with the level's margin
and gives each net on a setup path under 0 ps whose wire alone takes over 40 ps
a BUFx12f repeater, halfway along it or, where halfway lies over a partition,
at the corner of its two legs in the top's rows; after such edits the whole
design is routed again on its guides. Here: 1 hold buffer (``hold6621``, on the
scan hop, legalized 49.5 um to x 104.4, y 136.1 um), and one repeater on
``net3933`` at (258.0, 70.1) um, at the spine's south edge over the central
gap, which took setup at SS from -11.2 to +20.9 ps on placement estimates for
its two new nets.

The stage's route of the whole design took 25,106 nets through 8 iterations to
0 markers (the stage took 1,981 s). On its own wires the top then read setup
+14.3 ps and hold +24.5 ps at SS, with no cell needing SLVT and no pin over
320 ps. The fill stage took 64 s, and the GDS merge checked every partition copy
against the DEF (5 of 5, no error).

Sign-off
--------

``signoff run signoff/mtr_top.toml --record`` (12 threads, about 21 minutes)
gave ``SIGNOFF OPEN mtr_top (not signed off): 28 passed; open: ir``. Routing
(0 markers, no open, short or rule violation), DRC (258 rules on 128 of the
die's 640 windows, 0 markers outside the rules that stock blocks break too),
LVS (the GDS traced to the cells' pins) and clocks pass. The static drop is that
of the build of record, 5.71% on VDD and 6.80% on VSS at ``u_lookup`` (at most
2%).

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - run record top-rebuild-repair
   * - setup, functional mode, SS / TT / FF
     - +8.5 / +126.9 / +191.3 ps (``scan_out[0]`` at SS and TT; register to
       register +23.0 ps at SS)
     - +13.1 / +125.0 / +187.9 ps
   * - hold, SS / TT / FF, both modes
     - +24.5 / +11.0 / +0.9 ps (``u_rob.rob_free_return_reg/QN`` to
       ``u_dispatch.write_pointer_3__reg/SI`` at TT and FF)
     - +7.1 / +9.2 / +5.5 ps
   * - port skew, SS / TT / FF
     - 33.4 / 23.9 / 19.0 ps (at most 47.05)
     - 113.8 / 74.7 / 56.9 ps
   * - slew, worst pin
     - 283.9 ps (``u_west.g808/B``, at most 320)
     - every pin under 320 ps
   * - routing markers
     - 0
     - 6 (4 shorts)
   * - cell area, wire, power at sign-off's corner
     - 4,221.2 um2, 279,929 um, 159.8 mW
     - 4,328.3 um2, 278,096 um, 161.3 mW
   * - mutants caught
     - 96.7% (29 of 30), control 95%
     - 96.7%, control 95%

In the shift mode, read from the endpoint table as in run record
shift-scan-enable: 6,452 SE endpoints (the clock gates' SE among them), 6,196
SI and 256 clock gate enables.

.. list-table::
   :header-rows: 1

   * - corner
     - SE setup
     - SE hold
     - SI setup
     - SI hold
   * - SS
     - +3,290.3 (``u_op.op_tick_17__reg/SE``)
     - +28.1 (``u_dispatch.g_entry_8_.entry_data_99__reg/SE``)
     - +5,604.4
     - +24.5 (``u_rob.color_37__reg/SI``)
   * - FF
     - +4,319.7
     - +16.5
     - +5,775.3
     - +0.9 (``u_dispatch.write_pointer_3__reg/SI``)

The surviving mutants are those of run record top-rebuild-repair:
``u_reset.core_ready_visible`` inverted in the draw of all, and bit 1 of a
constant in ``u_meter1``'s window entry in the control draw.

Checks across the levels
------------------------

``make flat-timing`` on the sign-off runs' netlists and parasitics passes at FF
(worst boundary hold +7.2 ps, ``u_meter3/mt_rsp_data[61]``) and fails at SS on
5 items:

* ``u_lookup`` out setup -22.5 ps into ``scan_out[0]``, on the path that
  sign-off reads at +8.5 ps. The port's output budget counts from the mean
  clock arrival of the registers. Flat, that mean takes in the partitions'
  registers, whose clock arrives earlier than the top's own: the reference
  register sits at 463.4 ps at SS (in ``u_meter0``), against 482.8 ps in
  sign-off, which times the partitions as views
  (``u_dispatch.g_entry_14_.entry_data_165__reg``). The other 11.6 ps are the
  lookup's own path and clock, timed flat with the derates.
* ``rst_n`` of the four meters arrives 307.4, 310.5, 313.7 and 317.9 ps after
  each copy's mean clock (at most 300). The final ECO's first stage read them at
  338.5 to 345.0 ps, sized the path and then read it within its 285 ps (budget
  less its margin) on placement estimates of the nets it changed; its route took
  the difference back, and the second stage does not read the input budgets.

The partition port budgets of the lookup and every other pin hold at both
corners. The flat design's worst slack at SS is -22.5 ps for setup and
+17.3 ps for hold.

``make clock-insertion``: ``clk`` insertion 546.6 ps at SS (at most 595;
latest sink ``u_lookup/u_bucket2.u_macro/clk``; 575.2 ps before), skew 177.2 ps
at SS and 128.7 ps at FF across both levels with 5% OCV (at most 100; 224.0 and
151.0 ps before; late spread 117.0 ps at SS), the top's registers from 443.1 to
511.0 ps late at SS and the meters' from 429.6 ps; ``axi_clk`` 493.1 ps with
93.6 ps of skew passes; hold into the divider's registers +38.8 / +17.0 ps at SS
/ FF.

``make top-htree-layers`` now has a net list that matches the layout (37 nets)
and fails on one: ``clk_root`` has 104.1 um on M2 to M5 (allowed 5.0; 51.6 um
on M2 and 42.5 um on M4), against 52.1 um in the build of record. Every other
H-tree net keeps to M6 and M7 within its pin allowance.

``make targets LEVEL=mtr_top``: 6 passed; hold buffers 3.82% of the cell area
(2,037 cells), SLVT 12.6% of the cells, utilization 57.0% of the top's rows,
channels 11.904 and 5.130 um.

``make handoff HANDOFF_DRAFT=1`` built the hand-off views from this build: 40
files, the top marked DRAFT for its OPEN verdict, and the flat netlist linked in
OpenSTA with five partition instances and 126,542 leaf cells (HANDOFF CHECK
PASS).

Not run
-------

The flat misses at SS were not repaired. Read on the routed top at SS, the
meters' ``rst_n`` come from ``u_reset.lookup_rst_n_reg`` through a hold cell
(82.0 ps) and ``final_eco_split_12``, a BUFx12f in the west channel at x 108.3,
y 130.9 um, whose one net reaches all four meters (47.6 ps of wire, 143.6 ps of
slew at ``u_meter3/rst_n``); the top's own setup there is +284.5 ps, so neither
the repeater step for setup paths nor the first stage's input budget step,
which ran before its route, sees it. The hold cell serves one load: the scan
hop into ``u_op.op_slot_count_31__reg/SI`` (hold +16.1 ps at FF with it),
which ``rebuffer4338`` after it drives beside ``u_reset.g27``, the inverter
towards the partitions' resets; hold repair put it at the register's output,
ahead of that split (read on the routed top at FF). An input budget pass on the routed wires,
and a faster path from ``u_lookup`` to ``scan_out[0]``, would each need the
second stage, the fill and sign-off again (about an hour). The second stage's
repeater and hold cell were judged on the sign-off run alone, not on a trial
route.

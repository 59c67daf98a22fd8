Final ECO on its own wires: root net on M6 and M7, taps, hold cells and input budgets
=====================================================================================

The top of run record top-strip-keepouts (placed at commit 677777f) was finished
again with a new second stage of the final ECO (``make top-final-eco``, script
``flow/mtr_top/final_eco_routed.tcl``). The first stage ran again only because
its budget procedures moved into ``flow/mtr_top/final_eco_lib.tcl``, which both
stages now read; its report is the same as before (0 markers, 33 cells sized for
the input budgets, setup +6.0 ps at SS on its estimates) and it took 2,541 s.
Every stage ran at 12 threads. The SRAMs have a typical view only, so every
slack that touches them is an estimate.

Causes
------

Flat timing at SS failed on 5 items on the top of run record
top-strip-keepouts.

* The meters' ``rst_n`` (307.4 to 317.9 ps after each copy's mean clock, at
  most 300) came from ``u_reset.lookup_rst_n_reg`` through ``hold6213`` (HB4,
  82.0 ps) and ``rebuffer4338``: hold repair had put the hold cell at the
  register's output for one load, the scan hop into
  ``u_op.op_slot_count_31__reg/SI``, and the partitions' resets shared it. A
  search of all 577 hold cells' trees on that top found one load that can do
  without its hold cell: ``u_reset.g27/A`` (hold 175.3 ps at SS, of which the
  tree takes 96.0 ps).
* ``scan_out[0]`` (-22.5 ps flat, +8.5 ps at sign-off): the port's budget
  counts from the mean clock arrival of the registers. Flat, that mean takes in
  the meters' 12,092 registers (62% of all), whose clock arrived 30 to 36 ps
  before the top's own registers' (446.6 to 454.4 ps late at SS against
  482.6 ps): the clock tree stage balanced each tap against the top's registers
  on placement estimates, and the top's local trees read slower once routed. A
  top-level estimate of the mean of all levels' registers (each copy's clock pin,
  midway between early and late, plus its views' mean insertion) read the port
  at +1.9 ps on that top, 24.4 ps better than flat timing; the rest is the
  lookup's own path, which leaves about 16 ps later in flat timing than in its
  views, with the 84 ps clock edge at its pin.
* ``clk_root`` had 104.1 um on M2 to M5: its first global route gave it guides
  on M2 to M5 along the spine, where the M6 tracks are full (9 of 9 in a gcell
  row at some x between its cells in all but a few rows, counted on the routed
  top's DEF), and every later route kept to them.

Changes to the second stage
---------------------------

In the order in which they run, after the hold repair at SS that the stage
already made:

1. Root branches. ``clk_root`` goes onto guides of its own (step 5), which makes
   the branches it feeds earlier than on the wires that every repair so far has
   read. The stage reads the root's loads on its routed wires and again with the
   root as a new net estimated on M6 and M7, and a branch that becomes earlier
   than the top's tap by more than half a delay stage gives the top's own tap on
   that branch (the west strip's, or the AXI tap behind the divider) delay stages
   for the difference.
2. Partition taps. While the estimated flat slack of the worst output port is
   under 35 ps, every partition copy that does not launch that path takes one
   more delay stage (BUFx2) ahead of its tap, as long as its inputs' earliest
   arrival keeps 10 ps over its budget (-40 ps), setup through its pins keeps the
   level's margin and its latest clock sink stays 10 ps inside 595 ps; at most 4
   stages.
3. Hold cells. Each leaf load of a hold cell's tree (the hold cell and the
   buffers behind it) whose hold slack at SS stays 50 ps over the level's margin
   without the tree's delay moves to the hold cell's input net.
4. Input budgets. The paths into partition inputs later than 290 ps after the
   copy's mean clock are sized cell by cell (the first stage's procedure), and
   then the registers that launch the other 8 latest paths into each such pin
   take the master that gives their own path the most slack.
5. Guides of their own on M6 and M7 for ``clk_root`` and for the input net of
   any repeater that the stage adds along the spine: a stack at each pin's
   gcell, an M7 column to a trunk row just clear of the nearest partition's halo,
   and an M6 trunk over that partition, whose views block M1 to M5 only.
6. The stage reads the input budgets and the ports' estimate again on its
   route's wires, for its report.

The marker-spot step left the build: it is kept, outside the build, in
``flow/mtr_top/final_eco_marker_spots.tcl``. The H-tree's net list that
``make top-htree-layers`` reads is now ``build/mtr_top/htree_nets_final.txt``:
the clock tree stage's list and the stages that the final ECO adds.

Runs
----

Four runs of the second stage on the same first stage (about 35 minutes each),
each followed by the fill stage and the GDS merge:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - steps 2, 3, 4 (cell by cell only) and root guides; hold repair after the
       taps
     - stopped at the hold repair: repair_timing stops on the read parasitics
       (EST-0104) once cells and nets have been made by hand in the session, so
       the hold repair runs first
   * - 1, again
     - hold repair first
     - 0 markers; 16 tap stages (4 a meter); ``clk_root`` 4.9 um off M6 and
       M7 (pass); setup +0.4 ps at SS on the stage's wires: the repeater on
       ``net3933`` was routed north through the spine on M2 to M6 (58.8 ps
       of wire; 6.5 ps on M6 over ``u_meter1`` before)
   * - 2
     - the repeater's input net on guides of its own
     - 0 markers; ``clk_root`` 1.8 um off; setup +18.3 ps; sign-off FAIL on
       hold at FF (-5.3 ps, ``u_west.desc_count_19__reg/QN`` to
       ``u_op.op_slot_count_19__reg/D``, 6 endpoints) and port skew at SS
       (47.7 ps, at most 47.05, 16 of the strip's port registers): the root's
       new route made the west branch 21.6 ps earlier at SS, the east 10.3 ps
       and the top's tap 3.9 ps, read on the extracted wires. Flat timing passed
       at SS and FF (``scan_out[0]`` +38.6 ps, ``u_lookup`` latest input
       294.8 ps, the meters' ``rst_n`` 157.1 to 199.3 ps)
   * - 3
     - step 1
     - 1 stage at the strip's tap; sign-off OPEN (IR only; setup +14.5 ps,
       hold +0.6 ps); flat timing FAIL at SS on ``u_lookup/lk_in_kind[3]`` at
       301.5 ps: the path from ``u_west.op_slot_reg`` (SDFHx2, L flavour,
       166.9 ps of slew on its QN) now launched 20 ps later, and the input
       budget step had sized only the paths from ``u_op.op_kind_*__reg``
   * - 4
     - step 4's launching registers
     - the build of this record, below

The second stage of run 4
-------------------------

The root's branches: ``htree_west/A`` 76.0 ps at SS on the routed wires and
50.8 ps with ``clk_root`` estimated on M6 and M7, against 57.5 and 50.8 ps for
the top's tap, so the strip's tap took one delay stage
(``htree_stage_strip_9``); the AXI tap none (59.2 ps). The placement estimate
reads every load of the root alike, 14 ps earlier at the lookup's clock pin than
the route then gave, so the stage's later steps read the lookup's budget
pessimistically.

The partitions' taps: the estimated flat slack of the worst output port
(``scan_out[0]``, launched by ``u_lookup``) went from -8.1 to +22.6 ps in four
rounds; each round gave each meter tap one stage, and the meters' earliest
inputs fell from 53.6 to -14.7 ps after their mean clock (at least -30 for the
step) and their latest clock sinks rose to 553.8 ps at SS. The lookup launches
the path and took no stage.

Hold cells: ``u_reset.g27/A`` moved ahead of ``hold6213`` (hold 177.0 ps at SS,
96.1 ps of it the tree's), the only load of the 577 hold cells' trees that
qualified; ``hold6213`` keeps its scan hop.

Input budgets: 5 cells sized on the paths from ``u_op.op_kind_*__reg`` and 2
launching registers, ``u_op.op_kind_3__reg`` and ``u_west.op_slot_reg`` from
SDFHx1 and SDFHx2 (L flavour) to SDFHx4 in SLVT (332.1 and 368.3 ps of slack on
their paths into ``u_lookup/lk_in_kind[3]``). No repeater was needed, so only
``clk_root`` took guides of its own.

The route of the whole design took 25,070 nets to 0 markers; the stage took
2,297 s. On its own wires: setup +15.4 ps and hold +24.0 ps at SS, no pin over
320 ps, no partition input over its budget, the ports' estimate +49.2 ps. The
fill stage and the GDS merge (5 of 5 partition copies against the DEF, no error)
followed.

Sign-off
--------

``signoff run signoff/mtr_top.toml --record`` (11 threads, about 18 minutes)
gave ``SIGNOFF OPEN mtr_top (not signed off): 28 passed; open: ir``. Routing
(0 markers), DRC (128 of the die's 640 windows, 0 markers outside the rules that
stock blocks break too) and LVS (the GDS traced to the cells' pins) pass. The
static drop is unchanged, 5.71% on VDD and 6.80% on VSS at ``u_lookup`` (at
most 2%).

.. list-table::
   :header-rows: 1

   * - figure
     - this build
     - run record top-strip-keepouts
   * - setup, functional mode, SS / TT / FF
     - +15.4 / +131.5 / +199.4 ps (SS: ``u_dispatch.head_162__reg`` to a
       dispatch entry's clock gate enable; ``scan_out[0]`` +17.0 ps)
     - +8.5 / +126.9 / +191.3 ps
   * - hold, SS / TT / FF, both modes
     - +24.0 / +11.0 / +0.8 ps (``u_rob.rob_free_return_reg/QN`` to
       ``u_dispatch.write_pointer_3__reg/SI`` at TT and FF)
     - +24.5 / +11.0 / +0.9 ps
   * - port skew, worst corner
     - 36.6 ps (at most 47.05)
     - 33.4 ps
   * - slew, worst pin
     - 284.8 ps (``u_west.g808/B``, at most 320)
     - 283.9 ps
   * - cell area, wire, power at sign-off's corner
     - 4,222.5 um2, 279,919 um, 159.8 mW
     - 4,221.2 um2, 279,929 um, 159.8 mW
   * - mutants caught
     - 96.7% (29 of 30), control 95%; the same survivors
     - 96.7%, control 95%

In the shift mode (6,452 SE endpoints, the clock gates' among them, and 6,196
SI): SE hold +31.7 / +18.8 ps and SI hold +24.0 / +0.8 ps at SS / FF, SE setup
+3,291.1 ps and SI setup +5,602.8 ps at SS.

Checks across the levels
------------------------

``make flat-timing`` on the sign-off runs' netlists and parasitics passes at SS
and FF. At SS the worst boundary setup is +26.9 ps (``u_lookup`` to
``scan_out[0]``); the lookup's latest input arrives 265.3 ps after its mean
clock (284.2 ps before), the meters' latest 162.7 to
203.9 ps (``rst_n`` 307.4 to 317.9 ps before), their earliest -12.9 to
-24.4 ps (at least -40). At FF the worst boundary hold is +7.3 ps
(``u_lookup/lk_out_profile[50]``; +7.2 ps before, at ``u_meter3``). The flat
design's worst slack at SS is +10.3 ps for setup and +24.0 ps for hold.

``make clock-insertion``: ``clk`` insertion 567.4 ps at SS (at most 595; latest
sink ``u_meter0/u_bank0.u_macro/clk``; 546.6 ps before), skew 190.4 ps at SS and
131.2 ps at FF across both levels with 5% OCV (at most 100; 177.2 and 128.7 ps
before). The meters' registers now arrive 513.3 to 528.1 ps late on mean at SS,
against 480.0 ps for the top's and 452.9 ps for the lookup's, whose earliest
register (377.0 ps early) and the meters' SRAMs bound the skew. ``axi_clk``
487.7 ps with 93.1 ps of skew passes; hold into the divider's registers +39.0 /
+17.1 ps at SS / FF.

``make top-htree-layers`` passes: none of the 54 H-tree nets (the clock tree
stage's 37 and the 17 added stages' nets) lies off its layers beyond its pin
allowance; ``clk_root`` has 1.6 um on M2 to M5 at its 5 pins (5.0 allowed;
104.1 um before), 115.7 um on M6 and 28.9 um on M7.

``make scan-shift`` shifts patterns through all 12 chains of the final top
(``build/mtr_top/12_final.v`` with both partitions' final netlists) and both
partitions alone: 16 passed, 0 failed, and its three bad-input cases fail as
they must.

``make targets`` at each level: meter and lookup 2 passed each (unchanged); the
top 6 passed (hold buffers 3.82% of the cell area, SLVT 12.6% of the cells,
utilization 57.0% of the top's rows, channels 11.904 and 5.130 um). ``make
reset-sim`` passes.

``make handoff HANDOFF_DRAFT=1`` built the hand-off views from this build: 40
files, the top marked DRAFT for its OPEN verdict, and the flat netlist linked in
OpenSTA with five partition instances and 126,558 leaf cells (HANDOFF CHECK
PASS).

Not run, and weaknesses
-----------------------

* The four meter taps took four stages each to give the output ports 35 ps of
  estimated margin, which moves the meters' registers about 40 ps behind the
  top's and grows the skew across the levels; a balance against the top's
  registers alone would have given them about two. The rule was judged on this
  top only.
* The root branch step reads the branches' difference from the routed wires
  against a placement estimate that puts every load of the root at one
  arrival; it matched the route within about 6 ps here.
* The stage's hold repair reads SS only; hold at FF stands at +0.8 ps in
  sign-off, on a scan hop that no step of this stage touched.
* The lookup's boundary hold at FF is +7.3 ps in flat timing; the lookup's clock
  now arrives about 21 ps earlier than before, with ``clk_root`` on M6.
* The first stage ran again at this commit only because its procedures moved;
  it was not judged again beyond its report.

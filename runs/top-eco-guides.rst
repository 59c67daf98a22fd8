Top: repair after routing on the routing stage's guides, in two rounds
=====================================================================

Stage: the top's repair after routing and its route, fill, GDS and sign-off,
on the build of run record top-eco-route (partitions and the top through its
routing stage unchanged, same flow, same route), on a machine of 15 cores (AMD
EPYC at 2.45 GHz), at the top's pinned thread count of 12. The sign-off runs
used 8 threads. This is not one ``make signoff`` run: the stages were started
by hand, and the partitions were not built or signed off again. Every slack,
insertion and power figure touches the SRAMs' typical-only models and is an
estimate.

Cause
-----

Run record top-eco-route routed the repaired top again from a new global
route of the whole design. Its hold repair had been sized on the old route's
wires, and the new route gave every net new guides, so the repair no longer
held (hold -109.9 ps at SS). A look at the clock on this build showed how far
the guides matter at the top: on the routing stage's global route the top's
``clk`` registers spread from 521.8 to 685.4 ps of clock arrival at SS (mean
of early and late), against 478.9 to 567.2 ps on the routed and extracted
wires of the same design, and 454.9 to 508.2 ps on the placement estimate at
the clock tree stage. The local tree's upper nets, held to M6 and M7, carry
the difference: ``clknet_1_0_0_clk_top`` has 57.6 fF of wire on the global
route, 41.8 fF extracted and 33.5 fF estimated, and ``clkbuf_leaf_0_clk_top``
takes 204 ps on the global route against 122 ps extracted. A repair is only as
good as the wires it reads, and only the routed wires give the clock that
sign-off sees.

Change
------

* Each edit session of the repair opens an incremental global route before its
  edits (``global_route -start_incremental``) and closes it after legalizing
  (``-end_incremental``). On a routed database this reads the stored guides,
  and only the nets that the session adds or changes get new guides; a trial
  with one inserted buffer and one resized cell changed the guides of one net
  besides the new one. Each session fails on overflow.
* The route step takes the wires off every signal net, checks that every net
  with two pins or more still has guides, and runs detailed routing of the
  whole design on them, for up to 21 iterations. It no longer routes the design
  globally.
* The clock drivers of slow clock pins are sized at TT ahead of the hold
  repair at FF (before, the FF session came first and did not see the resize).
* The repair runs in two rounds (``make top-eco``): the second extracts the
  first round's route and repairs what that route changed.
* The clock session also moves each leaf buffer whose register clock pins
  read over 57 ps at TT onto the centre of its registers, with the tree's
  dummy loads on its net, when it stands more than 10 um from them (added
  after rounds 1 and 2 below were signed off; section "Clock leaf drivers
  moved"). The route repair
  stage (``make top-fix``) follows, and the fill stage now reads its database.

Round 1
-------

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After, in the session's own timer
     - Cells
   * - design, setup and hold, SS
     - setup -108.1 ps, 124 slew misses at SS
     - setup +11.4 ps, hold repaired at SS
     - 140 added, 19 resized
   * - clock drivers, TT
     - ``u_dispatch.station_134__reg/CLK`` over 57 ps
     - ``clkbuf_4_14__f_u_dispatch.station_clk`` from BUFx12f to BUFx24
     - 1 resized
   * - hold, FF
     - 150 endpoints
     - +10.0 ps
     - 249 added
   * - hold, TT and SS
     - no miss
     - no change
     - none

Every session's incremental global route ended without overflow. The route
step took the wires off 24,245 nets and routed the whole design on the kept
guides in 48.1 minutes, markers after each iteration: 25154, 7018, 6150, 1582,
723, 441, 298, 197, 108, 78, 43, 35, 33, 33, 3, 2, 0 (the routing stage's own
route: 24080 ... 0 in its 15th). No marker was left, so the route repair stage
had nothing to do.

Sign-off of round 1 (fill stage on it, ``signoff run signoff/mtr_top.toml
--record``, 20 minutes at 8 threads): ``SIGNOFF OPEN mtr_top (not signed off):
24 passed; open: ir, drc, slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (no repair)
     - top-eco-route (new global route)
     - Round 1
   * - routing, LVS
     - clean, clean
     - 1 marker, clean
     - clean, clean
   * - setup, SS
     - -108.1 ps, 61 endpoints
     - -103.2 ps, 54
     - -176.0 ps, 58 (``u_dispatch.head_162__reg`` to
       ``u_dispatch.mt_req_tick_70__reg``)
   * - hold, SS / TT / FF
     - -25.6 / -42.0 / -54.8 ps
     - -109.9 / -97.9 / -98.1 ps
     - +14.9 / +11.9 / +3.0 ps
   * - slew over 320 ps, SS
     - 124 pins, worst 495.3 ps
     - 56 pins, worst 880.7 ps
     - 11 pins, worst 631.6 ps (``hold6888/A``); 26.6 fF on ``hold7358/Y``
   * - clock-pin slew, TT (at most 60 ps)
     - 62.3 ps, 2 pins
     - 62.7 ps, 4 pins
     - 65.8 ps, 9 pins (``u_dispatch.station_125__reg/CLK``)
   * - ``clk`` port skew, SS (at most 47.05 ps)
     - passes
     - 92.4 ps
     - 42.4 ps
   * - DRC, IR drop
     - M6.W.2 446, V7.M7.EN.1 32; 5.64% / 6.66%
     - 444, 32; 5.64% / 6.66%
     - 446, 32; 5.64% / 6.66%

Hold now passes at every corner and the port skew holds. The setup miss has a
new cause: the repair had sized ``u_dispatch.g4029`` (BUFx3 to BUFx4f) and
``u_dispatch.g4030`` (BUFx6f to BUFx12f), so the 125 um net between them
(``_09542_``) took new guides, and among the kept guides of a full design those
ran on M2 and M3 (151 and 110 guide boxes, against 20 and 12 before). Its seven
loads then saw 595 ps of slew at SS, and ``g4030`` took 272 ps. The other slew
misses are of the same kind, and one is on the net from ``hold6888`` at (114,
7) um to ``hold7358``, a hold buffer that the FF session added at (186, 71) um. The clock-pin
slew misses are on ``clknet_4_14__leaf_u_dispatch.station_clk``, whose BUFx24
stands 65 um from its seven registers beside the tree's dummy load: no size of
buffer meets 60 ps over that wire.

``make flat-timing`` and ``make clock-insertion`` on round 1 (both partitions'
sign-off results from run record top-eco-route):

* flat timing: 8 failures at SS, 19 at FF. At SS the same budget misses as in
  release 1.0 (``lk_in_kind[3:0]`` up to 406.3 ps and each meter's ``rst_n``
  369.3 to 377.1 ps after the copy's mean clock, budget 300 ps); at FF
  ``u_meter3``'s outputs miss hold by 1.9 ps (``mt_rsp_data[51]`` into
  ``u_dispatch.g_response_3_.data_51__reg``), and partition outputs leave
  earlier than their 48 ps budget (35 pins at ``u_lookup``, 6 at each of
  ``u_meter0`` and ``u_meter1``).
* clock insertion: ``clk`` 615.4 ps at SS (at most 595) at
  ``u_dispatch.g_entry_0_.entry_data_128__reg``, skew 202.1 ps at SS and 151.6
  ps at FF (at most 100); the divider's registers now meet hold (+41.7 ps at SS,
  +18.5 ps at FF, against -4.3 and -12.3 in release 1.0); ``axi_clk`` 535.0 ps
  with 88.1 ps of skew passes.

Round 2
-------

The second round extracted round 1's route and repaired it in the same
sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After, in the session's own timer
     - Cells
   * - design, setup and hold, SS
     - setup -176.0 ps, 11 slew misses at SS
     - setup +12.1 ps, 13 buffers on 10 nets for slew, hold repaired
     - 28 added, 10 resized
   * - clock drivers, TT
     - ``u_dispatch.station_132__reg/CLK`` over 57 ps
     - ``clkbuf_4_15__f_u_dispatch.station_clk`` from BUFx12f to BUFx24
     - 1 resized
   * - hold, FF
     - 2 endpoints
     - +10 ps
     - 2 added
   * - hold, TT and SS
     - no miss
     - no change
     - none

The route step took the wires off 24,997 nets and routed the design on the
kept guides in 52.7 minutes: 24890, 7533, 5977, 1247, 577, 334, 215, 183, 150,
139, 43, 12, 12, 3, 3, 3, 8, 8, 0 markers. The route repair stage again had
nothing to do. Sign-off (``signoff run signoff/mtr_top.toml --record``, 64
minutes at 3 threads beside another route) gave ``SIGNOFF OPEN mtr_top (not
signed off): 24 passed; open: ir, drc, slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Round 1
     - Round 2
   * - routing, LVS
     - clean, clean
     - clean, clean
     - clean, clean
   * - setup, SS
     - -108.1 ps, 61 endpoints
     - -176.0 ps, 58
     - -71.3 ps, 52 (``u_dispatch.head_165__reg`` to
       ``u_dispatch.mt_req_tick_49__reg``), 1.63 ns in all
   * - setup, TT / FF
     - not in that run's record
     - +51.5 / +175.5 ps
     - +158.2 / +224.7 ps
   * - hold, SS / TT / FF
     - -25.6 / -42.0 / -54.8 ps
     - +14.9 / +11.9 / +3.0 ps
     - +22.0 / +12.3 / +4.4 ps
   * - slew over 320 ps
     - 124 pins at SS, worst 495.3 ps
     - 11 pins, worst 631.6 ps
     - 5 pins at each corner, worst 328.3 ps at SS (``u_dispatch.g4927/A``)
   * - capacitance
     - passes
     - 1 pin (26.6 fF, at most 23.04)
     - passes
   * - clock-pin slew, TT (at most 60 ps)
     - 62.3 ps, 2 pins
     - 65.8 ps, 9 pins
     - 68.7 ps, 5 pins (``u_dispatch.station_125__reg/CLK``)
   * - ``clk`` port skew, SS / TT / FF (at most 47.05 ps)
     - passes
     - 42.4 / 39.0 / 36.8 ps
     - 41.6 / 38.2 / 36.0 ps
   * - DRC, IR drop
     - M6.W.2 446, V7.M7.EN.1 32; 5.64% / 6.66%
     - 446, 32; 5.64% / 6.66%
     - 446, 32; 5.64% / 6.66%
   * - wire length, cell area
     - 292,779 um, 4,150.2 um2
     - 293,369 um, 4,196.5 um2
     - 293,402 um, 4,200.6 um2

The second round took setup from -176.0 to -71.3 ps, the slew misses from 11
to 5 and kept hold at every corner. What is left has the cause of round 1: the
worst path now runs through ``wire6984``, the BUFx16f that round 1 put on the
FIFO head's select, which drives 43.8 fF over 125 um, from x 248 to the loads
at x 133 um, so that ``u_dispatch.g4948`` sees 328 ps of slew and takes 199.6
ps. Each round repairs the nets that the previous route left slow, and its own
route lays the nets it changed among kept guides, where a few long ones end on
the lower layers again. The clock-pin slew is the same leaf net as in round 1,
whose BUFx24 stands 65 um from its registers.

Scripts on the repaired top
---------------------------

Run on round 2's build, with both partitions' sign-off results of run record
top-eco-route:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make flat-timing``
     - FAIL, 8 failures at SS, 18 at FF. At SS every boundary path meets setup
       (+60.1 ps, ``scan_out[1]`` from ``u_lookup``) and hold (+19.3 ps, into
       ``u_dispatch.g_response_3_.data_51__reg`` from ``u_meter3``); the
       budget misses are release 1.0's: ``lk_in_kind[3:0]`` up to 405.2 ps and
       each meter's ``rst_n`` 370.4 to 376.8 ps after the copy's mean clock
       (budget 300). At FF ``u_meter3``'s outputs miss hold by 2.4 ps and 46
       partition outputs leave earlier than their 48 ps budget (35 at
       ``u_lookup``, 5 at ``u_meter0``, 6 at ``u_meter1``).
   * - ``make clock-insertion``
     - FAIL: ``clk`` 610.4 ps at SS (at most 595) at ``u_dispatch.head_44__reg``,
       the lookup's SRAMs at 608.7 ps; skew 196.5 ps at SS, 151.7 ps at FF; hold
       into the divider's registers met (+41.6 ps at SS, +18.4 ps at FF);
       ``axi_clk`` 533.5 ps, skew 86.5 ps.
   * - ``make top-htree-layers``
     - FAIL, 2 of 52 nets: ``clk_root`` 48.7 um off M6 and M7 (5.0 allowed),
       ``clk_west`` 3.1 um (3.0 allowed). The repair's route takes the H-tree's
       wires off as well and routes them again on their guides.
   * - ``make scan-shift``
     - PASS, 16 chains passed, none failed, and its three checks of a bad
       input failed as they should.
   * - ``make reset-sim``
     - PASS
   * - ``make targets LEVEL=mtr_top``
     - PASS: hold cells 5.52% of cell area (2,805 buffers), SLVT 12.1% of
       cells, utilization 56.7% of the top's rows, channels 11.904 and 5.130 um.

Weaknesses found
----------------

* Each round's route lays the nets it changed among guides that fill the
  spine, and a long one can end on M2 and M3: a round repairs the slow nets of
  the previous route and may leave new ones (-176.0 ps after round 1, -71.3
  after round 2). A third round was not run; the cause lies with the long
  spine nets of the dispatch FIFO's head select (125 um from a driver at x 248
  to loads at x 133 um), which placement put apart.
* The edit sessions legalize their new cells with every other cell locked and
  do not bound how far a new cell lands from its driver: in round 1 a hold
  buffer stood 136 um from its driver. Where the repair meant to put it was not
  traced.
* A leaf driver that the tree builder left far from its registers cannot meet
  the clock-pin slew by sizing; the clock session now moves such drivers onto
  their registers (section "Clock leaf drivers moved").
* The repair's route moves the H-tree's wires as well (``clk_west`` now off its
  layers by 0.1 um).
* Both rounds and their routes take about two hours at 12 threads.

Clock leaf drivers moved
------------------------

A copy of the build ran both rounds again with the clock session that moves
far leaf drivers (commit of this record). The first round moved
``clkbuf_4_14__f_u_dispatch.station_clk`` 63.0 um onto its 7 registers with
its dummy load, the second moved ``clkbuf_4_15__f_u_dispatch.station_clk``
38.3 um onto its 9 registers; both were also sized to BUFx24. The first round's
route ended with 1 marker after 21 iterations (25182 ... 3, 3, 3, 1, 1, 1, 1,
1), which the second round's route took away: 25386, 7181, 6191, 1314, 527,
342, 212, 165, 110, 77, 52, 35, 35, 3, 3, 3, 1, 1, 1, 0 (48.7 minutes). The
second round's repair started from setup -157.4 ps and added 32 cells and
resized 11. The result was copied into the project's build and signed off
there (``signoff run signoff/mtr_top.toml --record``, 13 minutes at 12
threads); a sign-off inside the copy, whose build held no partition sign-off,
read the partitions' power and drop wrongly (5.7 mW, 1.07%) and failed
``levels``, and is not counted.

.. list-table::
   :header-rows: 1

   * - Check
     - Round 2 (above)
     - Both rounds with leaf drivers moved (the flow's result)
   * - routing, LVS
     - clean, clean
     - clean, clean
   * - setup, SS / TT / FF
     - -71.3 ps (52 endpoints) / +158.2 / +224.7
     - -58.3 ps (39 endpoints, 1.31 ns in all; ``u_dispatch.head_163__reg``
       to ``u_dispatch.mt_req_tick_54__reg``) / +167.6 / +243.5
   * - hold, SS / TT / FF
     - +22.0 / +12.3 / +4.4 ps
     - +25.8 / +17.1 / +9.3 ps
   * - slew over 320 ps
     - 5 pins at each corner, worst 328.3 ps
     - 1 pin at SS, ``u_west.g114/Y`` at 337.6 ps (the west strip's driver of
       ``lk_in_tenant[3]``, a net the repair did not change); none at TT and FF
   * - clock-pin slew, TT (at most 60 ps)
     - 68.7 ps, 5 pins
     - 47.5 ps, passes
   * - ``clk`` port skew, SS (at most 47.05 ps)
     - 41.6 ps
     - 41.3 ps
   * - DRC, IR drop
     - 446, 32; 5.64% / 6.66%
     - 446, 32; 5.64% / 6.66%
   * - wire length, cell area
     - 293,402 um, 4,200.6 um2
     - 293,158 um, 4,201.0 um2

That sign-off read ``SIGNOFF FAIL mtr_top (not signed off): 24 passed;
failed: clocks; open: ir, drc, slack, electrical``: nothing failed under the
pending row of ``clocks`` any more. The row was removed, and ``signoff run
signoff/mtr_top.toml --only clocks`` in an output folder of its own then
read ``PASS clocks 16 of 16 items passed``.

The routed top of this result, drawn by ``flow/common/routed_picture.py``:
runs/top-eco-guides-routed.png.

The scripts on this result (both partitions' sign-off of run record
top-eco-route):

* ``make flat-timing``: FAIL, 9 at SS, 19 at FF. Boundary paths meet setup
  (+61.3 ps) and hold (+21.0 ps) at SS; the budget misses are those above plus
  ``lk_in_tenant[3]`` at 300.7 ps, behind ``u_west.g114``'s slow net; at FF
  ``u_meter3``'s outputs miss hold by 0.8 ps and 47 partition outputs leave
  early (35 at ``u_lookup``, 6 at each of ``u_meter0`` and ``u_meter1``).
* ``make clock-insertion``: FAIL, ``clk`` 612.5 ps at SS at
  ``u_dispatch.g_entry_0_.entry_data_128__reg``, skew 197.5 ps at SS and 149.6
  ps at FF; hold into the divider's registers +19.0 ps at SS and +4.6 ps at FF;
  ``axi_clk`` 533.2 ps, skew 86.5 ps.
* ``make top-htree-layers``: FAIL, 1 of 52 nets, ``clk_root`` 52.7 um off M6
  and M7 (``clk_west`` 2.5 um, within its 3.0).
* ``make targets LEVEL=mtr_top``: PASS, hold cells 5.52%, SLVT 12.1%,
  utilization 56.7%.
* ``make scan-shift``: PASS, 16 chains passed, none failed, and its checks of a
  bad input failed as they should.

Not run
-------

``make signoff`` as one command; the partitions were neither rebuilt nor
signed off again here (their figures are those of run record top-eco-route,
equal to release 1.0's); ``make reset-sim`` on the last variant (the RTL and
the bench did not change); a third repair round.

Top: final ECO with hold at FF on partition paths, balance stages and the H-tree root
=====================================================================================

Two runs of ``make top-final-eco`` at 12 threads on the route repair stage's
database (``11_fix``) of run record top-eco-guides, with the final ECO's script
extended; the second run's scripts are those of commit fd644b0
(``flow/mtr_top/final_eco.tcl``, ``final_eco_hold.tcl``,
``final_eco_clock.tcl``). Neither run routed clean, so neither was kept: the
commit after fd644b0 restores the stage of run record top-final-eco, whose
database the build keeps, and every figure of the design stays that record's.
No GDS, sign-off run, flat timing or clock insertion was run on either result.
The analysis below was read in sessions of their own on the final layout of
run record top-final-eco, with the sign-off's libraries and parasitics of each
corner. The SRAMs have a typical view only, so every figure that touches them
is an estimate.

Why: three misses of run record top-final-eco
---------------------------------------------

Flat hold at FF on ``u_meter3``'s outputs. Read in a session of its own with
the sign-off's FF libraries, the top's final layout and its FF parasitics, the
top's worst hold path on the partitions' views is the same path that flat
timing fails, ``u_meter3/mt_rsp_data[51]`` into
``u_dispatch.g_response_3_.data_51__reg``, at +5.8 ps against -8.3 ps flat.
The capture side is identical in both (345.7 ps at the register). The launch
differs by 14.1 ps: the view's clock-to-output arc reads 216.0 ps, the flat path
from the meter's clock pin to the output 206.8 ps, which is 217.7 ps before the
5% early derate; the tap also reads 4.0 ps slower into the view's clock pin.
The derate that flat timing applies inside a partition is not in its view.
The same reading for each copy's outputs, worst hold at FF:

.. list-table::
   :header-rows: 1

   * - copy
     - on the views
     - flat
     - difference
   * - ``u_lookup``
     - +16.8 ps
     - +11.6 ps
     - 5.2 ps
   * - ``u_meter0``
     - +20.9 ps
     - +6.5 ps
     - 14.4 ps
   * - ``u_meter2``
     - +24.4 ps
     - +10.7 ps
     - 13.7 ps
   * - ``u_meter3``
     - +5.8 ps
     - -8.3 ps
     - 14.1 ps

Clock insertion. The latest top registers are the gated trees of the dispatch
FIFO. The clock tree stage balances each group of registers to the latest
group's mean on placement estimates, with delay stages (``clk_delay_N``) ahead
of the gate. On the routed top, 22 gates' registers arrive later than 585 ps at
SS, 589.0 to 611.7 ps; each has two to five balance stages ahead of it. Taking
out the stage right ahead of 17 of them, the dispatch FIFO's 15 entry gates,
its head gate and its station gate, on the final layout in a session of its
own, read:

.. list-table::
   :header-rows: 1

   * - figure
     - as routed
     - stages out
   * - latest top register at SS
     - 611.7 ps
     - 599.2 ps (the next gates up: ``u_rob`` entry 1, request 1)
   * - setup at SS
     - +17.2 ps
     - +22.0 ps
   * - hold at SS
     - +23.9 ps
     - +12.6 ps (a scan input)
   * - hold at FF
     - +5.8 ps
     - +5.8 ps

Hold stays because the entries' hold paths run between entries, which move
together (worst per entry 11.7 to 14.5 ps at FF). Taking the stages out of
only the latest gates, or speeding one tree, would not: the paths that an
entry launches hold by 10 to 14 ps at FF, about one stage's delay.

H-tree root. The first global route gave ``clk_root`` guides on M2 to M5 away
from its five cells (x 142 to 146, 172 to 182 and 237 to 250 um), although
clock nets route on M6 and M7, and the later routes keep them: 69 of its 232
guides.

What the two runs added
-----------------------
1. Hold at FF on the paths that partitions launch (both runs). A session of
   its own at FF, on the routed, repaired top with the partitions' FF views,
   lists every top register input whose worst hold path starts at a partition
   and holds by less than 25 ps (the views' 14.4 ps optimism at the meters and
   8 ps for the route that follows), tries the kit's delay cells (HB1 to HB4)
   before it, shortest first, and keeps the first that reaches the margin. The
   final ECO puts the listed cells in beside their registers and stops if setup
   at SS at the pin falls under 10 ps. In the second run any other input under
   5 ps once the balance stages are out would get a cell too; none did.
2. Balance stages (second run). Each top clock gate whose latest register
   arrives later than 588 ps at SS (595 ps less 7) loses the ``clk_delay_N``
   stage that drives its clock pin; the FF session takes the same stages out
   before it lists its cells.
3. H-tree root (second run). Each ``clk_root`` guide on M2 to M5 that does not
   touch one of its five cells moves to M6 (from M2 and M4) or M7 (from M3 and
   M5), so that guides that met on adjacent layers still do.
4. Markers (second run). If the route of the whole design leaves markers, the
   wires of every net of a cell within 3 um of a marker come off and the route
   repair's rounds run on them, then again at 6 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (delay cells only)
     - run 2 (all four)
   * - delay cells listed at FF
     - 41 (38 HB1, 2 HB2, 1 HB3), 35 on ``u_dispatch.g_response_3_`` and 6 on station registers
     - 35, all on ``u_dispatch.g_response_3_``
   * - setup at SS at those pins with the cells in
     - 597.1 ps or more
     - 649.7 ps or more
   * - balance stages out; latest top register at SS before routing
     - none
     - 22; 612.5 to 592.8 ps
   * - worst hold at FF in the FF session, before and after the stages
     - not read
     - +9.3 and +7.6 ps (on ``11_fix``)
   * - ``clk_root`` guides moved
     - none
     - 69 of 232
   * - markers after the route of the whole design (20 iterations)
     - 2
     - 3
   * - markers after the route repair's rounds
     - 2 after each of three rounds on the marked nets
     - 92 after the first round on the 379 nets within 3 um of the markers; stopped
   * - setup at SS on the routed extraction
     - +12.3 ps
     - not reached
   * - stage time
     - 6,160 s
     - stopped after about 6,300 s

Run 1's two markers: an M6 spacing between ``VSS`` and ``net6944`` at
(168.87, 78.26) um and an M2 short between ``_05808_`` and ``_06057_`` at
(168.87, 74.43) um. Run 2's three: shorts to ``VSS`` on M4 at (168.85, 72.35)
um and to ``VDD`` on M6 at (169.07, 72.26) and (169.07, 72.29) um, from
``net3524`` and ``_05309_``. All lie in the spine at x 169 um, y 72 to 79 um,
beside a VDD stack of the grid (its M5 strap at x 169.03 to 169.15 um, with 16
split V6 vias, each an M6 piece of 54 by 54 nm, between y 71.5 and 79.5 um), among the dispatch FIFO's entry-tree clock buffers
(``clkbuf_4_2_0_u_dispatch.g_entry[0..4]``, ``clkload*``), its small logic and
the entries' registers. The route of run record top-final-eco, on the same
guides with 1 repeater and 24 resized cells fewer, ended with 0 markers; any
edit moves the outcome there. The window pass gave the router 379 nets at once
in that region, and its first round of 7 iterations ended with 92 markers, so
the run was stopped as not converging.

Open
----

- The final ECO's route of the whole design does not converge reliably at the
  spine at x 169 um. A next attempt should make room there before the route
  (placement padding or a partial blockage around that grid stack, or the
  stack moved), then carry the three edits above again.
- The partitions' FF views read hold at the top 5% of their clock-to-output
  better than flat timing does, since the derate inside a partition is not in
  its view. The top's own sign-off on the views therefore passes hold on
  ``u_meter3``'s outputs that flat timing fails. Views written with the early
  derate applied to their arcs, or a hold margin at the top of that size on
  paths from partitions, would close the gap; neither is in the flow.
- Flat timing's budget check takes each copy's mean clock midway between early
  and late arrival, while an output's early arrival carries the early derate on
  the shared H-tree as well, which no reconvergence credit offsets: about 5%
  of the H-tree's insertion (near 7 ps at FF) of pessimism on the early output
  budget. The check is unchanged; the partitions' early outputs (down to 35.5 ps
  against 48) miss by more than that.
- Clock insertion: with the stages out, setup and hold held on the analysis
  session, so the change stands to be carried by a route that converges; skew
  would stay near 180 ps, bound by the meters' early registers (411.6 ps early
  at SS against 588 ps late at the top).

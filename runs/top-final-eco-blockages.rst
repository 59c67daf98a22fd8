Top: final ECO in two stages, with the grid stacks' M6 blocked for the route
============================================================================

Stages: ``make top-final-eco`` with the scripts of commit 45aece3, two stages on
the route repair stage's database (``11_fix``) of run record top-eco-guides:
``11_final_eco_full`` (``flow/mtr_top/final_eco.tcl``: the edits and the route
of the whole design) and ``11_final_eco`` (``flow/mtr_top/final_eco_route.tcl``:
the whole design routed again while markers stay, then setup on the new wires).
Run at 12 threads: the first stage took 3,349 s, the second 5,857 s. Then
``make top-gds``, one sign-off run of the top at 12 threads (``signoff run
signoff/mtr_top.toml --record``), ``make top-htree-layers``, ``make targets
LEVEL=mtr_top``, ``make flat-timing``, ``make clock-insertion`` and ``make
scan-in-proof`` on the result. The partitions were not rebuilt. The result was
not kept: the commit after 45aece3 restores the stage of run record
top-final-eco, whose database the build keeps, and every figure of the design
stays that record's. The SRAMs have a typical view only, so every figure that
touches them is an estimate.

Why
---

The final ECO of run record top-final-eco-hold carried three edits for three
misses of run record top-final-eco: delay cells at FF on the paths that the
partitions launch (flat hold on ``u_meter3``'s outputs), the balance stages
ahead of the latest clock gates (clock insertion) and ``clk_root``'s guides off
M2 to M5 (H-tree layers). Both of its routes of the whole design ended with
markers, all in the spine at x 169 um, y 72 to 79 um, so neither was kept. Of
those five markers, three were on M6 at the grid's split stacks: two shorts
through the 32 nm gaps between the 54 by 54 nm M6 pieces of a VDD stack, and
a 14 nm spacing past the end piece of a VSS stack. The split pieces come from
the final ECO's own first edit (M6.W.2), and the router reads each piece as a
shape of its own.

What changed
------------

1. Before the route of the whole design, each column of a stack's split M6
   pieces (gaps of 40 nm or less) gets one M6 blockage from its first piece to
   its last: 2,058 blockages over 73,776 pieces. No wire can pass such a column
   anyway; the router now sees it as one shape. The blockages come off before
   the database goes to the fill stage.
2. The stage is split in two, so that a change to the marker repair reruns only
   the second stage from the first one's checkpoint.
3. Markers left by the route: each net that a marker names gets wider guides
   near it (each of its guides within 2 um of a marker, one global routing cell
   wider all round, on its own layer and the routing layers next to it, with
   via guides between them), and the whole design is routed again, up to two
   passes. Routing only the marked nets among the kept wires was tried first,
   on the first stage's checkpoint in a session of its own at 3 threads: its
   first two rounds stopped on pins without an access point (DRT-1231,
   ``u_axi.request_data_93__reg/SE``, then
   ``u_dispatch.g_entry_9_.entry_data_97__reg/SE``) on cells that no edit had
   touched, as in run record top-final-eco, and its third round was stopped by
   hand after two hours in its first iteration.
4. Balance stages: the margin under the 595 ps insertion limit went from 7 to
   15 ps (gates later than 580 ps at SS). 23 stages came out instead of 22, and
   the latest top register before the route still read 592.8 ps at SS: the
   latest register left is not behind one of these stages.

The delay cells (35: 34 HB1 and 1 HB2, all on ``u_dispatch.g_response_3_``,
from the FF session on the views with a 25 ps margin; worst hold at FF in that
session 9.3 ps before the stages came out and 7.6 ps after) and the 69 of
``clk_root``'s 229 guides moved to M6 and M7 are those of run record
top-final-eco-hold.

Results
-------

The route of the whole design followed the same course as before the
blockages up to the 3rd iteration (1,506 markers in both), then ended with 2
markers after 20 iterations, neither on M6:

- Short on M2 between ``_07752_`` and ``_07756_`` at (168.925, 77.328) um.
- Short on M3 between ``VSS`` and ``clknet_4_3_0_u_dispatch.g_entry[4].entry_clk``
  at (168.855, 78.283) um, on the pad of a VSS stack from M2 to M5.

Pass 1 (20 wider guides for the 3 signal nets) left 1 marker, and pass 2 (91
guides for 4 nets) the same one: a short on M4 between ``_06154_`` and ``VSS``,
bbox (168.848, 77.207) to (168.952, 77.209) um, on the M4 pad of the VSS strap's
stack at that rail. The saved database has no wire of ``_06154_`` there (read
from its DEF: the net's nearest shape is an M4 wire at y 76.812 um), and the
GDS holds only the VSS pads on M4 in (168.80, 77.15) to (169.00, 77.26) um.
Sign-off's routing check (rules and shorts) and LVS pass on this layout. Why
the router's last report names a short that the saved wires do not hold was
not found.

.. list-table::
   :header-rows: 1

   * - figure
     - run record top-final-eco (kept)
     - this run
   * - markers after the route of the whole design
     - 0
     - 2, then 1 after each of two passes
   * - top sign-off
     - OPEN (28 passed; open: ir)
     - OPEN (28 passed; open: ir)
   * - setup at SS / TT / FF
     - +17.2 / +190.7 / +241.0 ps
     - +25.6 / +200.6 / +250.6 ps
   * - hold at SS / TT / FF
     - +23.9 / +13.5 / +5.8 ps
     - +24.1 / +13.7 / +4.8 ps
   * - static drop VDD / VSS
     - 5.71% / 6.81%
     - 5.71% / 6.81%
   * - flat timing at FF
     - FAIL, 18 failures; ``u_meter3`` outputs hold -8.3 ps
     - FAIL, 16 failures; ``u_meter3`` outputs hold +1.9 ps; the partitions' early outputs stay (``u_lookup/lk_out_length[9]`` 36.1 ps against 48)
   * - clk insertion at SS
     - 611.7 ps
     - 597.8 ps (``u_dispatch.g_entry_0_.entry_data_128__reg``)
   * - clk skew at SS / FF
     - 200.1 / 154.2 ps
     - 193.0 / 147.3 ps
   * - hold into the divider's registers at SS / FF
     - +17.7 / +3.4 ps
     - +6.1 / -5.1 ps
   * - ``clk_root`` off M6 and M7
     - 52.1 um (M2 to M5)
     - 61.6 um (M2 45.3, M4 14.8, M3 0.4, M5 1.0)
   * - scan-in proof
     - PASS
     - PASS

Why it was not kept
-------------------

- Hold into the divider's registers at FF fails flat (-5.1 ps, 8.5 ps less
  than before): ``rst_n`` into ``u_clock_divider.reset_pipe_0__reg``. The
  input's delay counts from the clock at its reference pin,
  ``u_dispatch.g_response_2_.data_21__reg/CLK`` (272.1 ps early at FF in this
  run), behind one of the dispatch FIFO's gates, with five balance stages ahead
  of that gate on this layout. The kept run's arrival at that pin was not read,
  so which edit moved the path is not known.
- ``clk_root`` has more wire off M6 and M7 than before (61.6 against 52.1 um),
  45.3 um of it on M2: moving its guides to M6 and M7 did not keep the router
  off M2.
- The router's last report names one short. The saved wires and the GDS do not
  hold it, but the cause is not known.

What the run showed
-------------------

- The stacks' M6 blockages took the route's markers off M6; both markers left
  lay on M2 and M3 at the M2 to M5 stacks of the VSS and VDD strap pair at x
  168.84 to 169.15 um, in the same spot as all earlier markers.
- The delay cells close flat hold on ``u_meter3``'s outputs with room
  (+1.9 ps at FF, from -8.3), so the views' optimism of about 14 ps at the
  meters is the cause there.
- Balance stages out bring clk insertion to 597.8 ps, 2.8 ps over the limit; the
  latest register left is behind a gate whose stage did not come out. A port
  delay counts from a reference pin behind the local tree, so any change to
  that tree can move the port paths too.

Layout: ``runs/top-final-eco-blockages-routed.png``, this run's GDS as
streamed (``flow/common/routed_picture.py``).

Top: a third round of repair after routing
==========================================

Stage: the repaired top of run record top-eco-guides (commit 42e8153), given
one more round of repair after routing by hand, with the round's commands as a
third ``top_eco_round`` would run them (repair on the second round's
extraction, clock, hold at FF, TT and SS, and the route of the whole design on
the kept guides), then the route repair and fill stages and a full sign-off run
of the top at 12 threads. The partitions were not rebuilt. The round was not
taken into the flow, so the committed flow still runs two rounds.

The worst paths of the second round run from the dispatch FIFO's head
(``u_dispatch.head_163__reg`` at x 179 um) through the dispatch decision at
x 256 um, back west to the request tick multiplexers at x 132 um, and east
again over 250 um of repeaters to the request registers of ``u_meter2`` and
``u_meter3`` at x 380 um. On the round's extraction one of these nets,
``net7252`` (a BUFx16f at x 222 um driving seven loads out to x 133 um, mostly
on M2 to M4), took 100 ps of wire delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two rounds (flow's result)
     - Three rounds
   * - round's own repair at SS
     - -35.8 to +11.8 ps, 32 cells added
     - -58.3 to +10.6 ps, 9 cells added, 8 resized
   * - setup at SS (sign-off)
     - -58.3 ps, 39 endpoints
     - -37.3 ps, 31 endpoints (``head_164`` to ``mt_req_tick_54``)
   * - hold at SS, TT, FF
     - met
     - met
   * - slew
     - 1 pin over (337.6 ps)
     - none over
   * - route markers after the round's route
     - 0
     - 5
   * - after the route repair stage
     - 0
     - 10, then 5 in sign-off's routing check (2 shorts to VDD and VSS, 3 M6 spacing, at x 169 to 174 um, y 77 to 78 um)
   * - LVS
     - clean
     - 2 shorts (VDD to ``_07393_``, VSS to ``net6098``)

The route repair stage stopped at first on a pin without an access point
(``u_dispatch.g_entry_5_.entry_data_148__reg/D``, DRT-1231), because its error
message names no pin and the stage read the pin from that message. The stage
now reads it from the router's log, strips that cell's nets and goes on.

The third round brings setup within 37 ps and clears slew, but its route leaves
shorts against the grid in the spine, which the route repair stage does not
clear. It is therefore not in the flow. Not run: flat timing, clock insertion,
the scan and reset simulations and the targets on this build.

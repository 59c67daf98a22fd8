Top: detailed routing, repair after routing and IR drop
=======================================================

Stage: trials on copies of the top built in run record top-floorplan-west
(global route with 112 overflow, four iterations of detailed routing, 1,810
markers), before the release build. Every figure here comes from a trial
database, not from the released one. Slack from the flow's own sessions uses
the extracted wires of the routed copy and is an estimate.

Detailed routing
----------------

The top's detailed routing had stopped after four iterations on the premise
that it would not converge on the spine's overflow. Run to its own end from the
same global route, at 8 threads, it kept converging:

.. list-table::
   :header-rows: 1

   * - Iterations
     - Markers after the last
     - Minutes each
   * - 1 to 4
     - 28,959, 8,185, 6,536, 1,810
     - 9.8, 10.4, 6.0, 5.1
   * - 5 to 10
     - 754, 490, 358, 225, 207, 161
     - 3.7 to 1.4
   * - 11 to 16
     - 76, 68, 58, 41, 37, 37
     - 2.6 to 1.3
   * - 17
     - 19 markers at 60% of the iteration, stopped there
     - 9 minutes to 60%

The 17th iteration is the router's first with its wider rip-up, and it was
stopped after nine minutes to free the machine for the release build. The
flow now stops after 16 iterations (about 57 minutes at 8 threads) and leaves
the markers to sign-off, so the top's routing stays open until the repair
stage's rounds clear them. On the new global route of the release build the
detailed routing reached zero markers in its 15th iteration (run record release-1.0).

Repair after routing
--------------------

``make top-eco`` repairs the routed top in sessions of its own. The routed
database is extracted in a session that saves nothing. Slew, capacitance and
setup are then repaired at SS on those wires, with hold between ``clk`` and
``axi_clk`` left out, and hold is repaired in a session of each corner (FF, TT,
SS), because with both corners loaded the timer gives ``axi_clk`` the SS latency
up to the divider at FF too. Every session legalizes only the cells that it
added or resized and records the nets whose pins changed. The last session
takes the wires off those nets, routes the whole design globally, so that the
nets made by earlier sessions get guides, and routes the changed nets in
detailed rounds.

On the copy with 1,810 markers:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells
   * - design and setup, SS
     - 122 slew misses at SS, setup -40.0 ps (``u_dispatch.mt_req_tick_59__reg``)
     - no slew miss, setup -19.1 ps at ``scan_out[1]``, the dispatch paths met
     - 142 added, 18 resized
   * - hold, FF
     - -36.6 ps (``u_axi.request_index_9__reg`` to ``u_op.op_index_9__reg``)
     - +10.0 ps
     - 175 added
   * - hold, TT and SS
     - no miss
     - no change
     - none

Before the repair, the scan inputs into the partitions were among the worst
setup paths at SS (-50.7 ps at ``u_lookup/scan_in[0]``), which is what led to
the exception on them (specification, section Timing constraints). The largest
legalization move was 45.9 um, in the spine.

The routing session was started once on that copy, with the router stopped
after its first iteration to see how it treats the wires that it keeps. Four
minutes in it stopped on a pin without an access point
(``u_dispatch.g_entry_9_.entry_data_150__reg/SE``, DRT-1231) on a net that the
repair had not touched. The stage's rounds take the wires off that cell's nets
and start again, as in the partitions, but this was not tried at the top. The
routing session has therefore not been run to the end, and the stage does not
feed the fill stage yet.

IR drop
-------

The last sign-off of the top read 6.1% on VDD (42.6 mV at ``u_lookup``) and
12.4% on VSS (87 mV at the spine's east end, 395.5 x 68.04 um). The
solver's currents show two causes.

* The spine's two outer VSS rails (y 68.04 and 84.24 um) had no via to M5,
  because the top's M5 straps stopped at the partitions' 0.54 um halo (68.56
  and 83.72 um). Those rails were fed along M1 and M2 from the channels at x 110
  and 258 um, which made about 75 mV of the 87.
* At ``u_lookup``, sign-off feeds each partition's current at the centre line
  of its M5 pins. About 25 mV of the 42.6 lay on the lookup's 0.12 um M5 pins
  between the top's stacks and that line, about 12 mV on M8 and 1 mV on M9.

Trials on a copy of the routed top, each measured with ``signoff run --only
ir`` on a trial configuration and the partitions' power set to their own
sign-off figures (24.1 and 56.3 mW):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built
     - 6.09%, 42.6 mV at ``u_lookup``
     - 12.43%, 87.0 mV at the spine's east end
   * - M9 at 1.96 um every 6 um
     - 5.64%
     - 12.24%
   * - the same, and the spine's outer rails tied to M5
     - 5.64%
     - 6.66%, 46.7 mV at ``u_lookup``
   * - the same, and thin M8 straps with stacks on each partition's pin centre lines
     - 2.16%
     - 2.66%

The first two changes are in the grid now. The M5 straps reach the outer rails
because the partitions' grid keeps no halo on their north and south sides, and
a pdngen run on the floorplan showed 340 vias on those rails, against 22
before. The third trial needs new stacks, and with them M6 and M7 shapes, over
the partitions, so it was not taken. The bump array was left where it is: it
already sits symmetrically on the outline, and moving it would only move the
gap at the east end from one rail to the other.

Not run
-------

The repair stage's routing to the end, the fill and sign-off of a repaired
top, and a grid check, DRC or routing of a database with the new grid before
the release build.

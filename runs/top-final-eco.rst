Top: final ECO on the routed, repaired top
==========================================

Stage: ``make top-final-eco`` (``flow/mtr_top/final_eco.tcl``), a scripted ECO
on the route repair stage's database (``11_fix``) of run record
top-eco-guides, ahead of the fill stage, which now reads its database. Run by
the stage's script at 12 threads (3,101 s), then ``make top-gds``, two sign-off
runs of the top at 12 threads (``signoff run signoff/mtr_top.toml --record``,
the second after the pending list below was brought up to date), one further
draw of DRC windows (``--only drc --seed 2``), and ``make flat-timing``,
``make clock-insertion``, ``make top-htree-layers``, ``make scan-shift`` and
``make targets LEVEL=mtr_top`` on the result. The partitions were not rebuilt.
The SRAMs have a typical view only, so every figure that touches them is an
estimate.

What the stage does
-------------------

1. Grid stacks. The grid is taken off and built again as the power grid stage
   builds it, with the stacks from M8 down to the M5 straps given
   ``-split_cuts {M6 0.086} -max_rows 19``: their V5 and V6 cuts become single
   vias with M6 pieces of 54 by 54 nm, and each V7 array gets an M7 patch as
   wide as its cuts and 12 nm longer at each end. The new M6 and M7 shapes lie
   inside those of the old stacks. A check in the stage counts M6 pieces over
   0.64 um (M6.W.2) and V7 arrays whose end cuts lack 11 nm of M7 above and
   below (V7.M7.EN.1), and stops the stage on either. On the released grid it
   counts 6,174 and 4,012; on its first try, without the patches, it stopped the
   stage on 104 end cuts of the shorter stacks, whose V6 vias do not reach past
   their V7 arrays. With the patches it counts 0 and 0 over 2,058 arrays.
2. Slew. Drivers over 288 ps (90% of the 320 ps limit) at SS on the routed
   parasitics: ``u_west.g111`` and ``u_west.g114`` (INVx1, 337.6 ps at
   ``g114/Y`` on the rising edge), now INVx11 and INVx13 in SLVT.
3. Partition input budgets. Each partition input whose latest arrival at SS
   lies more than 285 ps after its copy's mean clock (the clock pin's early
   arrival and the partition's own mean insertion) has the cells of its latest
   path sized, one at a time from the pin back to the launching register,
   keeping a master only where the pin's arrival drops by at least 1 ps. 10
   pins before (``lk_in_kind[3:0]``, ``lk_in_tenant[2]``, the meters' ``rst_n``,
   ``u_meter1/mt_req_valid``), 38 cells changed, 3 pins left between 285 and
   300 ps by this reading (287.7, 291.4 and 285.8 ps).
4. Setup at SS. The cells of paths under the 10 ps margin take the SLVT flavour
   of their master where footprint and pins are the same, so their wires stay:
   94 cells, -58.3 to -17.3 ps. The remaining paths shared one net,
   ``net7252``, driven by ``wire7363`` at x 222 um to seven loads at x 133 to
   137 um, 82.3 ps of wire. A repeater (``final_eco_repeater_0``,
   BUFx12f SLVT) halfway, at (178.2, 72.4) um: +15.9 ps on the estimates of
   its new nets.
5. Route. The changed cells (1 added, 24 resized with a new footprint) are
   legalized alone (3.7 um at most), their nets get guides in an incremental
   global route, and the whole design is routed again in detail on the guides,
   as the repair rounds do. Then the routed top is extracted in a session of
   its own and the flavour pass runs again on the new wires.

Routing only the changed nets among the kept wires was tried first: each of
the route repair's three rounds stopped once on a pin without an access point
on a cell that the stage had not changed (DRT-1231,
``u_dispatch.g_entry_5_.entry_data_146__reg/SE``, then
``u_dispatch.station_148__reg/SE``), and the third round ended with 772
markers (304 shorts between rerouted and kept nets, 226 end-of-line keep-out,
75 spacing, 89 against VDD and VSS). The route of the whole design on the
guides ended with 0 markers after 20 iterations.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run record top-eco-guides)
     - After the final ECO
   * - setup at SS, the stage's own reading on the routed extraction
     - -58.3 ps
     - +17.2 ps
   * - sign-off, setup and hold, worst of SS, TT and FF
     - -58.3 ps; +9.3 ps
     - +17.2 ps; +5.8 ps
   * - sign-off, slew
     - 1 pin over (337.6 ps)
     - none over
   * - sign-off, DRC beyond a stock block's rules
     - M6.W.2 446, V7.M7.EN.1 32
     - none, on the default draw of 128 of 640 windows and on ``--seed 2`` and ``--seed 3`` (up to 384 windows, drawn apart)
   * - sign-off, routing and LVS
     - clean
     - clean
   * - sign-off, static drop VDD and VSS
     - 5.64%, 6.66%
     - 5.71% (40.0 mV), 6.81% (47.6 mV), both at ``u_lookup``
   * - flat timing at SS
     - 9 failures (``lk_in_kind``, ``lk_in_tenant[3]``, ``rst_n``)
     - PASS; latest inputs 277.1 ps (lookup) and 285.7 to 291.9 ps (meters) after the copy's mean clock, budget 300
   * - flat timing at FF
     - 19 failures
     - 18 failures: ``u_meter3`` outputs miss hold by 8.3 ps (``mt_rsp_data[51]``), and partition outputs leave earlier than the 48 ps budget (34 at ``u_lookup``, down to 35.5 ps; 5 at ``u_meter0``, 6 at ``u_meter1``)
   * - ``clk`` insertion and skew at SS; skew at FF
     - 612.5 ps, 197.5 ps; 149.6 ps
     - 611.7 ps, 200.1 ps; 154.2 ps (limits 595 and 100); ``axi_clk`` 533.5 ps, 85.9 ps
   * - hold into the divider's registers, SS and FF
     - +19.0, +4.6 ps
     - +17.7, +3.4 ps
   * - H-tree off M6 and M7
     - ``clk_root`` 52.7 um
     - ``clk_root`` 52.1 um (5.0 allowed)
   * - SLVT share, hold-cell share, cell area
     - 12.1%, 5.52%, 4,201.0 um2
     - 12.6%, 5.51%, 4,203.4 um2
   * - scan shift
     - 16 passed
     - 16 passed, 0 failed

The first sign-off run failed drc, slack and electrical only because their
pending rows no longer had a miss under them. With those rows removed, the
second run gave ``SIGNOFF OPEN mtr_top (not signed off): 28 passed; open: ir``.
Setup and hold by corner in that run: SS +17.2 and +23.9 ps, TT +190.7 and
+13.5 ps, FF +241.0 and +5.8 ps.

Open
----

- Static drop: unchanged in cause (run record top-grid-trial); the split
  stacks cost 0.07 and 0.14 points, as the trial had read.
- Flat hold at FF on ``u_meter3``'s outputs: the route of the whole design
  took this path from -0.8 to -8.3 ps in flat timing, while the top's own
  sign-off on the meter's timing view reads hold met (+5.8 ps worst). The
  early partition outputs are set inside the partitions.
- Clock insertion and skew: the latest sinks are the dispatch FIFO's gated
  entry trees (``g_entry[0]`` to ``g_entry[12]``, 587 to 612 ps at SS on the
  routed top); the ECO does not touch the clock tree.
- ``clk_root`` keeps its guides on M2 to M5 near the root.

``make scan-in-proof`` on this build: PASS, 12 ``scan_in`` ports reach 12
scan flop SI pins only. Not run: the partitions' flows and sign-off
(unchanged), ``make signoff`` as one command, and the reset simulation (RTL
unchanged).

Top clock tree: the divider's branch and hold across the clock domains
======================================================================

Stage: clock tree (``make top-cts``) on the routed partitions' views.

With the divider register on the top's tap, ahead of the top's local tree, the
AXI registers were clocked 129 ps after the core's (599 ps against 470 ps
mean at SS), because the divider's clock-to-output and the AXI tree came on
top of the balanced branch. Setup from ``axi_clk`` to ``clk`` was -131.6 ps
and hold from ``clk`` to ``axi_clk`` -263.0 ps (placement parasitics, run record
top-groute-congestion).

Fix: the divider is clocked from the H-tree's root through a buffer of its
own (``htree_div``), and ``axi_clk`` runs through an AXI tap that the H-tree
script trims like the others. The tap report after the local trees::

    tap     arrival_ss insert_ss total_ss arrival_ff insert_ff total_ff
    lookup       287.1     181.9    469.0      168.5     120.6    289.1
    meter0       248.3     220.1    468.4      139.4     139.3    278.7
    top          159.9     318.2    478.1       88.7     189.8    278.5
    axi          255.2     230.2    485.3      230.7     132.7    363.4

The AXI tap reads 230.7 ps at FF against 255.2 ps at SS, where every other
tap reads about 0.57 times its SS figure. With both corners loaded in one
session, the timer gives ``axi_clk`` the SS latency up to the divider at FF
as well. Hold repair with both corners loaded then inserted 5,310 buffers,
against 1,562 in the previous run, most of them on paths from ``clk`` to
``axi_clk`` that do not fail at FF when FF is loaded alone.

Fix: the repairs that load both corners leave hold between ``clk`` and
``axi_clk`` out, and the clock tree stage repairs it afterwards in a session
of each corner (``flow/mtr_top/cross.tcl``, FF first, then SS).

.. list-table::
   :header-rows: 1

   * - hold WNS (ps)
     - both corners loaded
     - FF alone, before / after
     - SS alone, before / after
   * - ``clk`` to ``axi_clk``
     - -186.2 (FF), -103.3 (SS)
     - -45.5 / +11.4
     - +7.6 / +25.8
   * - ``axi_clk`` to ``clk``
     - +7.9 (FF), -65.1 (SS)
     - +12.8 / +8.1
     - +54.4 / +54.4

The FF session inserted 332 hold buffers and the SS session 2, against 1,640
for the rest of the top in the session with both corners. Insertion at SS is
now 486 ps mean for the core's registers and 506 ps for the AXI registers.
Skew across both levels is 126 ps at SS, from 427.8 ps (a meter's earliest
flop) to 553.9 ps (the lookup's latest), because the lookup's own flops spread
over 115 ps (signoff/pending, ``mtr_lookup:clocks``). All figures use
placement parasitics and the SRAMs' typical-only Liberty, so they are
estimates.

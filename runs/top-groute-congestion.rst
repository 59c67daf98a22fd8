Top global route: clock nets held to M6 and M7
==============================================

Stage: ``make top-final`` on the routed partitions' views, stopped in global
route after 80 minutes.

The clock tree stage ran in 244 s. After the chains were reordered by clock
leaf (the clk chain crossed between leaves at 4,660 of 5,729 links, and at 599
after), hold repair took 1,562 cells, against 7,728 on the development top with
location order. Its report, with placement parasitics and estimates::

    setup_wns_ss_ps -131.6   (axi_clk to clk)
    hold_wns_ss_clk_to_axi_clk_ps -263.0
    insertion_top_ss_ps mean 470.0 min 451.1 max 500.3 (5463 registers, limit 595)
    insertion_axi_ss_ps mean 599.0 min 579.9 max 613.6 (467 registers, limit 714)
    insertion_lookup_ss_ps mean 458.2 min 410.8 max 526.0 (tap 276.3, limit 595)
    insertion_meter0_ss_ps mean 452.4 min 405.1 max 482.2 (tap 232.3, limit 595)
    skew_clk_ss_ps 121.0 (405.1 to 526.0, limit 100)

Global routing then did not converge::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_axi.g_stage\[0\].stage_clk
    [INFO GRT-0102] Start extra iteration 19/50

and had run 469 extra iterations when it was stopped.

Diagnosis, not yet confirmed by a congestion map: OpenROAD has no layer range
for one net, so the routing stage holds every clock net above the leaves to M6
and M7, the H-tree's layers. About 900 nets of the local trees, the delay
stages and the gated trees, most of them in the west strip, the west channel
and the spine, then compete for two layers with double-spaced rules. Next
run: clock nets on M4 to M7 and the H-tree's nets checked on M6 and M7 after
routing (the finish stage's per-layer report), with the congestion report read
first.

Not done in this pass: detailed routing, GDS and the sign-off run of the top,
flat timing across the levels, the cross-level insertion and skew from
extracted parasitics, and the IR drop at the bump sources.

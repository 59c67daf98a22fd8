Top global route: overflow round the west channel
=================================================

Stage: global route (``make top-groute``) after the clock tree of
``runs/top-clock-divider.rst``.

The router takes its clock nets from the timer (``Found 1382 clock nets``)
and resets their signal type before it routes, so the local trees cannot be
routed as signals by marking them. Trial routes of the same database with the
clock layer range on M2 to M7 and on M4 to M7 ran past 40 extra iterations,
as did the stage's own with M6 and M7, so the clock layer range is not what
keeps the route from converging. The stage now drops the trees' non-default
rules up front and stops after 20 extra iterations with the overflow left::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              166240         74201           44.63%             8 /  2 / 1002
    M3              254238        145503           57.23%             2 /  7 / 642
    M4              194121        102854           52.98%             9 /  1 / 2397
    M5              184929        100025           54.09%             2 /  7 / 1192
    M6              597767        213726           35.75%            14 /  2 / 9193
    M7             1093056        223501           20.45%             2 / 10 / 3781
    Total          2490351        859810           34.53%            37 / 29 / 18207
    [WARNING GRT-0115] Global routing finished with congestion.

The congestion report, sorted by region (overflow summed over the gcell edges
that overflow):

.. list-table::
   :header-rows: 1

   * - region
     - gcells
     - overflow
   * - over the lookup (x 6 to 103.5 um)
     - 2,316
     - 7,421
   * - west channel (x 103.5 to 115.5 um)
     - 536
     - 1,353
   * - over the meters
     - 3,567
     - 7,293
   * - spine, west of the central gap
     - 253
     - 765
   * - spine, east of the central gap
     - 176
     - 478

Along x, 4,764 of the 6,848 overflowing gcells lie between 80 and 140 um, round
the west channel, and another 827 between 300 and 340 um. The nets named most
often are the operation results (``op_result``), the lookup's outputs
(``lk_out_rdata``), the requests into the meters (``request_data``) and the
dispatch FIFO's head and entry clocks. The dispatch FIFO, the operation
registers and the AXI slave sit at the west end of the spine and in the 11.9
um west channel, beside the lookup's 302 outputs, and their nets leave the
14.04 um spine over the partitions on M6 and M7. There M6 keeps only a few
tracks in each gcell, because the grid's stacks from the M8 straps down to the
partitions' M5 straps stand every 5.4 um. Most of the overflow is on M6.

With these routes the worst setup path read -686.3 ps at SS and hold -239.4 ps
at SS and -129.1 ps at FF (global-route parasitics, estimates), and
``repair_design`` made no progress in 20 minutes, so the stage was stopped and
runs without repair. The overflow and the timing are left to a new floorplan
of the west end, which this pass does not attempt: the logic at the west end
of the spine has to spread east along the spine, or the grid's via stacks have
to leave M6 tracks over the partitions.

Detailed route, GDS and sign-off
--------------------------------

The stage stops after three iterations of detailed routing (53,414, 16,372 and
13,335 markers). The fill stage renames the 410 nets that shared a name with a
cell (the clock tree's ``clk_delay_N`` stages), since signoff's Yosys runs
stopped on them in the first sign-off attempt. The H-tree's long nets are on
M6 and M7 (``make top-htree-layers``: 57 nets pass, at most 2.5 um of pin
access off the layers).

``signoff run signoff/mtr_top.toml --record`` (commit 3cd513a's flow, both
modes) ended in SIGNOFF FAIL::

    failed: structure, routing, ir, drc, lvs, slack, clocks, electrical; open: levels

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, worst (func, SS)
     - -685.7 ps, 440 of 13,364 endpoints
   * - hold (SS / FF)
     - -90.6 / -79.5 ps, 224 and 486 endpoints
   * - electrical (SS)
     - 1,523 slew and 11 capacitance misses
   * - static IR drop
     - VDD 6.1%, VSS 13.2% (at most 2%)
   * - DRC, LVS
     - 13,335 router markers; the three flipped meter copies are not at
       their places in the GDS, so LVS was not traced
   * - bench, coverage, mutants, gatesim, equivalence, crossings, power
     - pass
   * - structure
     - 5 constant outputs and 20 unread inputs that the interface defines;
       passes once listed under ``[[allow]]``
   * - power (typical)
     - 158.9 mW

Flat timing on the three levels' sign-off outputs (``make flat-timing``) fails
with 25 boundary misses at SS and 32 at FF: the lookup's inputs miss setup by
720.7 ps and its outputs hold by 107.9 ps (SS) and 70.0 ps (FF), and the
meters' by up to 55.4 ps setup and 20.7 ps hold. ``make clock-insertion``
measures 777.1 ps of insertion on ``clk`` at SS (at most 595) and 119.1 ps of
skew on ``axi_clk``; its ``clk`` skew of 683.1 ps counts the divider register,
which hangs on the root at 106.7 ps. The partitions' own flops arrive at 545 to
666 ps at SS, 70 to 170 ps later than the clock tree stage estimated, because
the routed clock nets detour with the congestion.

Not done in this pass: a repair after global or detailed routing at the top,
and the flip offset of the partition copies in the GDS merge (a first attempt
moved every flipped filler as well and was withdrawn).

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

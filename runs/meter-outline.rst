Meter outline: from 126 um to 139.5 um wide
===========================================

Stage: global route after the clock tree (``make meter-groute``), on the meter
placed at 64.8% in a 126 x 67.5 um outline.

The clock tree stage built the register tree, gave the four SRAM clock pins
buffers of their own and repaired hold with a 10 ps margin. Hold repair added
1,894 cells (the kit's delay cells were allowed), most of them on the scan
chains' SI pins, and utilization rose to 72.9%. Global routing then did not
converge::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
    [INFO GRT-0102] Start extra iteration 10/50

The run was stopped after 12 minutes in its second round of 50 iterations.

Diagnosis: the partition was placed 10.8 points above the 54% that the
requirements give as the start, because the plain channels, the halos and the
scan-enable tree take rows, and the clock tree and hold repair add about 8
points on top. The hold cells are counted by endpoint (script on
``9_cts.odb``):

.. list-table::
   :header-rows: 1

   * - hold cells before
     - count
   * - scan-in pins (from the previous flop of the chain)
     - 1,190
   * - SRAM input pins
     - 150
   * - flop D pins and logic, from input ports
     - 284
   * - flop D pins and logic, from registers
     - 260

Fix: the meter is made 139.5 um wide, which adds 13.5 um to the open middle
between the inner sub-banks, where rows run the full height. The ports on the
south edge keep their order and the clock stays 1.5 um from the south-east
corner. The top grows by the same 27 um (two meter columns) to 399.6 um.

.. list-table::
   :header-rows: 1

   * - outline
     - utilization after placement
     - placed WNS (SS)
     - hold SS / FF (ideal clocks)
   * - 126 x 67.5 um
     - 64.8%
     - +153.5 ps
     - -28.4 / -40.4 ps
   * - 139.5 x 67.5 um
     - 53.8%
     - +141.4 ps
     - -28.5 / -40.5 ps

The figures rest on the SRAMs' typical-only Liberty and are estimates. The
scan-in hold cells remain: consecutive flops of a chain stand on different
leaves of the tree often enough that most SI paths miss the 10 ps margin, so a
chain order by clock leaf is a candidate for closure.

Partitions: first full sign-off
===============================

Runs: ``signoff run signoff/mtr_meter.toml --record`` and ``signoff run
signoff/mtr_lookup.toml --record`` on the routed partitions (``make
meter-final``, ``make lookup-final``), both modes, SS, TT and FF with extracted
parasitics. The SRAMs have a typical view only, so every slack that touches them
is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mtr_meter``
     - ``mtr_lookup``
   * - verdict
     - FAIL: design, mutants, slack
     - FAIL: design, clocks, electrical
   * - setup slack (worst mode and corner)
     - -18.4 ps (func, SS)
     - +13.7 ps
   * - hold slack
     - +8.7 ps
     - +3.2 ps
   * - DRC, LVS, routing
     - pass
     - pass
   * - static IR drop
     - pass (1% limit)
     - pass (1% limit)
   * - power (typical)
     - 24.1 mW
     - 56.4 mW
   * - cell area
     - 3,164 um2
     - 1,433 um2
   * - mutants
     - 24 of 30 (80%, at least 85%)
     - pass (both items), one survivor on an SRAM address pin
   * - insertion at SS, mean (earliest to latest)
     - 220.1 ps (172.8 to 249.9)
     - 181.9 ps (134.5 to 249.7)

The design check failed at both levels because each partition's design
description named only its own SRAMs while the shared testbench builds all
four. The generator now lists every SRAM, and ``signoff run --only design``
passes at both levels. The other misses are in signoff/pending.

Project targets on the final databases (``make targets``):

.. list-table::
   :header-rows: 1

   * - target
     - ``mtr_meter``
     - ``mtr_lookup``
   * - hold cells, share of cell area (under 10%)
     - 6.06% (1,897 cells)
     - 9.53% (1,407 cells)
   * - SLVT share of cells (at most 35%)
     - 16.2%
     - 11.2%
   * - utilization after routing
     - 59.9%
     - 26.0%

The lookup's hold share is close to its limit. Most of both partitions' hold
cells sit on scan-in links between clock leaves (runs/meter-outline.rst), and
the top's reorder by clock leaf is not yet applied in the partitions.

Second run
----------

Both partitions were rebuilt from a clean build folder with the same flow
(commit 45cee72's partition scripts, ``make meter-final``, ``make
lookup-final``) and signed off again with ``--record``, after the bench gained
``test=window_credit`` and the walker fix at the top. Every figure above
repeated, to the picosecond.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mtr_meter``
     - ``mtr_lookup``
   * - verdict
     - SIGNOFF OPEN: slack
     - SIGNOFF OPEN: clocks, electrical
   * - setup / hold slack
     - -18.4 / +8.7 ps
     - +13.7 / +3.2 ps
   * - mutants
     - pass (30 of 30 of the draw)
     - pass
   * - power (typical)
     - 24.1 mW
     - 56.4 mW

The remaining items are the pending rows ``mtr_meter:slack``,
``mtr_lookup:clocks`` and ``mtr_lookup:electrical``. The scan shift
simulation passed on both routed netlists (``scripts/scan_shift.py mtr_meter
mtr_lookup``: four chains of 1,512, 1,511, 896 and 896 flops). The meter's
detailed route took 61 minutes at eight threads.

Core reset of one or two edges
==============================

The interface allows a core reset as short as one rising edge of ``clk``. The
top's reset register releases the dispatch at the second edge after ``rst_n`` is
sampled low (E0), while each partition registers its reset again inside and acts
at E3. At E2 and E3 the dispatch therefore took ``lk_out_valid``,
``mt_rsp_valid`` and ``mt_rsp_credit`` that the partitions made from slots issued
before the reset. ``core_ready`` held back ``desc_ready``, the operation slots and
the walker's visits, but not the registers that take the partitions' outputs.
Resets of three edges and more are clean, and every earlier core reset of the
testbench lasted 10 to 12 cycles.

Fix: the dispatch gates the lookup station's valid and its clock gate enable, and
the response stations' valid, credit, ticket and color, with ``core_ready``. The
meter read capture follows the gated valid, and the table read capture follows
the station's valid. The cycle counter and tick keep their reset.

Test
----

The ``core_reset`` run (``test=core_reset``, seed 7) gained a second part after
the 12-cycle resets. From a long core reset it loads 24 flows on sub-bank 3 of
every partition, a lead-in flow a partition and one hot flow that takes 60% of
the descriptors, and then applies three resets in mid-traffic, each after 200 to
400 cycles with a descriptor offered in every cycle:

.. list-table::
   :header-rows: 1

   * - case
     - ``rst_n`` low at
     - after the reset
   * - 1
     - exactly one edge
     - no descriptor until ``desc_ready`` rises; CONFIG read, TENANT_RD,
       CONFIG write, METER_WR and METER_RD of the hot meter, METER_WR of the
       other 102 meters one at a time, METER_RD of four, STATUS; 3,000 cycles
       watched for ``verdict_valid``; a burst of misses on every partition; 300
       cycles of traffic
   * - 2
     - exactly two edges
     - as case 1
   * - 3
     - exactly one edge
     - the writes queued at once, traffic back at full rate as soon as the hot
       meter is written, the other flows as their meters are written

A port monitor judges every edge: at most one verdict at E+1, for the oldest
descriptor outstanding; no later verdict with a tag from before the reset and
none with nothing outstanding; verdicts in order with their own tags;
``desc_ready``, ``verdict_valid`` and ``axi_phase`` low at E+2; every operation
answered OKAY within 3,000 cycles; each burst of 18 misses delayed exactly at
the window's credit limit. The scoreboard checks colors, meters and read data
against the reference model as in every run.

Meter writes one at a time pass every one of the 32 reorder-buffer entries while
nothing is outstanding, so a leftover entry shows as a verdict. Without them the
one-edge case passed on the RTL before the fix, and only the two-edge case failed
("verdict 14540203e9 seen with no descriptor left to answer").

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=core_reset``
   * - before the fix (commit 21df8b6)
     - FAIL in case 1: "stale verdict: tag 089c of a descriptor accepted before
       the core reset, 436 edges after its first low edge"
   * - with the fix
     - PASS, 64 checks of the second part; ``tests/crosscheck.py`` on its log:
       10,882 passed, 0 failed

Each part of the fix taken out alone, on a copy of the tree, failed the run on a
check of its own: the credit gate ("miss 18 on one sub-bank was not delayed"),
the lookup station (a stale tag 0116) and the response stations (a stale tag
0110, five edges after the reset). These three copies ran the second part as a
run of its own, before it joined ``test=core_reset``.

Not covered: no operation is in flight at a short reset, so the SLVERR answer is
allowed for but not exercised by this part (the first part of the run covers it
with a 12-cycle reset). One seed runs, and the hot meter sits on one partition.

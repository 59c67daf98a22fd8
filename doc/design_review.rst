==========================
Egersund-MTR design review
==========================

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets. Rows D1 to D15 come from that review and rows S1
to S4 from a second review of the plan. Rows P1 to P14 were found while the
numbers of the specification were derived and while the first Murphi models
were built. Row P15 was found by the handshake model once it followed the RTL,
row P16 by the top's placement runs, rows P17 to P21 by the first runs
through the clock tree and routing, and row P22 by a testbench run added for
the mutation check. Rows F1 to F8 come from a review of the new floorplan of the
top's west end, given only the requirements and the specification. A serious fault gives a wrong verdict,
a hang or a missed target. Every other fault is minor. No requirement was eased.

Testbench runs are named by their plusarg (``test=...``), and all 13 runs pass
on the current RTL. ``make model`` runs the two Murphi models,
``meter_pipeline`` and ``op_handshake``, with their fault variants (Egersund-MTR
specification, section Model checking). Model tests are the reference model's
unit tests (``make model-test``). ``scripts/check_floorplan.py`` is the
floorplan check of a placed partition. The last column names the
check that covers each row. Its results are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Two descriptors on one meter 2 or 3 cycles apart in one tick. The second
       reads the window before the first has left the loop, starts from the old
       buckets and passes 3,000 B against a 1,500 B burst. Across a tick its
       refill counts the first one's interval twice.
     - serious
     - The last tick is resolved once per request, in request order, at M2,
       with a chain at gap 1 and a forward at gap 2, and the elapsed time comes
       from it. The buckets are read ahead at M5 and chosen at the loop (own
       result at gap 1, loop output at gap 2, else the window entry).
     - ``test=same_meter``, model tests, ``make model`` (``meter_pipeline``,
       faults 1 to 8)
   * - D2
     - CIR 0.75 B per tick with 64 B every tick. Each update floors the refill
       to 0 and moves the timestamp on, so the meter stays red for ever. At
       1.9 B per tick every 3 ticks the enforced rate is 12% low.
     - serious
     - Rates are whole bytes per tick. ``TICK_SHIFT`` covers 0 to 15 for fine
       rates.
     - ``test=low_rate``, model tests
   * - D3
     - A meter write (Tc = Tp = 0) slotted at tick 100 executes at about tick
       115 and stamps 115. A descriptor accepted at tick 101 sees 2^24 - 14
       elapsed ticks, refills to full and is green instead of red.
     - serious
     - Every operation takes a W0 slot and its tick. Meter operations ride
       through the lookup and the dispatch FIFO, and a meter write stamps its
       slot's tick.
     - ``test=ops_traffic``
   * - D4
     - ``WINDOW_DEPTH`` 8 with a miss to one partition every cycle. The window
       fills while requests sent on earlier credits still arrive, and they find
       no entry.
     - serious
     - Partition credits count free window entries, returned at M0 on a hit
       and at write-back of a freed entry.
     - ``test=window_fill``, ``make model`` (``meter_pipeline``, faults 20
       and 21)
   * - D5
     - Power-up with both resets released together. ``axi_clk`` is stopped
       during the core reset, so no AXI flop sees the AXI reset, and BVALID and
       the ready outputs come up unknown.
     - serious
     - ``axi_rst_n`` is timed and sampled on ``clk``. The AXI internal reset is
       generated on ``clk`` and held until ``axi_clk`` has given two edges
       after both resets are released.
     - ``test=powerup``, ``make model`` (``op_handshake``, power-up),
       four-state reset simulation (``make reset-sim``)
   * - D6
     - Core reset alone while an AXI table write is in the lookup. The
       completion never comes, BVALID never rises and every later access
       stalls.
     - serious
     - The pending operation ends with SLVERR after the core reset, through
       the lost flag of S3. The AXI readies stay low until every reset register
       behind them is released.
     - ``test=core_reset``, ``make model`` (``op_handshake``)
   * - D7
     - AXI reset alone while a table write is in the core. After the release
       the slave takes that write's completion as the answer to a new read,
       and every later response is shifted by one.
     - serious
     - A one-bit operation tag, since replaced by the handshake of S3.
     - ``test=axi_reset``, ``make model`` (``op_handshake``)
   * - D8
     - A full reorder buffer, or one partition holding the oldest ticket, while
       the lookup keeps delivering. The lookup output has nowhere to go, and a
       descriptor is dropped or a live ticket overwritten.
     - serious
     - The ticket is issued at W0, so ``desc_ready`` needs a free
       reorder-buffer entry. One shared in-order dispatch FIFO returns its
       credits only when an entry leaves it.
     - ``test=rob_full``, ``test=window_fill``
   * - D9
     - Scan shift. Zeros shifted through the scanned reset register hold the
       divider, ``axi_clk`` misses edges and the AXI chain shifts short.
     - minor
     - The divider and its reset register are not scanned, and the divider's
       reset is forced off while ``scan_en`` is high.
     - ``make scan-shift``
   * - D10
     - Age clamp with CIR x 2^23 = CBS and a descriptor accepted a few ticks
       before the clamp. Tc refills short of CBS.
     - minor
     - Moot after D2, because any nonzero whole-byte rate refills 2^20 bytes
       within 2^20 ticks.
     - ``test=long_idle``, model tests
   * - D11
     - Per-partition queues smaller than the credit pool. With every credited
       descriptor bound for one partition the pool shrinks to the queue depth,
       and 4 credits over a 12-cycle loop give 0.33 per cycle against 0.9.
     - serious
     - One shared 16-entry dispatch FIFO whose credits equal its free entries
       (with D8). The top's estimate rises to 16,000 cells, and the top has
       18,552 at first synthesis (run record top-synth-names).
     - ``test=workload`` (``FIGURE throughput``, 0.999)
   * - D12
     - Meter region 118 x 64 um less four 256x64 macros with halos leaves
       4,257 um2. 20,000 cells need about 2,750 um2, which is 64.5%, not 54%.
     - serious
     - Outline 372.6 x 149.04 um, meters 126 x 67.5 um, lookup 97.5 x 149.04
       um, planned at 54.1% and 54.8%. Placed at 126 um, the meter was at
       64.8%, because its plain channels and halos take rows and the
       scan-enable tree adds buffers, and its global route did not converge
       after the clock tree (row P18). The meter is now 139.5 x 67.5 um at
       53.8% placed and the outline 399.6 x 149.04 um. The lookup is at 26.0%
       routed, bounded by its macros (Egersund-MTR specification, section
       Utilization).
     - ``scripts/check_floorplan.py`` (fails above 65%)
   * - D13
     - Divider at the top's balanced tap. 550 ps to the divider, 80 ps
       clock-to-output and 80 ps of AXI tree give about 710 ps, 745 ps with
       the 5% late derate, against 714 ps.
     - serious
     - The divider register hangs directly on the top's tap, ahead of the
       local tree.
     - ``make clock-insertion`` (divider row)
   * - D14
     - Partition heights of 64 and 142 um are not whole row pairs, so MX and
       R180 copies swap the rails.
     - minor
     - Heights in whole row pairs (67.5 um is 125 pairs).
     - ``scripts/check_floorplan.py``, top floorplan stage (fails on an odd
       row count)
   * - D15
     - The lookup spans the full height, so the spine cannot run the full
       width and the west strip is cut off from it.
     - minor
     - The spine starts at the lookup's east edge. The credit return is
       counted as a registered cycle, and the strip gets its own clock branch.
     - the top flow's side check of the strip (run record top-fences), flat
       timing (``make flat-timing``)
   * - S1
     - A READ or a walker VISIT moves the window entry's last tick to its own
       tick without refilling. A meter updated at tick 100, read at 500 and
       hit at 600 then refills for 100 ticks instead of 500 and can turn red
       instead of green.
     - serious
     - READ and VISIT never take their own tick. A single in-order tick writer
       resolves the last tick of every request at M2 (with the VISIT clamp)
       and writes it into the entry at M3, from the sub-bank word on an
       allocation.
     - ``test=review_cases``, ``make model`` (``meter_pipeline``, faults 11, 12
       and 14)
   * - S2
     - The walker inside each meter partition takes idle request slots and
       window entries that the top's credits do not count. With
       ``WINDOW_DEPTH`` credited requests in flight, a request finds the
       window full.
     - serious
     - The walker sits in the top at the dispatch point. Every visit takes a
       dispatch cycle and a window credit of its partition.
     - ``test=review_cases``, ``test=long_idle``, ``make model``
       (``meter_pipeline``, run 0)
   * - S3
     - After an AXI reset the one-bit tag starts again at 0. An old operation
       with tag 0, still in the core, completes and answers a new access that
       also carries tag 0, early and with the old result.
     - serious
     - A busy, ack and lost handshake replaces the tag. A new operation starts
       only when all three are 0.
     - ``test=review_cases``, ``test=axi_reset``, ``make model``
       (``op_handshake``, faults 4 to 6)
   * - S4
     - A core reset restarts the tick at 0 while the sub-banks keep their old
       timestamps, and the window drops updates not yet written back. A meter
       last updated at tick 5,000,000 sees 11,777,226 elapsed ticks at a
       descriptor stamped with tick 10 after the reset.
     - serious
     - A core reset makes every meter undefined. Software writes every meter
       in use before it sends descriptors.
     - ``test=review_cases``, ``test=core_reset``
   * - P1
     - Raising ``TICK_SHIFT`` from 8 to 12 at cycle 2^28 moves the tick from
       2^20 down to 2^16. A meter last updated at tick 2^20 - 10 sees
       15,794,186 elapsed ticks, refills to full and is green instead of red.
     - serious
     - After a ``TICK_SHIFT`` change software rewrites every meter in use
       (Egersund-MTR specification, section Time).
     - ``test=review_cases``
   * - P2
     - A change of ``REGION_LOG2`` moves every bucket index. For the first
       example key of the Egersund-MTR specification, section Hashing, a rule
       stored at index 371 for ``REGION_LOG2`` 9 is looked for at index 51
       after a change to 6, is not found and gives the tenant's default meter.
     - minor
     - Software reloads the indirection table after the change (Egersund-MTR
       specification, section Time).
     - ``test=review_cases``, model tests
   * - P3
     - A core reset that also reset the AXI domain would drop the B of a write
       pending at the reset (D6 again), and the lost flag could never answer.
     - serious
     - Only ``axi_rst_n`` starts the AXI internal reset, and a core reset
       holds one that has started. Power-up asserts both resets. ``axi_clk``
       starts again only after every core reset register is released, so the
       held AXI readies cannot take a transfer before the core is ready.
     - ``test=core_reset``, ``test=powerup``, ``make model``
       (``op_handshake``, fault 1)
   * - P4
     - The age clamp is visible in METER_RD. A meter idle for more than 2^23
       ticks returns a later last tick than a model that ignores visits
       predicts.
     - minor
     - The interface states the range of the returned tick, and the Python
       model accepts it.
     - ``test=long_idle``, ``make model`` (``meter_pipeline``, run 0)
   * - P5
     - A descriptor that reaches an unwritten tenant, bucket or profile entry
       in a four-state simulation carries an unknown meter index into the
       partition select and the credit counters, and ``desc_ready`` becomes
       unknown.
     - serious
     - Software and every bench run write every reachable entry and every
       meter in use before the first descriptor.
     - ``test=powerup`` (two-state), four-state reset simulation (``make
       reset-sim``)
   * - P6
     - The 297 pins on the lookup's east edge need 20.4 um of edge at 70% M4
       use, more than the 14.04 um spine. Every 84 um indirection macro spans
       the spine's height, so a macro at the east edge would leave ``lk_out``
       no way into the spine.
     - serious
     - The lookup's outputs leave its east edge below the spine, between the
       profile stack and the indirection block (y 20.4 to 56.7 um), and turn
       north into the spine in the 12 um west channel.
     - ``scripts/check_floorplan.py`` (pin edges)
   * - P7
     - A macro rotated by 90 degrees turns its M4 rails parallel to the
       partition's M5 straps and cannot be powered in a partition that stops
       at M5.
     - minor
     - Macros are placed in R0, MX, MY or R180 only.
     - ``scripts/check_floorplan.py``
   * - P8
     - A meter partition at x = 109.5 um puts its M5 pins 0.012 um off the
       top's M5 tracks.
     - minor
     - Each partition copy is snapped onto the top's tracks of its pin layer
       (M3 for the meters), and the east meters stand one M3 pitch short of
       the east edge of the 372.6 um outline, so that the snapped copies stay
       inside it.
     - the flow's macro check, which fails on pins off their tracks (run
       record flow-bad-inputs)
   * - P9
     - Output hold at a partition boundary. With the full skew budget and 5%
       OCV on every unshared clock buffer, the station needs data 74 ps after
       the partition's mean clock at FF, against the -40 ps budget.
     - minor
     - The budget stays. The top closes up to about 35 ps between the pin and
       its station, where setup has more than 200 ps of slack.
     - ``make flat-timing``
   * - P10
     - A CONFIG read during a pending CONFIG write can see the new
       ``TICK_SHIFT`` (applied at W0) with the old ``REGION_LOG2`` (applied at
       L3).
     - minor
     - The interface allows either value for each field until the B.
     - ``test=ops_traffic``
   * - P11
     - An AXI ready that was high when ``axi_clk`` stopped for a core reset is
       still high at the first ``axi_clk`` edge after it, and accepts a command
       while the partitions' reset registers are asserted.
     - serious
     - ``axi_clk`` restarts only after every reset register, the partitions'
       included, is released, so no ``axi_clk`` edge can complete a transfer
       while any of them is asserted. The AXI readies are also gated inside
       the slave by the ``clk`` register that is 1 only when every reset
       register is released.
     - ``test=core_reset``, ``make model`` (``op_handshake``, fault 2)
   * - P12
     - A one-cycle ``axi_rst_n`` pulse while a B is pending. The master drops
       its write, but the slave's internal reset reaches its registers only at
       the next ``axi_clk`` edge, so BVALID is still high and the master gets a
       response for no command.
     - serious
     - The AXI reset acts at the first ``axi_clk`` edge after ``axi_rst_n`` is
       sampled low, for the slave and for the master alike, and no handshake
       completes at that edge. The internal reset register takes the port
       itself as well as its sampled copy, so that it reaches the slave's
       registers by that edge in either phase of ``axi_clk``. Masking the
       outputs with a ``clk`` register was rejected, because it would put a
       ``clk`` launch on the AXI outputs' 1,035 ps budget.
     - ``test=axi_reset``, ``make model`` (``op_handshake``, fault 8)
   * - P13
     - "READ leaves the buckets unchanged" read as "READ writes no buckets". A
       READ or VISIT that allocated the entry is its only source of buckets, so
       the write-back stores buckets that were never loaded.
     - serious
     - Every request, READ and VISIT included, writes its buckets into the
       window entry at the loop stage.
     - ``test=review_cases``, ``make model`` (``meter_pipeline``, fault 10)
   * - P14
     - A meter idle for 2^24 ticks or more. The model's E = (t - last) mod 2^24
       wraps to a small value, while the hardware, through the clamp, sees an
       E above 2^22 and fills the buckets.
     - minor
     - A meter idle for 2^23 ticks or more refills every nonzero-rate bucket to
       its burst, and the Python model uses that rule.
     - ``test=long_idle``, model tests
   * - P15
     - A second ``axi_rst_n`` pulse at power-up, sampled at the ``clk`` edge
       that releases the AXI internal reset. The release goes ahead because
       the sampled copy is still high, so the slave leaves reset at the
       ``axi_clk`` edge at which the master resets, and raises AWREADY. The
       internal reset is set one ``axi_clk`` edge late, and the master's next
       write is accepted by a slave in reset and never answered.
     - serious
     - The internal reset register takes the ``axi_rst_n`` port as well as its
       sampled copy, so the AXI reset acts at the first ``axi_clk`` edge after
       the sampling edge in either phase (Egersund-MTR specification, section
       Resets).
     - ``make model`` (``op_handshake``, fault 7)
   * - P16
     - In the top's functional mode ``scan_en`` was timed with half the period
       (470.5 ps) as its input delay. It reaches 6,196 scan flops and 74 clock
       gates of the top and the five partitions' ``scan_en`` pins, which ask
       for it 300 ps after the clock, so no buffer tree closes it (-316.3 ps
       at SS after detailed placement, an estimate, run record
       top-scan-enable).
     - serious
     - ``scan_en`` is held at 0 by case analysis in the top's functional mode,
       so its loads are timed in shift mode at 10 ns only. There it is an input
       with a 4,000 ps budget at every level, not a constant, so setup and hold
       are checked on its loads and on every shift path, those into registers
       behind clock gates included. The top's flow repairs the loads' hold
       with the case analysis lifted. The partitions keep the 300 ps budget on their own
       ``scan_en`` inputs in the functional mode.
     - the top's final placement with its functional constraints (runs table),
       and the shift mode of every level's sign-off
   * - P17
     - An SRAM clock pin that faces a plain channel has no row beside it. Its
       clock buffer was legalized 29 um away and its net routed round the
       neighbouring macro, so the meter's outer sub-banks missed hold by up to
       106 ps at global route (run record partition-sram-clocks).
     - serious
     - Each SRAM clock pin gets a BUFx16f within 8 um of the pin, or at the
       mouth of the plain channel below the macro, fed from the nearest net
       that feeds a leaf buffer.
     - partition sign-off, hold and clocks checks
   * - P18
     - The meter placed at 64.8% in 126 x 67.5 um rose to 72.9% with the clock
       tree and 1,894 hold cells, and its global route did not converge (run
       record meter-outline).
     - serious
     - The meter is 139.5 um wide, placed at 53.8%, and the outline grows to
       399.6 um.
     - ``scripts/check_floorplan.py``, partition global route
   * - P19
     - Repair buffers and their nets took the same names, so a partition's
       SPEF named a net that the top's netlist knew as an instance, and the
       merged parasitics for flat timing could not be matched.
     - minor
     - Repair nets are named after their buffer with a ``_net`` suffix.
     - ``make flat-check`` (``unmatched_pin``, ``tiny_merged``)
   * - P20
     - The top's chains, stitched by location, crossed between clock leaves at
       4,660 of 5,729 links, and each such link saw the leaves' skew on its
       hold check. Hold repair then took 7,728 cells.
     - serious
     - The chains are reordered by clock leaf after the tree is built (599
       links between leaves), and hold repair took 1,562 cells (run record
       top-groute-congestion).
     - the top's clock tree stage (chain check and hold-cell count)
   * - P21
     - The router keeps every clock net that drives no register to the clock
       layers. With the H-tree's layers (M6 and M7) as the clock layers, the
       local trees' 900 nets were held there too, and the top's global route
       did not converge (run record top-groute-congestion).
     - serious
     - The local trees' nets are marked as signals while they are globally
       routed, so only the H-tree's long nets keep to M6 and M7.
     - the top's global route and its H-tree layer report
   * - P22
     - The dispatch leaves reset two cycles before the partitions' own reset
       registers, and the walker sent its first visit to ``u_meter0`` while
       that partition was still in reset. The visit and its window credit were
       lost until the next core reset (``test=window_credit``: "miss 17 of the
       burst took 30 cycles, not 25, with 18 window credits").
     - serious
     - The walker sends no visit until every partition's reset register is
       released.
     - ``test=window_credit``

   * - F1
     - With M8-to-M5 via stacks kept on every fourth M5 column (21.6 um), a
       16.72 um tenant pair holds at most one stacked column of a net, so one
       macro of the pair has none. Its 1.71 mA then comes from the north end
       of its M5 straps, 6.6 to 13.1 mV against the lookup's 7 mV share, and
       22 mV for a missed indirection macro. The partitions' own sign-off
       feeds every M5 pin and does not see it.
     - serious
     - Every stack is kept.
     - top sign-off, ir (run record release-1.0)
   * - F2
     - In the top's own rows the same thinning leaves the west strip, the
       central gap and the west channel with one or two columns, or none,
       depending on the column offsets, and a stack in the spine feeds 1.66
       mA, not 0.8 mA as the specification stated.
     - serious
     - Every stack is kept.
     - top sign-off, ir
   * - F3
     - The lookup's east edge gets 449 pins between y 23.6 and 59.7 um, 1.67
       M4 tracks a pin, below the pin placer's usual two.
     - minor
     - The pins use the whole edge between the profile stack and the
       indirection block (y 20.4 to 64.3 um), about two tracks a pin.
     - lookup global and detailed route, ``make lookup-final``
   * - F4
     - The top's port budgets do not state the clock latency they assume. With
       the verdict registers launched at the measured mean insertion (478 ps)
       and a 131 ps clock-to-output, the verdict port's 443 ps is missed by
       166 ps before any wire.
     - minor
     - The constraints already count every port's external delay from the
       mean clock arrival at the block's own registers (signoff's
       ``at_mean_arrival``), so the 478 ps insertion is on both sides of the
       port path; the specification, section Clocking, now says so.
     - top sign-off, slack (func)
   * - F5
     - The outline moved after RTL freeze (149.04 to 152.28 um), which moves
       the north edge's pins.
     - minor
     - The requirements fix the outline at freeze as a goal, and the top's
       limits allow growth in whole row pairs up to 61,000 um2; the new outline
       is 60,851 um2.
     - signoff lock check, top ``die_area_um2``
   * - F6
     - The spine's budget at the central gap (485 nets against 571 tracks)
       counts 187 M2 tracks inside the FIFO's rows. On M4 and M6 alone it is
       485 against 441.
     - serious
     - Judged at the top's global route with the H-tree routed.
     - top global route overflow (run record release-1.0)
   * - F7
     - The AXI4-Lite pins (94 or more on M7 at two tracks each) need 12.0 um
       and do not fit over the 11.9 um west channel.
     - minor
     - The AXI pins spread over the channel and the band above the lookup.
     - top floorplan stage
   * - F8
     - Tables of the specification gave stale figures (channel widths, the
       14.04 um spine, the lookup's pin counts, the meter clock pin at x 124.5
       of the 126 um meter, a 35 ps output hold shortfall that is 58 ps).
     - minor
     - The tables are brought in line with the built floorplan.
     - specification, sections Floorplan and Channels and pin edges

Results on release 1.0
----------------------

The covering checks of the serious rows gave the following results on commit
2e858c4, the release. The testbench tests, the four-state reset simulation
and the floorplan check ran in ``make check`` on a clean clone of that commit,
and the testbench also in each level's sign-off run (``bench``). The Murphi
models ran with ``make model`` on the same RTL. The other checks ran in the
release run (run record release-1.0).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Rows
     - Covering check
     - Result on the release
   * - D1 to D8, D11, S1 to S4, P1, P3, P11 to P13, P22
     - the testbench tests named in each row
     - every test passes (``make check``; sign-off ``bench`` 15 of 15 at every
       level)
   * - D1, D4 to D7, S1 to S3, P3, P11 to P13, P15
     - ``make model``
     - 39 passed, 0 failed (248 s)
   * - D5, P5
     - ``make reset-sim``
     - passes (``make check`` and the release run)
   * - D12, P6, P18
     - ``scripts/check_floorplan.py``
     - passes (``make check``)
   * - D13
     - ``make clock-insertion``, divider row
     - the divider register on its own row at 98.4 ps; hold into the
       divider's registers misses by 4.3 ps at SS and 12.3 ps at FF (open)
   * - P16, F6
     - the top's placement and global route
     - global route with no overflow, detailed routing with no marker
   * - P17
     - partition sign-off, hold and clocks
     - both partitions pass
   * - P20, P21
     - the top's clock tree stage and ``make top-htree-layers``
     - the stage passes its chain check; ``clk_root`` has 51.5 um off M6 and
       M7 against 5.0 allowed (open)
   * - F1, F2
     - top sign-off, ir
     - open: VDD 5.64%, VSS 6.66% at ``u_lookup``, against 2%

Gaps in the checks
------------------

Signoff's mutation check at ``mtr_meter`` kills all 30 mutants of its draw and
19 of 20 in control logic, after the bench gained ``test=window_credit``, wider
buckets in ``test=same_meter`` and a tick crossing of 2^18 in
``test=long_idle``. The surviving control mutant holds a sub-bank's enable on
for a hit at M0. The sub-bank is then read with its write enable low, and the
data is used by no request, so no output changes; only the SRAM's pins and
power see it.

The top's draw leaves two survivors on every run, and the check passes with 29
of 30 killed over all modules and 19 of 20 in control logic.

* Mutant 22 inverts ``u_reset.core_ready_visible`` (``mtr_top_reset.sv``). The
  register loads only on ``clk`` edges where ``axi_phase`` is low, and its only
  reader, the AXI slave's ready logic and STATUS bit 1, samples it on
  ``axi_clk`` edges, which fall on the other ``clk`` edges. On those edges the
  mutant has stored its own inverse again and shows the true value, so a
  zero-delay simulation (the testbench, sign-off's mutants and gate-level runs)
  never sees it. A one-off differential simulation of four seeds of 150,000
  ``axi_clk`` edges each, with random resets, gave no difference at any
  ``axi_clk`` edge; its script was not kept, so that figure cannot be rebuilt
  from the repository. In silicon the ``axi_clk``
  flops would take the value from before the edge, so READY would stay 0 and
  every run would hang in bring-up. No test of the project can kill it, because
  no simulation with timing is run. This is a gap of the checks, not of the
  design.
* Mutant 109 resets one window entry's ``countdown`` to 2 instead of 0
  (``mtr_meter_entry.sv``). It is equivalent. ``countdown`` is read only through
  ``settled`` and ``settled_next``, both ANDed with ``valid``. ``valid`` rises
  only with ``allocate``, and the window drives ``refer`` as ``match |
  allocate``, so every allocation loads ``countdown`` with its full count in the
  same edge. ``make mutant-proof`` proves by k-induction at depth 6 that the
  entry and the mutant agree on every output when ``refer`` is driven as
  ``match | allocate``, from reset and with the clock gates read as enables.
  ``make mutant-proof-fail`` shows the same proof finding a counterexample on
  ``settled`` two cycles after reset when ``refer`` is driven by ``match``
  alone. Both run in ``make check``. The proof covers one entry, with the
  other entries of the window as free inputs.

``test=window_credit`` covers partitions 0 and 1 with every sub-bank and every
window position, and partitions 2 and 3 with one sub-bank each. After a core
reset it bursts on one sub-bank of every partition only, with one reset length.

``test=long_idle`` reaches the age clamp through a ``TICK_SHIFT`` change that
moves the tick back by about 2^18, not through 2^23 ticks of idle time, and
requires each meter to be clamped within 32,768 idle cycles, which rests on the
walker's rate while idle rather than on the bound of one visit per meter in
2^22 cycles. A walker that never forces a visit passes every run: visits still
go out in idle cycles, and it shows only as the workload's throughput of 1.000
instead of 0.999, which the run bounds from below only (run record
walker-clamp).

=========================
Egersund-MTR integration
=========================

Egersund-MTR is the meter lookup of the receive policer, and the DPU carries two
copies of it, one for each port. Each copy is a hard block, ``mtr_top``, of
399.6 x 152.28 um in ASAP7 at 1.0625 GHz. It takes descriptors from the parser
at its west edge and gives verdicts to the queue manager at its east edge, 25
cycles later in an idle block. Each copy has a clock pin, resets, an AXI4-Lite
slave, supply pins and scan chains, and the two copies share no signal. The ports
and registers are described in the interface, and the reasons behind the sizes
and budgets below in the specification.

The block is not signed off. Both partitions give SIGNOFF PASS and the top does
not; its misses are listed at the end of this guide. Every measured figure
below names its run. Unless another run is named, figures come from the release
run of release 1.0 (run record release-1.0), ``make signoff`` on a clean clone
of commit 2e858c4, which rebuilt every level and ran the sign-off command and
the project's scripts on it.

Outline and neighbours
======================

The outline is 399.6 x 152.28 um (60,851 um2), long west to east. Its height is
two meter rows and the spine between them (67.5 + 17.28 + 67.5 um), 282 row pairs
of 0.54 um. The core is the whole die, so the partitions touch the block's
edges. The lookup, 149.04 um high, stands on the south edge and leaves a band
of 3.24 um of the top's rows above it.

Coordinates are in um from the south-west corner of the outline, with the block
in R0. The meters' x origins are the values after ``place_macro`` snaps each copy
onto the M3 tracks (the script asks for 115.448 and 260.064 um).

.. list-table::
   :header-rows: 1
   :widths: 20 22 20 12 26

   * - Region
     - x
     - y
     - Orientation
     - Content
   * - west strip
     - 0 to 6.048
     - 0 to 152.28
     - (top)
     - W0, ticket, credit and tick counters, ``desc_ready``
   * - ``u_lookup``
     - 6.048 to 103.548
     - 0 to 149.04
     - R0
     - 97.5 x 149.04, 11 SRAMs
   * - band above the lookup
     - 6.048 to 103.548
     - 149.04 to 152.28
     - (top)
     - top's rows
   * - west channel
     - 103.548 to 115.452
     - both meter rows
     - (top)
     - operation registers, AXI slave, the lookup's outputs turning north
   * - ``u_meter1``
     - 115.452 to 254.952
     - 0 to 67.5
     - MX
     - 139.5 x 67.5
   * - ``u_meter0``
     - 115.452 to 254.952
     - 84.78 to 152.28
     - R0
     - 139.5 x 67.5
   * - central gap
     - 254.952 to 260.082
     - both meter rows
     - (top)
     - buffers of the ports above and below it
   * - ``u_meter3``
     - 260.082 to 399.582
     - 0 to 67.5
     - R180
     - 139.5 x 67.5
   * - ``u_meter2``
     - 260.082 to 399.582
     - 84.78 to 152.28
     - MY
     - 139.5 x 67.5
   * - spine
     - 103.548 to 399.6
     - 67.5 to 84.78
     - (top)
     - stations, dispatch FIFO, walker, reorder buffer at the east end, divider

The west channel is 11.904 um and the central gap 5.130 um wide, both within the
12 um limit for a plain channel in the requirements, section Floorplan.

The port budgets assume the neighbours below.

.. list-table::
   :header-rows: 1
   :widths: 12 30 22 36

   * - Edge
     - Neighbour
     - Spacing
     - Ports
   * - west
     - parser
     - abuts
     - ``desc_valid``, ``desc_data``, ``desc_ready``
   * - east
     - queue manager
     - across a channel
     - ``verdict_valid``, ``verdict_data``
   * - north
     - DPU clock, resets and AXI4-Lite master
     - not set by the block
     - ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_phase``, ``s_axi_*``
   * - south
     - scan access
     - not set by the block
     - ``scan_en``, ``scan_in``, ``scan_out``

The block has been built, timed and analysed in R0 only. If you place a copy
mirrored, its pin edges move with it, and the bump positions that the IR-drop
figures assume (see Supply) no longer hold for that copy.

Pins and layers
===============

The signal pins are on M4 (west and east edges) or on M7 (north and south edges).
M7 is free over the partitions, so the north and south pins can sit over them.
Spans are pin centres in the block frame, with the block in R0.

.. list-table::
   :header-rows: 1
   :widths: 30 9 8 22 31

   * - Pins
     - Edge
     - Layer
     - Span (um)
     - Order
   * - ``desc_valid``, ``desc_ready``, ``desc_data[159:0]``
     - west
     - M4
     - y 1.0 to 151.3
     - ``desc_valid`` at 1.0, ``desc_ready`` at 1.9, then ``desc_data`` from
       bit 0 (2.9) to bit 159, about 0.93 apart
   * - ``verdict_valid``, ``verdict_data[39:0]``
     - east
     - M4
     - y 68.5 to 83.8
     - within the spine, ``verdict_valid`` lowest, then bit 0 upward
   * - ``clk``
     - north
     - M7
     - x 199.8
     - the centre of the edge
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - north
     - M7
     - x 100.0 to 107.5
     - over the east edge of the lookup and the west channel
   * - ``s_axi_ar*``, ``s_axi_r*``
     - north
     - M7
     - x 108.0 to 115.5
     - over the west channel
   * - ``rst_n``
     - north
     - M7
     - x 3.0
     - over the west strip, which takes it into ``desc_ready``
   * - ``axi_rst_n``, ``axi_phase``
     - north
     - M7
     - x 256.5 to 258.5
     - over the central gap, in that order from the west
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - south
     - M7
     - x 255.6 to 259.5
     - over the central gap, ``scan_en`` first, then each bus from bit 0
   * - ``VDD``, ``VSS``
     - whole outline
     - M9
     - straps every 6 um
     - see Supply

The top routes signals on M2 to M7 and carries its supply mesh on M8 and M9. The
partitions route signals on M2 to M5 and carry their supplies on M1, M2 and M5.

Inside the block, each partition's pin edges face the logic of the top that
drives or takes them. The lookup's descriptor inputs enter on its west edge from
the west strip. Its operation inputs (``lk_in_index`` and ``lk_in_opdata``)
enter on its east edge, beside its outputs, because the operation registers
that drive them sit in the west channel next to the AXI slave. The meters' pin
edges face the spine, with each clock pin at the corner next to the central gap.

.. list-table::
   :header-rows: 1
   :widths: 22 44 8 26

   * - Partition edge
     - Pins
     - Layer
     - Span (um, partition frame)
   * - lookup, west
     - the descriptor's ``lk_in_*`` (178), from ``lk_in_valid`` in the south
       to ``lk_in_tag``
     - M4
     - y 1.3 to 62.7
   * - lookup, east
     - ``lk_in_index`` and ``lk_in_opdata`` (140), ``lk_out_rdata`` (128)
       and the other ``lk_out_*`` (174), in that order from the south
     - M4
     - y 21.0 to 63.2
   * - lookup, east
     - ``scan_out``, ``scan_in``, ``scan_en``, ``rst_n``, then ``clk``
     - M4
     - y 63.4 to 64.0, ``clk`` at 64.24
   * - meter, south (R0 copy)
     - ``mt_req_*`` (140), ``mt_rsp_*`` (75), scan and reset (6), ``clk``
     - M3
     - x 2 to 70, 72 to 127.5, 129.5 to 135.5, ``clk`` at 138.0

Clock
=====

``clk`` is the block's only clock input, at the centre of the north edge
(x 199.8 um, y 152.28 um) on M7. It runs at 1.0625 GHz (941 ps) in functional
mode and at 100 MHz (10 ns) in shift mode. Both modes use 28 ps of setup and 8 ps
of hold uncertainty and a derate of 0.95 early and 1.05 late.

A scripted H-tree (``flow/mtr_top/htree.tcl``) runs from the pin on M7 straight
south to the spine and on M6 along the spine to its taps.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Tap
     - Place
   * - ``u_lookup/clk``
     - top of the lookup's east edge (x 103.5, y 64.24 um), below the spine
   * - ``u_meter0`` to ``u_meter3``, ``clk``
     - the spine's south (y 67.5) and north (y 84.78) edges, at x 253.45 (west
       meters) and 261.58 (east meters), about 4 um from the middle of the
       central gap
   * - top
     - in the spine below the clock pin
   * - west strip
     - on a branch of its own
   * - AXI
     - behind the divider, on a trimmed branch

Each partition builds a tree from its clock pin. The H-tree sizes each tap
buffer and adds delay stages ahead of it until the branch plus the insertion
behind the tap is equal at all taps. It balances first against the partitions'
insertion from their views and the planned local trees, then again against the
local trees as built. The clock tree stage (``make top-cts``) fails when the taps
still spread over 30 ps at SS, and writes its tap report to
``build/mtr_top/reports/htree_taps.rpt``. On the routed top the final ECO adds
delay stages at the west strip's tap and at the meters' taps (see the
specification, section Clocking); ``build/mtr_top/htree_nets_final.txt`` lists
the H-tree's nets with them.

The divider register is clocked from the H-tree's root through a buffer of its
own. It drives ``axi_clk`` (``clk`` divided by two, 531.25 MHz) through a kit
buffer (BUFx4), on whose output the constraints define the generated clock.
``axi_clk`` is not a port. ``axi_phase`` is a registered output that is high in
the ``clk`` cycle that ends on a rising edge of ``axi_clk``. Your AXI master is
clocked from ``clk``. It changes its outputs only just after the edges at which
it samples ``axi_phase`` high, and samples the slave's outputs at those edges.
The divider keeps running in shift mode, so ``axi_clk`` runs at 20 ns there. It
stops, with ``axi_phase`` low, during a core reset (see Resets).

The limits are 595 ps of insertion from the pin to every flop and SRAM clock pin,
714 ps through the divider, and 100 ps of skew across both levels (the
requirements, section Targets). The skew budget is 30 ps of tap mismatch, 50 ps
inside a partition and 20 ps for the top's local tree. The registers on a
partition's port paths must lie within 47 ps (5% of the period) of the
partition's mean clock arrival. The port budgets count from the block's mean
clock arrival (see Port timing), so your clock tree must account for this
insertion when it balances the parser, the queue manager and the AXI master
against each copy.

Figures from the tap report use placement parasitics and the partitions' timing
models, and all of them rest on the SRAMs' typical-only models, so they are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 12 20 28

   * - Figure (SS)
     - Limit (ps)
     - Measured (ps)
     - Run
   * - tap plus mean insertion behind it, lookup and meter taps
     - 595
     - 457.9 and 454.8 to 457.1
     - release run, tap report of ``make top-cts``
   * - tap plus mean insertion, the top's core flops and the west strip
     - 595
     - 463.3 and 479.6
     - release run, tap report
   * - tap plus mean insertion through the divider, AXI flops
     - 714
     - 459.6
     - release run, tap report
   * - insertion behind a partition's clock pin, mean (earliest to latest)
     - (none)
     - meter 219.8 (173.4 to 254.5), lookup 166.6 (127.9 to 237.1)
     - release run, the partitions' views
   * - insertion on ``clk``, routed
     - 595
     - 611.8 at a lookup SRAM, 581.0 at a lookup flop, 608.9 at a top flop
     - release run, ``make clock-insertion``
   * - insertion on ``axi_clk``, routed
     - 714
     - 532.0
     - release run, ``make clock-insertion``
   * - skew on ``clk`` across both levels, routed, 5% OCV
     - 100
     - 198.0 (154.5 at FF), the divider register left out (its own row at 98.4)
     - release run, ``make clock-insertion``
   * - skew on ``axi_clk``, routed
     - 100
     - 84.1
     - release run, ``make clock-insertion``
   * - port skew in a partition
     - 47
     - meter 14.3, lookup 35.8, the top's ports pass
     - release run, sign-off of each level

The taps spread over 24.8 ps at SS and 70.4 ps at FF in the tap report. The
routed clock reaches the partitions' flops later than the tap report's
placement estimate, and ``make clock-insertion`` measures it on the extracted
levels. It reports the divider's registers on a separate row, outside the skew
of ``clk``.

Resets
======

Both resets are synchronous, active low and sampled on ``clk``. ``rst_n`` resets
the core (``clk``) domain and ``axi_rst_n`` the AXI domain. Hold each low for at
least one rising edge of ``clk``. ``rst_n`` passes a reset register in the top,
one reset register per partition in the top and then the partition's own reset
register. The AXI domain's internal reset is a ``clk`` register that changes only
at edges at which ``axi_clk`` does not rise.

At power-up you must assert ``rst_n`` and ``axi_rst_n`` together, with ``clk``
running, and you may release them in either order. The tables and meters are
undefined after power-up. Software must write each tenant, bucket and profile
entry that traffic can reach, and each meter in use, before the first
descriptor.

No port accepts a transfer while the logic behind it is in reset.
``desc_ready`` stays low until every reset register behind it is released. The
divider stops on the ``clk`` edge that samples ``rst_n`` low and starts again only
after every core reset register, the partitions' included, is released, so no
``axi_clk`` edge completes a transfer in the meantime. The AXI internal reset is
released two rising edges of ``axi_clk`` after both resets are sampled high.

A reset of one domain alone acts as follows (the specification, section Resets).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - State
     - Core reset alone (``rst_n``)
     - AXI reset alone (``axi_rst_n``)
   * - W0, tickets, dispatch FIFO, reorder buffer, credit counters, walker
     - cleared, descriptors in flight are lost without a verdict
     - kept
   * - lookup and meter pipelines, window
     - cleared, pending write-backs are lost
     - kept
   * - cycle counter and tick
     - restart at 0
     - kept
   * - ``TICK_SHIFT``, ``REGION_LOG2``
     - 8 and 9
     - kept
   * - meter state in the sub-banks
     - undefined until rewritten
     - kept
   * - tenant, bucket and profile tables
     - kept
     - kept
   * - AXI slave state, req, COMMAND
     - kept, frozen while ``axi_clk`` is stopped
     - cleared, a pending B or R is dropped
   * - STAGE, RESULT, OP_SLOT, OP_TICK
     - kept
     - kept
   * - ``axi_clk`` and ``axi_phase``
     - stopped, low
     - running

After a core reset alone you must write every meter in use (METER_WR) before you
send descriptors to it. A COMMAND or CONFIG write whose operation had reached the
core gets SLVERR after the reset. A core reset alone never resets the AXI domain,
because a command pending at the reset must still be answered.

An AXI reset alone acts at the first rising edge of ``axi_clk`` after the ``clk``
edge that samples ``axi_rst_n`` low. Your AXI master must reset its own AXI
state at that same edge, so it samples ``axi_rst_n`` on ``clk`` and applies it at
the end of the next cycle in which ``axi_phase`` is high. An operation that the
core has already taken completes without a response. The interface, section
Resets, gives the outputs and the first access after each reset cycle by cycle.

Port timing
===========

The delays count from the mean clock arrival at the block's registers,
which the constraints take from the layout, and not from the clock pin. An input
delay is the time that the DPU may take from the clock edge to the pin, and an
output delay the time that it needs after the pin, its setup included. All
minimums are 0 ps. Inputs are driven by a BUFx4_ASAP7_75t_R in both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports, functional mode
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Load
   * - ``desc_valid``, ``desc_data``
     - ``clk``
     - 376
     - (none)
     - (input)
   * - ``desc_ready``
     - ``clk``
     - (none)
     - 376
     - 3 fF
   * - ``verdict_valid``, ``verdict_data``
     - ``clk``
     - (none)
     - 470
     - 10 fF
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,035
     - 1,035
     - 5 fF
   * - ``rst_n``, ``axi_rst_n``, ``scan_in``
     - ``clk``
     - 470.5
     - (none)
     - (input)
   * - ``axi_phase``, ``scan_out``
     - ``clk``
     - (none)
     - 470.5
     - 5 fF
   * - ``scan_en``
     - (none)
     - held at 0
     - (none)
     - (input)

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports, shift mode
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Load
   * - ``scan_in``, ``scan_en``
     - ``clk``
     - 4,000
     - (none)
     - (input)
   * - ``scan_out``
     - ``clk``
     - (none)
     - 4,000
     - 5 fF
   * - ``s_axi_*``
     - ``axi_clk``
     - 10,000
     - 10,000
     - 5 fF
   * - ``rst_n``, ``axi_rst_n``, ``desc_valid``, ``desc_data``
     - ``clk``
     - 5,000
     - (none)
     - (input)
   * - ``desc_ready``, ``verdict_*``, ``axi_phase``
     - ``clk``
     - (none)
     - 5,000
     - 5 fF

``scan_en`` is held at 0 in the functional mode by case analysis, so you must keep
it at 0 in functional operation. In shift mode it is an input with a minimum of
0 ps, not a constant, so setup and hold are timed on its loads (6,196 scan flops
and 74 clock gates of the top with their clones, the divider's enable and
the five partitions' ``scan_en`` pins) and on every shift path, those into the
registers behind clock gates included. Setup from ``scan_in`` is not timed in the
functional mode, because with ``scan_en`` low no scan flop takes its SI. Hold
from ``scan_in`` is checked in both modes (Egersund-MTR specification, section
Timing constraints).

Inside the block, one set of budgets holds at the lookup and at all four meter
placements, because the top puts a station register within 20 um of each
partition pin edge. They count from the partition's mean clock arrival and are
derived in the specification, section Partition port budgets. Inputs are driven
by a BUFx4_ASAP7_75t_R and outputs load 5 fF. The partitions hold their outputs
at -55 ps, 15 ps inside the -40 ps budget, for the H-tree's early derate and the
top's load that they cannot see alone.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Partition ports
     - Functional, max / min (ps)
     - Shift, max / min (ps)
   * - ``lk_in_*``, ``mt_req_*``, ``rst_n``
     - 300 / -40
     - 300 / -40
   * - ``scan_en``
     - 300 / -40
     - 4,000 / -40
   * - ``scan_in``
     - 300 / -40
     - 4,000 / 0
   * - ``lk_out_*``, ``mt_rsp_*``
     - 450 / -55
     - 450 / -55
   * - ``scan_out``
     - 450 / -55
     - 4,000 / 0

The slack of the release run, all estimates because it touches the SRAMs'
typical-only models, is given below.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Check
     - Result (ps)
     - Run
   * - ``mtr_meter``, worst setup and hold, routed
     - +21.9 and +9.4
     - release run, sign-off of ``mtr_meter``
   * - ``mtr_lookup``, worst setup and hold, routed
     - +62.4 and +7.3
     - release run, sign-off of ``mtr_lookup``
   * - ``mtr_top``, setup at SS, hold at SS, TT and FF, routed
     - -108.1, -25.6, -42.0 and -54.8
     - release run, sign-off of ``mtr_top``
   * - flat timing across the levels, 5% OCV
     - every boundary path meets setup and hold at SS; at FF ``u_meter3``'s
       outputs miss hold by 2.9. Budget misses: 10 pins at SS (``lk_in_kind``
       and the meters' ``rst_n`` late), 45 outputs early at FF
     - release run, ``make flat-timing``

Supply
======

``VDD`` and ``VSS`` are the block's only supplies, and its supply pins are its M9
straps. The top's mesh has 1.6 um straps on M8 (west to east), one VDD and one
VSS strap every 10.8 um, offset so that both nets run over the spine, and
1.96 um straps on M9 (south to north), one of each net every 6 um. The top's rows have rails on M1 and M2 and
M5 straps of 0.12 um, a VDD and VSS pair every 5.4 um, as in the partitions.
Each partition's M5 straps are its supply pins.

Via stacks join the M8 straps to every M5 strap of the same net that they
cross, in each partition and in the top's rows. Keeping only every fourth
column was tried and withdrawn, because some SRAMs of a partition were then left
without a stack of one net (Egersund-MTR design review, row F1).

The IR-drop figures assume that each copy is fed through bumps on a 25 x 50 um
grid, with the rails alternating along each row, so each rail's bumps are 50 um
apart both ways. Each bump is a 16 um pad that feeds every M9 strap of its net
under it.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Rail
     - Pad centres (um, block frame)
     - Rows (y, um)
     - Pads
   * - VDD
     - x 25, 75, and every 50 um to 375
     - 25, 75, 125
     - 24
   * - VSS
     - x 50, 100, and every 50 um to 350
     - 25, 75, 125
     - 21

``make top-bumps`` writes the IR-drop sources of the top's sign-off
configuration (``signoff/mtr_top.bumps.toml``) from the built grid, three points
on every M9 strap under a pad, 189 for VDD and 171 for VSS. The file in the
repository was written from the released grid. If the DPU's bump map lands
on a copy at other positions, the sources must be written for those positions
and the IR drop measured again.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The SRAM loads are the estimates of the requirements, section
Targets (1.8 mW per 256x64, 3.0 mW per 256x128, 1.2 mW per 256x32 and 0.5 mW per
64x28 macro), 47.1 mW for the block.

.. list-table::
   :header-rows: 1
   :widths: 18 9 11 20 20 22

   * - Level
     - Share
     - At 0.7 V
     - SRAM load (estimate)
     - Measured
     - Run
   * - ``mtr_top``
     - 2%
     - 14 mV
     - none
     - VDD 5.64%, VSS 6.66%
     - release run
   * - ``mtr_lookup``
     - 1%
     - 7 mV
     - 18.3 mW
     - 0.86%
     - release run
   * - ``mtr_meter`` (each)
     - 1%
     - 7 mV
     - 7.2 mW
     - 0.55%
     - release run

Both top rails reach their worst drop at ``u_lookup``, because sign-off feeds
each partition's current at the centre lines of its M5 pins, and about 25 mV of
the drop lies on the lookup's own 0.12 um M5 pins (run record top-repair-ir).
The sign-off runs report a typical power of 24.1 mW for ``mtr_meter``, 56.3 mW
for ``mtr_lookup`` and 158.4 mW for ``mtr_top`` with its five partitions
(release run). All three rest on the SRAMs' typical-only models and are
estimates.

Scan
====

Every level has full scan. Each chain stays in one clock domain, so no lockup
latch is needed, and each copy brings 12 chains to its south edge. Shift
runs with ``clk`` at 10 ns (100 MHz) and ``scan_en`` held at 1 for the whole
shift. The clock gates open while ``scan_en`` is high. The divider register, its
phase register and its reset pipeline are not scanned, and the divider's reset
is forced off while ``scan_en`` is high, so ``axi_clk`` keeps running at 20 ns and
chain 11 shifts once every second ``clk`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 16 30

   * - Bits
     - Chain
     - Clock
     - Flops
     - Pattern returned
   * - [0], [1]
     - ``u_lookup``
     - ``clk``
     - 896, 896
     - unchanged
   * - [2], [3]
     - ``u_meter0``
     - ``clk``
     - 1,512, 1,511
     - unchanged, inverted
   * - [4], [5]
     - ``u_meter1``
     - ``clk``
     - 1,512, 1,511
     - unchanged, inverted
   * - [6], [7]
     - ``u_meter2``
     - ``clk``
     - 1,512, 1,511
     - unchanged, inverted
   * - [8], [9]
     - ``u_meter3``
     - ``clk``
     - 1,512, 1,511
     - unchanged, inverted
   * - [10]
     - top
     - ``clk``
     - 5,729
     - inverted
   * - [11]
     - top
     - ``axi_clk``
     - 467
     - inverted

The lengths are those of the stitched chains (run record scan-stitch) and
depend on the netlists only, not on the floorplan. An SDFH flop stores the
inverse of its SI, so a chain with an odd number of flops returns the shifted
pattern inverted. Chain 10 sets the shift time at about 57.3 us per load (5,729
shifts at 10 ns). Chain 11 needs about 9.3 us (467 shifts at 20 ns).

The chains are stitched by location after detailed placement, and the top's
chains are ordered again by clock leaf after its clock tree, so the order of
the flops depends on the layout and is held only in the hand-off netlists.
``make scan-shift`` flushes a walking one and 72 pseudo-random bits through each
chain. It passes on all 12 chains of the routed top, with the partitions' chains
shifted through the top's ports (release run, ``make scan-shift``).

Hand-off views
==============

``make handoff`` collects the views of the routed levels into
``build/handoff`` and writes ``MANIFEST.txt`` beside them, with each file's
generator, corner or mode, sign-off run and commit. It builds nothing. It
fails when a view is missing or empty, when a level's database is newer than
its sign-off run, when the merged GDS does not hold each partition's own
layout, or when the flat netlist does not link. With ``HANDOFF_DRAFT=1`` a
level whose sign-off did not pass is shipped and marked DRAFT in the
manifest.

.. list-table::
   :header-rows: 1
   :widths: 20 36 22 22

   * - View
     - Files in ``build/handoff``
     - Written by
     - Rebuild with
   * - layout
     - ``gds/mtr_top.gds`` (with the partitions merged), ``gds/mtr_meter.gds``,
       ``gds/mtr_lookup.gds``
     - the GDS stage (``flow/common/gds.py``)
     - ``make top-gds``, ``make meter-gds``, ``make lookup-gds``
   * - netlists
     - ``netlist/mtr_top.v``, ``netlist/mtr_meter.v``,
       ``netlist/mtr_lookup.v``, and ``netlist/mtr_top_flat.v`` (the top and
       one definition of each partition, five instances, no black box)
     - the finish stage, without fillers and tap cells, and ``make handoff``
       for the flat file
     - ``make top-finish``, ``make meter-finish``, ``make lookup-finish``
   * - parasitics
     - ``spef/<level>_SS.spef``, ``spef/<level>_TT.spef``,
       ``spef/<level>_FF.spef`` of each level
     - the sign-off run of each level
     - ``make signoff``
   * - abstracts
     - ``lef/mtr_top.lef``, ``lef/mtr_meter.lef``, ``lef/mtr_lookup.lef``
     - the views stage (``flow/common/abstract.tcl``,
       ``flow/mtr_top/abstract.tcl``)
     - ``make meter-views``, ``make lookup-views``, ``make top-views``
   * - timing models
     - ``lib/<level>_ss.lib``, ``lib/<level>_tt.lib``, ``lib/<level>_ff.lib``
       of each level
     - the views stage, one session per corner
     - as the abstracts
   * - constraints
     - ``sdc/<level>.func.sdc``, ``sdc/<level>.shift.sdc`` and
       ``sdc/<level>.views.sdc`` of each level
     - ``constraints/`` as kept in the repository, and the views stage for the
       constraints that the timing models were written with (without driving
       cells)
     - edit ``constraints/``, then rebuild the levels
   * - clock
     - ``clock/htree.tcl``, ``clock/htree_lib.tcl`` and ``clock/htree_taps.rpt``
     - the H-tree script, its procedures and the top's clock tree stage
     - ``make top-cts``

The flat netlist is linked in OpenSTA with every cell's and SRAM's Liberty at
SS (``scripts/handoff_check.tcl``), and the check fails on a module that is
missing (``make handoff-fail`` shows it failing on a netlist without
``mtr_lookup`` and on an empty view). The SPEF of a level is the same file at
every corner, because the sign-off run extracts one RC corner.

A stage is redone only when the content of its inputs changes. The flow pins
its thread counts (8 for the meter, 4 for the lookup and 12 for the top),
because a run repeats exactly only at a fixed count. The routed top's
database, DEF and tap report stay in ``build/mtr_top`` (``12_final.odb``,
``12_final.def``, ``reports/htree_taps.rpt``).

Estimates and open items
========================

The following figures rest on estimates.

* The SRAMs have a typical view only. The partitions' constraints derate the
  SRAM cells by 10% either way, in place of the 5% of the other cells, and
  any slack, insertion delay or power figure that touches an SRAM is an
  estimate.
* The SRAM loads of the IR-drop analysis are the requirements' estimates.
* The tap report's insertion uses placement parasitics and the partitions'
  timing models.

The following items are open.

* Both partitions are signed off (SIGNOFF PASS). The top is not: on the
  current RTL it signs off OPEN with only the static IR drop open, 5.71% on VDD
  and 6.80% on VSS at ``u_lookup`` (limit 2%; run record top-final-wires).
  Routing, DRC and LVS are clean, setup, hold and port skew are met in both
  modes, flat timing passes at SS and FF, and the H-tree keeps to M6 and M7.
  Across the levels, the clock's skew (190.4 ps at SS) misses the project's own
  check; it stands in ``signoff/pending`` with its figure and cause.
* The top's repair after routing (``make top-eco``) was not part of release
  1.0, whose top timing is that of the routed database without repair. It feeds
  the fill stage since: two rounds of edit sessions, each followed by a detailed
  route of the whole design on the routing stage's guides, and the final ECO
  (``make top-final-eco``), which builds the grid's via stacks again with split
  cuts, sizes slow drivers, splits off the far loads of slow nets, sizes the
  paths into late partition inputs, moves cells of failing setup paths to SLVT,
  adds repeaters on their long wires, and routes the whole design again on its
  guides; on its own wires it then repairs hold at SS, adds delay stages at the
  taps, moves loads that a hold cell slows without need ahead of it, sizes the
  paths into late partition inputs and the registers that launch them, puts
  repeaters on the long wires of setup paths under 0 ps, and routes the whole
  design again after such edits, with ``clk_root`` and the repeaters' long nets
  on guides of their own on M6 and M7. The route repair stage (``make
  top-fix``) ran between them in the build of record and is outside the chain
  since. The routed top is clean and meets setup, hold and slew at every corner
  in sign-off (run record top-final-wires), as the build of record's did (run
  record top-final-eco).
* Capture is not simulated, and no pattern has been generated by ATPG. The
  shift simulation is two-state and zero-delay.

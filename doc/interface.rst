======================
Egersund-MTR interface
======================

This page gives what you see at the ports of ``mtr_top`` and in its registers,
fully enough to verify the block from the outside. It also lists the partition
ports for integration. How the design produces this behaviour is described in
the Egersund-MTR specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - north, centre
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, synchronous, active low
   * - ``axi_rst_n``
     - in
     - 1
     - north
     - AXI reset, synchronous, active low, timed and sampled on ``clk``
   * - ``desc_valid``
     - in
     - 1
     - west
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - west
     - descriptor ready, from a register
   * - ``desc_data``
     - in
     - 160
     - west
     - descriptor
   * - ``verdict_valid``
     - out
     - 1
     - east
     - verdict valid, from a register
   * - ``verdict_data``
     - out
     - 40
     - east
     - verdict, from a register
   * - ``s_axi_awvalid``
     - in
     - 1
     - north
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - north
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 16
     - north
     - write byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - north
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - north
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - north
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - north
     - write byte strobes
   * - ``s_axi_bvalid``
     - out
     - 1
     - north
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - north
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - north
     - write response, OKAY (0b00) or SLVERR (0b10)
   * - ``s_axi_arvalid``
     - in
     - 1
     - north
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - north
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 16
     - north
     - read byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - north
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - north
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - north
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - north
     - read response, OKAY (0b00) or SLVERR (0b10)
   * - ``axi_phase``
     - out
     - 1
     - north
     - high in the ``clk`` cycle that ends on a rising edge of ``axi_clk``,
       from a register
   * - ``scan_en``
     - in
     - 1
     - south
     - scan enable
   * - ``scan_in``
     - in
     - 12
     - south
     - scan inputs (see Scan ports)
   * - ``scan_out``
     - out
     - 12
     - south
     - scan outputs, same order

Every ``s_axi_*`` port is timed on ``axi_clk``, the core clock divided by two.
``axi_clk`` is not a port. The block has no AWPROT, ARPROT or other optional
AXI signals.

Port timing
-----------

Delays are in ps from the clock edge, in the ``func`` mode unless the row says
otherwise, and count from the mean clock arrival at the block's own registers.
Every minimum is 0. In ``func`` mode ``scan_en`` is held at 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Drive and load
   * - ``desc_valid``, ``desc_data``
     - ``clk``
     - 376
     - (none)
     - BUFx4, 3 fF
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
     - BUFx4, 5 fF
   * - ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``axi_phase``
     - ``clk``
     - 50% (470.5)
     - 50% (470.5)
     - BUFx4, 5 fF
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``shift`` (10 ns)
     - ``clk``
     - 40% (4,000)
     - 40% (4,000)
     - BUFx4, 5 fF

Descriptor interface
====================

A descriptor is transferred at every rising edge of ``clk`` at which
``desc_valid`` and ``desc_ready`` are both high. The block takes at most one
descriptor per cycle and sustains at least 0.9 per cycle on the workload of the
requirements, section Function. ``desc_ready`` may be high while ``desc_valid``
is low. The block does not require ``desc_valid`` to stay high until it is taken,
so you may withdraw or change a descriptor that has not been transferred.

``desc_ready`` is low while any reset register behind the port is asserted,
while the reorder buffer is full, while no dispatch credit is left, and in each
cycle that a table, meter or CONFIG operation takes. Because it comes from a
register, it reacts one cycle after its cause.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``desc_data`` bits
     - Field
     - Meaning
   * - [7:0]
     - protocol
     - tuple field 4
   * - [23:8]
     - destination port
     - tuple field 3
   * - [39:24]
     - source port
     - tuple field 2
   * - [71:40]
     - destination address
     - tuple field 1
   * - [103:72]
     - source address
     - tuple field 0
   * - [113:104]
     - tenant
     - 0 to 1,023
   * - [127:114]
     - length
     - bytes, 0 to 16,383
   * - [143:128]
     - tag
     - returned in the verdict
   * - [159:144]
     - spare
     - ignored

Verdict interface
=================

The verdict interface has no ready. ``verdict_valid`` is high for one cycle per
verdict, and ``verdict_data`` is valid in that cycle. The queue manager must take
a verdict in every cycle in which ``verdict_valid`` is high. Every accepted
descriptor gives exactly one verdict, in acceptance order, unless a core reset
intervenes. Operations give no verdict. A descriptor accepted into an idle block
gives its verdict 25 cycles later, as the workload run of the testbench
measures (the specification, section Pipeline and latency, lists the stages). The content of ``verdict_data`` has no meaning while
``verdict_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``verdict_data`` bits
     - Field
     - Meaning
   * - [15:0]
     - tag
     - the descriptor's tag
   * - [27:16]
     - meter index
     - from the matching way, else the tenant's default meter
   * - [33:28]
     - profile index
     - from the matching way, else the tenant's default profile
   * - [35:34]
     - color
     - 0 green, 1 yellow, 2 red
   * - [36]
     - rule hit
     - 1 when a way matched
   * - [39:37]
     - zero
     - always 0

The color follows the rules of the specification, sections Hashing, Metering
and Time, applied to the descriptors one at a time in acceptance order, each at
the tick of its W0 cycle.

AXI4-Lite interface
===================

The slave is an AXI4-Lite slave on ``axi_clk`` with a 16-bit byte address and
32-bit data. Because ``axi_clk`` is not a port, a master clocked from ``clk``
uses ``axi_phase``. The ``clk`` edges at which ``axi_phase`` is sampled high
are exactly the rising edges of ``axi_clk``. The master must change its AXI
outputs only just after those edges and sample the slave's outputs at those
edges. ``axi_phase`` stays low while the core is in reset, because ``axi_clk``
stops.

The slave handles one write at a time. It accepts AW and W in either order or
together, sends B, and accepts no further AW or W until that B has been
transferred. It handles one read at a time and answers it independently of a
pending write, so an R can come before or after the B of a pending write.

A write to COMMAND or CONFIG gets its B only when the operation has completed in
the core. For every other write, ``s_axi_bvalid`` rises at the second rising
edge of ``axi_clk`` after the later of the AW and W transfers. For a read,
``s_axi_rvalid`` rises at the first rising edge of ``axi_clk`` after the AR
transfer. A slave that holds no write accepts AW and W within two ``axi_clk``
cycles of their valids, and a slave that holds no read accepts AR within two
cycles of its valid.

Register map
============

Registers are 32 bits wide at byte addresses. Address bits [1:0] are ignored.
``s_axi_wstrb`` selects the byte lanes of a write, and a lane whose strobe is
low keeps its current value.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ID
     - RO
     - 0x4D545231
   * - 0x04
     - CONFIG
     - RW
     - tick and region configuration of the core
   * - 0x08
     - STATUS
     - RO
     - operation and reset status
   * - 0x0C
     - OP_SLOT
     - RO
     - number of descriptors accepted since the core reset before the newest
       operation's slot
   * - 0x10, 0x14, 0x18, 0x1C
     - STAGE0 to STAGE3
     - RW
     - operation data
   * - 0x20
     - COMMAND
     - RW
     - opcode and index, launches an operation
   * - 0x28
     - OP_TICK
     - RO
     - tick stamped on the newest operation
   * - 0x30, 0x34, 0x38, 0x3C
     - RESULT0 to RESULT3
     - RO
     - result of the newest read operation

A read of any other address returns 0 with SLVERR, and a write to it changes
nothing and gets SLVERR. A write to a read-only register changes nothing and
gets OKAY.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Register
     - Bits
     - Field
     - Behaviour
   * - CONFIG
     - [3:0]
     - TICK_SHIFT
     - reset value 8. A tick is 2^TICK_SHIFT cycles.
   * - CONFIG
     - [11:8]
     - REGION_LOG2
     - reset value 9. Values 10 to 15 read back as written and act as 9.
   * - CONFIG
     - others
     - (none)
     - read 0, ignored on write
   * - STATUS
     - [0]
     - BUSY
     - an operation is in the core, at the edges listed after this table
   * - STATUS
     - [1]
     - READY
     - every reset register of both domains is released
   * - STATUS
     - others
     - (none)
     - read 0
   * - OP_SLOT
     - [31:0]
     - count
     - wraps at 2^32. No reset, undefined until an operation completes.
   * - OP_TICK
     - [23:0]
     - tick
     - bits [31:24] read 0. No reset, undefined until an operation completes.
   * - COMMAND
     - [3:0]
     - opcode
     - see the operation table
   * - COMMAND
     - [27:16]
     - index
     - table or meter index
   * - COMMAND
     - others
     - (none)
     - read 0, ignored on write. The AXI reset clears COMMAND to 0.
   * - STAGE0 to STAGE3
     - [31:0]
     - data
     - no reset, undefined until written
   * - RESULT0 to RESULT3
     - [31:0]
     - data
     - no reset, undefined until a read operation completes

A CONFIG write launches a CONFIG operation with the written value. A CONFIG
read returns the core's current values. A COMMAND write launches the operation
named by its opcode, and a COMMAND read returns the last value written, even for
an unknown opcode. OP_SLOT and OP_TICK are updated when an operation completes,
before its B, for every operation including writes and CONFIG. RESULT0 to
RESULT3 change only when a read operation completes.

A STATUS read is sampled at the first rising edge of ``axi_clk`` after its AR
transfer. BUSY at that edge is:

- 1 from the fourth edge after the later of the AW and W transfers of a
  COMMAND or CONFIG write up to the edge before that write's ``s_axi_bvalid``
  rises, except that a write taken after an AXI reset while an operation taken
  before the reset is still completing can read 0 at up to two edges before its
  own operation starts
- 0 at the edge at which that ``s_axi_bvalid`` rises
- 1 after an AXI reset while an operation taken by the core before the reset
  is still completing
- 0 at every other edge

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 31 31

   * - Opcode
     - Operation
     - Index
     - Input
     - Result after completion
   * - 1
     - TENANT_WR
     - [9:0] tenant
     - STAGE0 = tenant entry
     - RESULT unchanged
   * - 2
     - TENANT_RD
     - [9:0] tenant
     - (none)
     - RESULT0 = tenant entry, RESULT1 to RESULT3 = 0
   * - 3
     - BUCKET_WR
     - [9:0] bucket
     - STAGE0 to STAGE3 = ways 0 to 3
     - RESULT unchanged
   * - 4
     - BUCKET_RD
     - [9:0] bucket
     - (none)
     - RESULT0 to RESULT3 = ways 0 to 3
   * - 5
     - PROFILE_WR
     - [5:0] profile
     - STAGE0[21:0] CIR, STAGE1[21:0] PIR, STAGE2[19:0] CBS, STAGE3[19:0] PBS
     - RESULT unchanged
   * - 6
     - PROFILE_RD
     - [5:0] profile
     - (none)
     - RESULT0 CIR, RESULT1 PIR, RESULT2 CBS, RESULT3 PBS
   * - 7
     - METER_WR
     - [11:0] meter
     - STAGE0[19:0] Tc, STAGE1[19:0] Tp
     - RESULT unchanged
   * - 8
     - METER_RD
     - [11:0] meter
     - (none)
     - RESULT0 Tc, RESULT1 Tp, RESULT2 last tick, RESULT3 = 0

Index bits above the range of the table are ignored, and so are STAGE bits
outside the named fields. Result bits above a field's width read 0. The bucket
index is the bucket number, with bit 9 selecting the half. Every other opcode
(0 and 9 to 15) is unknown. It gets SLVERR at once and launches nothing.

A METER_WR sets the meter's buckets to the staged values and its last tick to
the operation's own tick (OP_TICK). A METER_RD returns the state as left by
every earlier slot and changes nothing. It does not refill the buckets to the
read's tick.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Word
     - Bits
     - Field
   * - tenant entry
     - [4:0]
     - wildcard mask. Bit i set zeroes tuple field i before hashing.
   * - tenant entry
     - [13:5]
     - region base
   * - tenant entry
     - [25:14]
     - default meter index
   * - tenant entry
     - [31:26]
     - default profile index
   * - bucket way
     - [13:0]
     - signature, 0 for an empty way
   * - bucket way
     - [25:14]
     - meter index
   * - bucket way
     - [31:26]
     - profile index

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Table write (TENANT_WR, BUCKET_WR, PROFILE_WR) against descriptors in
       flight
     - The write takes effect exactly between the slots before and after it.
       The first OP_SLOT descriptors accepted since the core reset use the old
       entry, and every later one uses the new entry.
   * - Table read against descriptors and writes
     - The read returns the entry as left by every slot before it.
   * - METER_WR against in-flight updates of that meter
     - Every descriptor accepted before the write meters against the old state.
       The write then sets Tc, Tp and the last tick (OP_TICK). Every later
       descriptor meters from those values, with its elapsed time counted from
       OP_TICK.
   * - METER_RD against in-flight updates of that meter
     - The read returns Tc, Tp and the last tick after every earlier descriptor
       and before every later one. It changes nothing.
   * - Descriptors on one meter 1 to 6 cycles apart, or at any other spacing
     - Each verdict equals that of metering the descriptors one at a time in
       acceptance order. There is no stall and no bubble.
   * - Descriptors on different meters of one sub-bank
     - No verdict changes. Write-backs yield to sub-bank reads, so a long run
       of misses on one sub-bank can fill the window and lower ``desc_ready``
       through the credits.
   * - Operation against a descriptor at W0
     - The operation takes a W0 slot of its own, and ``desc_ready`` is low in
       that cycle.
   * - CONFIG write against traffic
     - The new TICK_SHIFT and REGION_LOG2 apply to every slot after the CONFIG
       slot. The tick jumps with a new TICK_SHIFT, so you must rewrite every
       meter in use. Until then a METER_RD returns Tc and Tp as written, and a
       last tick that the age clamp may have moved to 2^23 ticks before a
       visit's tick. A new REGION_LOG2 moves every bucket index, so you must
       reload the indirection table.
   * - Age clamp against traffic
     - No verdict, Tc or Tp changes. A forced visit can delay dispatch by one
       cycle, at most once in 1,024 cycles. A METER_RD of a meter that has not
       been updated or written for more than 2^23 ticks returns either the
       true last tick or a clamped one, which lies between 2^23 + 2^22 and
       2^23 ticks before OP_TICK, give or take a few ticks.
   * - AXI read of a register during a pending COMMAND or CONFIG write
     - RESULT, OP_SLOT and OP_TICK return their old values until the
       operation completes. A read whose AR is taken at the second
       ``axi_clk`` edge after the write's last transfer, or later, returns the
       new COMMAND value, and one taken at the first edge after it may return
       the old one. STATUS.BUSY reads as given in the Register map. During a
       pending CONFIG write, each CONFIG field may return its old or its new
       value. The order of the R and the pending B is free.
   * - Second write while a write is pending
     - It waits. AW and W are accepted only after the pending B has been
       transferred.
   * - STAGE write while an operation is in the core
     - Not possible before its B. After an AXI reset the core works from its
       own copy of the data, so new STAGE writes do not disturb an old
       operation.

Resets
======

The resets are synchronous and active low. Hold ``rst_n`` low for at least one
rising edge of ``clk``, and ``axi_rst_n`` likewise. Both are sampled on
``clk``.

An AXI reset acts at ``axi_clk`` edges. It takes effect at the first rising
edge of ``axi_clk`` after the ``clk`` edge at which ``axi_rst_n`` is sampled
low. At that edge the slave returns to its reset state and no handshake
completes. The master must reset its own AXI state at the same edge, so it
must treat ``axi_rst_n`` the same way: sampled on ``clk`` and applied at the
end of the next cycle in which ``axi_phase`` is high. From that edge until the
release, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready`` and ``s_axi_rvalid`` are low. The release comes two rising
edges of ``axi_clk`` after ``axi_rst_n`` and ``rst_n`` are both sampled high.
A master that follows this rule never sees a stale response, and no command
that it issues after the reset is lost.

``axi_clk`` does not run while the core is in reset, so the AXI outputs are
undefined at power-up until the first rising edge of ``axi_clk``. Because
``axi_rst_n`` is low at power-up, that edge resets them, and no handshake
completes at it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset alone (``rst_n``)
     - AXI reset alone (``axi_rst_n``)
   * - Descriptors in flight
     - lost, no verdict is given
     - unaffected
   * - Verdicts
     - at most one more, in the cycle after the first edge at which
       ``rst_n`` is sampled low, then none until new descriptors complete
     - continue
   * - Outputs that go low
     - ``desc_ready``, ``verdict_valid`` and ``axi_phase``, no later than
       the edge after the first edge at which ``rst_n`` is sampled low
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready`` and ``s_axi_rvalid``, from the first rising edge of
       ``axi_clk`` after ``axi_rst_n`` is sampled low
   * - AXI side
     - ``axi_clk`` stops and the AXI outputs hold their values, so no AXI
       transfer takes place until ``axi_clk`` starts again. A COMMAND or
       CONFIG write whose operation had reached the core gets SLVERR after the
       reset, and whether it took effect is not defined. One still held in the
       slave runs after the reset and gets OKAY. A write whose B is already
       valid when ``axi_clk`` stops keeps that B.
     - A pending B or R is dropped. An operation that the core has taken
       completes and takes effect without a response. One that it has not
       taken may or may not take effect. COMMAND reads 0. STAGE, RESULT,
       OP_SLOT and OP_TICK keep their values.
   * - Core state
     - the window, the pipelines and the tick are cleared, TICK_SHIFT and
       REGION_LOG2 return to 8 and 9, every meter is undefined, tables keep
       their contents
     - unaffected
   * - Ports accept again
     - ``desc_ready`` rises at least one cycle after ``rst_n`` is sampled high.
       ``axi_clk`` starts again only after every core reset register is
       released.
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` rise at least
       one ``axi_clk`` cycle after the AXI internal reset is released.

At power-up you must assert ``rst_n`` and ``axi_rst_n`` together, with ``clk``
running, and release them in either order. A core reset alone does not reset
the AXI domain. After power-up every table and every meter is undefined. You
must write every tenant, bucket and profile entry that traffic can reach, and
every meter in use, before the first descriptor. After a core reset you must
write every meter in use again.

The first access after a reset works as follows. A descriptor offered in the
first cycle after ``rst_n`` is released is taken only when ``desc_ready`` is
high. ``desc_ready`` stays low until every reset register behind the port is
released, for at least one cycle, and it is the signal to watch. An AXI request
offered in the first ``axi_clk`` cycle after a reset is taken only when its
ready is high, and the master must keep it valid until then. The cycle index
and the tick count from the first edge at which ``rst_n`` is sampled high, even
though ``desc_ready`` rises later.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - read of an address outside the map
     - SLVERR, data 0
   * - write to an address outside the map
     - SLVERR, nothing changes
   * - write to a read-only register (ID, STATUS, OP_SLOT, OP_TICK, RESULT0 to
       RESULT3)
     - OKAY, nothing changes
   * - COMMAND write with an unknown opcode (0, 9 to 15)
     - SLVERR at once, no operation, COMMAND holds the written value
   * - COMMAND or CONFIG write whose operation was lost to a core reset
     - SLVERR after the reset
   * - every other access
     - OKAY

Scan ports
==========

``scan_in`` and ``scan_out`` bits are assigned as follows, the same on both.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - Chains
     - Clock
   * - [1:0]
     - ``u_lookup``
     - ``clk``
   * - [3:2]
     - ``u_meter0``
     - ``clk``
   * - [5:4]
     - ``u_meter1``
     - ``clk``
   * - [7:6]
     - ``u_meter2``
     - ``clk``
   * - [9:8]
     - ``u_meter3``
     - ``clk``
   * - [10]
     - top
     - ``clk``
   * - [11]
     - top
     - ``axi_clk``, one shift every second ``clk`` cycle

In the RTL, ``scan_out`` bits 10 and 11 are tied to 0, and the partition bits
pass straight through the top.

Partition ports
===============

The partitions are hardened once each and placed as ``u_lookup`` and
``u_meter0`` to ``u_meter3``. Every input goes straight to a register inside the
partition, and every output comes straight from a register. Their budgets are
given in the specification, section Partition port budgets. Both partitions
also have ``clk``, ``rst_n`` and ``scan_en`` (1 bit each, in) and ``scan_in``
and ``scan_out`` (2 bits each). In the RTL the lookup's ``scan_out`` is tied
to 0.

mtr_lookup
----------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``lk_in_valid``
     - in
     - 1
     - a slot enters L0
   * - ``lk_in_kind``
     - in
     - 4
     - slot kind: 0 descriptor, 1 TENANT_WR, 2 TENANT_RD, 3 BUCKET_WR,
       4 BUCKET_RD, 5 PROFILE_WR, 6 PROFILE_RD, 7 METER_WR, 8 METER_RD,
       9 CONFIG_WR
   * - ``lk_in_ticket``
     - in
     - 5
     - ticket
   * - ``lk_in_tick``
     - in
     - 24
     - the slot's W0 tick
   * - ``lk_in_tuple``
     - in
     - 104
     - five-tuple, as ``desc_data[103:0]``
   * - ``lk_in_tenant``
     - in
     - 10
     - tenant
   * - ``lk_in_length``
     - in
     - 14
     - length in bytes
   * - ``lk_in_tag``
     - in
     - 16
     - tag
   * - ``lk_in_index``
     - in
     - 12
     - the operation's table or meter index
   * - ``lk_in_opdata``
     - in
     - 128
     - operation data {STAGE3, STAGE2, STAGE1, STAGE0}, captured at L0 when an
       operation slot enters and held by the top for the whole operation.
       CONFIG_WR carries REGION_LOG2 in [11:8].
   * - ``lk_out_valid``
     - out
     - 1
     - a slot leaves the lookup (output register L9)
   * - ``lk_out_kind``
     - out
     - 4
     - slot kind
   * - ``lk_out_ticket``
     - out
     - 5
     - ticket
   * - ``lk_out_tick``
     - out
     - 24
     - the slot's W0 tick
   * - ``lk_out_length``
     - out
     - 14
     - length (passed through for operations)
   * - ``lk_out_tag``
     - out
     - 16
     - tag (passed through for operations)
   * - ``lk_out_meter``
     - out
     - 12
     - meter index (meter operations: the index)
   * - ``lk_out_profile_index``
     - out
     - 6
     - profile index
   * - ``lk_out_profile``
     - out
     - 84
     - descriptor: the rate profile in the layout of the profile table.
       METER_WR: opdata[83:0], so Tc is [19:0] and Tp is [51:32].
   * - ``lk_out_rule_hit``
     - out
     - 1
     - 1 when a way matched
   * - ``lk_out_rdata``
     - out
     - 128
     - result of the newest table read, held until the next read. Tenant in
       [31:0], bucket in [127:0], profile with CIR in [21:0], PIR in [53:32],
       CBS in [83:64] and PBS in [115:96].

The lookup takes a slot in every cycle and never stalls. Each slot leaves nine
cycles after it enters (planned), in order. A table operation acts in the stage
of its table, so it takes effect exactly between the slots before and after it.

mtr_meter
---------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``mt_req_valid``
     - in
     - 1
     - a request enters M0
   * - ``mt_req_kind``
     - in
     - 2
     - 0 UPDATE (descriptor), 1 WRITE, 2 READ, 3 VISIT (age clamp)
   * - ``mt_req_ticket``
     - in
     - 5
     - ticket, echoed in the response (don't care for VISIT)
   * - ``mt_req_meter``
     - in
     - 10
     - meter index [11:2]
   * - ``mt_req_tick``
     - in
     - 24
     - the slot's W0 tick. VISIT: the tick at dispatch.
   * - ``mt_req_length``
     - in
     - 14
     - UPDATE: length in bytes
   * - ``mt_req_profile``
     - in
     - 84
     - UPDATE: the rate profile. WRITE: Tc in [19:0], Tp in [51:32].
   * - ``mt_rsp_valid``
     - out
     - 1
     - a response for UPDATE, WRITE or READ, never for VISIT
   * - ``mt_rsp_ticket``
     - out
     - 5
     - the request's ticket
   * - ``mt_rsp_color``
     - out
     - 2
     - UPDATE: 0 green, 1 yellow, 2 red
   * - ``mt_rsp_data``
     - out
     - 64
     - READ: Tc in [19:0], Tp in [39:20], last tick in [63:40]
   * - ``mt_rsp_credit``
     - out
     - 3
     - window credits returned in this cycle, 0 to 5

The meter partition takes one request per cycle and never stalls, provided the
top sends a request only against a credit. It starts with ``WINDOW_DEPTH``
credits (18, the package constant ``METER_WINDOW_DEPTH``). Responses come in
request order, seven cycles after the request enters M0, from the M7 output
registers.

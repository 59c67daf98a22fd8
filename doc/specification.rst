==========================
Egersund-MTR specification
==========================

Egersund-MTR is the meter lookup of the receive policer. It takes one packet
descriptor per cycle from the parser, finds the descriptor's meter and rate
profile, meters it with a two-rate three-color meter (RFC 2698, color-blind) and
returns a 40-bit verdict to the queue manager, in the order in which the
descriptors arrived. It is built in ASAP7 and runs at 1.0625 GHz (941 ps). It
must sustain 0.9 descriptors per cycle on random meters with a fifth of the
traffic on eight hot meters.

The block has three levels.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 42

   * - Level
     - Module
     - Instances
     - Content
   * - Top
     - ``mtr_top``
     - one
     - descriptor input (W0), tick, tickets, dispatch FIFO, reorder buffer,
       AXI4-Lite slave, clock divider, stations
   * - Lookup partition
     - ``mtr_lookup``
     - ``u_lookup``
     - tenant, indirection and profile tables, hashing (11 SRAMs)
   * - Meter partition
     - ``mtr_meter``
     - ``u_meter0`` to ``u_meter3``
     - 1,024 meters each in four sub-banks, the in-flight window

The meter partition has one parameter, ``WINDOW_DEPTH``, the number of meters
that its window holds in flight. Its default is the package constant
``METER_WINDOW_DEPTH``, which is 18 and is also the reset value of the top's
credit counters. It may be set from 8 to 24 by changing that constant, and it is
never overridden at instantiation, because the top's counters would then
disagree with the window. The hot-meter throughput scales with it (see Meter
window and credits).

What you see at the ports and registers, and the outcome wherever requests
meet, is given in the Egersund-MTR interface. This document
describes how the design produces it.

Function
========

A descriptor carries a five-tuple, a tenant, a length in bytes and a tag. The
top accepts it at the west edge (stage W0), stamps it with the current tick and
gives it a ticket. The lookup partition reads the tenant entry, masks the tuple
with the tenant's wildcard mask, hashes the masked key three ways and reads one
bucket in each half of the indirection table. The first way whose signature
matches gives the meter index and the profile index. Without a match, the
tenant's default meter and profile are used. The lookup then reads the rate
profile.

The top places every slot that leaves the lookup in one shared in-order dispatch
FIFO. The head leaves for the meter partition that owns the meter (meter index
bits [1:0]) when that partition has a window credit. The partition meters the
descriptor against the meter's state and returns the color. The reorder buffer
at the east end of the spine releases verdicts strictly in ticket order.

Tables and meters are loaded and read over AXI4-Lite. Each table or meter
operation takes a W0 slot of its own, so it takes effect exactly between the
descriptors accepted before and after it.

Pipeline and latency
====================

Each stage below is one register stage (a register or an SRAM's output latch)
and one cycle. Stage names are used throughout the design.

.. list-table::
   :header-rows: 1
   :widths: 10 16 62 12

   * - Stage
     - Level
     - Work
     - Cycle
   * - W0
     - top, west strip
     - capture ``desc_valid`` and ``desc_data``, stamp the tick, issue the
       ticket, take a dispatch credit and a reorder-buffer entry, drive
       ``lk_in_*``
     - 1
   * - L0
     - lookup
     - input registers, tenant read (tenant bits [9:8] pick the macro)
     - 2
   * - L1
     - lookup
     - tenant data, masked tuple
     - 3
   * - L2
     - lookup
     - key register, three CRCs
     - 4
   * - L3
     - lookup
     - bucket indices (``REGION_LOG2`` lives here)
     - 5
   * - L4
     - lookup
     - bucket read in both halves
     - 6
   * - L5
     - lookup
     - signature compare of eight ways
     - 7
   * - L6
     - lookup
     - first match or tenant default
     - 8
   * - L7
     - lookup
     - profile read (three macros, one address)
     - 9
   * - L8
     - lookup
     - profile data
     - 10
   * - L9
     - lookup
     - output registers (``lk_out_*``)
     - 11
   * - D0
     - top, spine
     - station after ``lk_out``, dispatch FIFO entry
     - 12
   * - D1
     - top, spine
     - FIFO head register, dispatch against the partition's credits, walker
     - 13
   * - D2
     - top, spine
     - request station beside the owning partition (``mt_req_*``),
       reorder-buffer write with tag, meter, profile and rule hit
     - 14
   * - M0
     - meter
     - input register, window match, hit or allocate, sub-bank read on
       allocate, write-back port decision
     - 15
   * - M1
     - meter
     - sub-bank word, last tick read ahead
     - 16
   * - M2
     - meter
     - last tick resolved in request order, elapsed ticks, VISIT clamp
     - 17
   * - M3
     - meter
     - window tick write, refill multiply to three carry-save rows
     - 18
   * - M4
     - meter
     - refill final add, saturation
     - 19
   * - M5
     - meter
     - constants for the loop (burst - refill, refill - length, burst -
       length), bucket read-ahead
     - 20
   * - M6
     - meter
     - conform and subtract (the loop)
     - 21
   * - M7
     - meter
     - response registers (``mt_rsp_*``), window bucket write
     - 22
   * - R0
     - top, spine
     - station after ``mt_rsp``
     - 23
   * - R1
     - top, spine
     - reorder-buffer entry marked done with its color
     - 24
   * - R2
     - top, east end
     - release in ticket order, verdict register
     - 25

A descriptor accepted at clock edge n into an idle block is therefore sampled by
the queue manager with ``verdict_valid`` high at edge n + 25. The workload run
of the testbench (``test=workload``) measures 25 cycles through every partition
(``FIGURE latency_cycles``), against the limit of 30 in the requirements,
section Targets. A bank conflict is two different meters of one sub-bank held in
the window at the same time. The limit of 30 holds without bank conflicts. With
them, no latency figure is given and only progress is promised, because the
write-backs go ahead once M0 is idle.

Two loops set the buffer sizes. A dispatch credit taken by a slot accepted at
edge n returns when the slot leaves the FIFO head at D1, through one registered
cycle, so ``desc_ready`` can admit a new slot on it at edge n + 15 at the
earliest. The 16 dispatch credits cover that loop at one descriptor per cycle.
A reorder-buffer entry is held from W0 to its release at R2 and returns to W0
through one registered cycle, a loop of 26 cycles inside the 32 entries. Each
partition has the same stations on its request and response paths, so the
latency does not depend on which partition owns the meter.

Tables
======

The tenant, bucket and profile tables are held in SRAM only and keep their
contents over a core reset. Every table, and every meter, is undefined at
power-up until it is written.

Tenant table
------------

1,024 entries of 32 bits in four 256x32 macros (``u_tenant0`` to
``u_tenant3``). Tenant bits [9:8] select the macro and bits [7:0] the address.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [4:0]
     - wildcard mask. Bit i set zeroes field i of the tuple before hashing
       (0 source address, 1 destination address, 2 source port, 3 destination
       port, 4 protocol).
   * - [13:5]
     - region base (9 bits)
   * - [25:14]
     - default meter index (12 bits)
   * - [31:26]
     - default profile index (6 bits)

Indirection table
-----------------

1,024 buckets of four 32-bit ways in four 256x128 macros. Way k lies in bucket
bits [32k+31:32k]. Bucket number bit 9 selects the half and bits [8:0] the
index within the half. Index bit 8 selects the macro of the half and bits [7:0]
the address. Half 0 is ``u_bucket0`` (index bit 8 = 0) and ``u_bucket1``. Half 1
is ``u_bucket2`` and ``u_bucket3``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Way bits
     - Field
   * - [13:0]
     - signature. 0 marks an empty way.
   * - [25:14]
     - meter index (12 bits)
   * - [31:26]
     - profile index (6 bits)

Profile table
-------------

64 profiles of 84 bits, stored as three 28-bit words at the same address of
``u_profile0`` (bits [27:0]), ``u_profile1`` ([55:28]) and ``u_profile2``
([83:56]). Rates are in whole bytes per tick and bursts in bytes.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [21:0]
     - CIR
     - committed rate
   * - [43:22]
     - PIR
     - peak rate
   * - [63:44]
     - CBS
     - committed burst
   * - [83:64]
     - PBS
     - peak burst

Meter state
-----------

4,096 meters of 64 bits. Meter index bits [1:0] select the partition, bits
[3:2] the sub-bank (``u_bank0`` to ``u_bank3``, one 256x64 macro each) and bits
[11:4] the address. A partition receives meter index [11:2] on
``mt_req_meter``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [19:0]
     - Tc, committed bucket in bytes
   * - [39:20]
     - Tp, peak bucket in bytes
   * - [63:40]
     - last tick, the tick of the last update or write

Hashing
=======

The key K has 114 bits, the tenant (10 bits) above the masked tuple (104 bits).
K[113] is fed first. All three hashes are CRCs with initial value 0, no
reflection and no final XOR, fed most significant bit first, so that
crc = K(x) * x^n mod g(x). Bit by bit, for b from K[113] down to K[0]:

.. code-block:: text

   feedback = b ^ crc[n-1]
   crc = (crc << 1) & (2^n - 1)
   if feedback: crc ^= poly

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Hash
     - Width
     - Polynomial
     - Use
   * - H0
     - 16
     - 0x1021
     - bucket index in half 0
   * - H1
     - 16
     - 0x8005
     - bucket index in half 1
   * - S
     - 14
     - 0x0805
     - signature. A result of 0 is replaced by 1.

The bucket index in half k is (region base + (Hk mod 2^REGION_LOG2)) mod 512.
The ways are compared in the order half 0 way 0 to 3, then half 1 way 0 to 3.
The first way whose signature equals S gives the meter index and profile index,
with rule hit 1. Without a match the tenant's default meter and default profile
are used, with rule hit 0.

The examples below were computed from these definitions and serve as a first
check of a model or of the RTL (region base 3, ``REGION_LOG2`` 9).

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 8 8 15 15

   * - Tuple (source, destination, ports, protocol)
     - Tenant, mask
     - H0
     - H1
     - S
     - Index half 0
     - Index half 1
   * - 0x0A000001, 0xC0A80102, 1234, 80, 6
     - 5, 0b00000
     - 0x8170
     - 0xB51E
     - 0x142A
     - 371 (bucket 371)
     - 289 (bucket 801)
   * - as above
     - 5, 0b00101
     - 0xA3C4
     - 0x3FC7
     - 0x36F7
     - 455
     - 458
   * - all zero
     - 0, 0b00000
     - 0x0000
     - 0x0000
     - 0x0001
     - 3
     - 3

Metering
========

A meter is an RFC 2698 two-rate three-color meter in color-blind mode. Rates are
whole bytes per tick, so every refill is exact and no fraction of a byte is ever
lost when a timestamp moves on. A finer rate is reached with a longer tick (see
Time).

A descriptor of length L with profile (CIR, PIR, CBS, PBS), stamped with tick t,
on a meter with state (Tc, Tp, last) gives, in exact integer arithmetic:

.. code-block:: text

   E   = (t - last) mod 2^24
   Tc' = min(Tc + CIR * E, CBS)
   Tp' = min(Tp + PIR * E, PBS)
   if Tp' < L:    red,    Tc = Tc',     Tp = Tp'
   elif Tc' < L:  yellow, Tc = Tc',     Tp = Tp' - L
   else:          green,  Tc = Tc' - L, Tp = Tp' - L
   last = t

The minimum caps a bucket even when it holds more than its burst, for example
after a meter write with Tc above CBS. The hardware saturates each refill at
2^20 - 1 bytes, because a refill of that size fills every 20-bit bucket to its
burst.

The 24-bit difference is exact only for a meter that was updated or written
less than 2^23 ticks before. A meter idle for 2^23 ticks or more refills every
bucket with a nonzero rate to its burst, which is what the age clamp gives (see
Age clamp), and a model must use that rule in place of the difference.

Time
====

The cycle index n is 0 at the first rising edge of ``clk`` at which ``rst_n``
is sampled high after a core reset, and counts every rising edge after that. The
top keeps a 39-bit cycle counter, and the tick is

.. code-block:: text

   tick(n) = (n >> TICK_SHIFT) mod 2^24

``TICK_SHIFT`` is 0 to 15 with a reset value of 8. A slot accepted at edge n
(``desc_valid`` and ``desc_ready`` sampled high at edge n) has W0 cycle n and is
stamped with tick(n). A descriptor or operation takes effect at its stamped
tick, whatever it waits for later, so every verdict depends only on the accepted
stream and the tables.

At ``TICK_SHIFT`` 8 a tick is 256 cycles (about 241 ns) and one byte per tick
is about 33.2 Mb/s. Each step of ``TICK_SHIFT`` halves that rate. At 15, one
byte per tick is about 259 kb/s.

A CONFIG write is an operation (slot kind CONFIG_WR). Its new ``TICK_SHIFT``
applies to every slot after the CONFIG_WR slot, and its new ``REGION_LOG2``
applies, in L3, to every slot after it. Because the tick is the cycle count
shifted, a new ``TICK_SHIFT`` makes the tick jump. Elapsed times across the
change mean nothing, so you must rewrite every meter in use (METER_WR) after
changing ``TICK_SHIFT``. A new ``REGION_LOG2`` moves every bucket index, so the
indirection table must be reloaded for it.

Meter window and credits
========================

The meter partition accepts one request per cycle and never stalls. Its loop
stage M6 completes one conform-and-subtract per cycle, so two requests on one
meter in consecutive cycles chain through the loop with no bubble. Every input
goes to a register at M0, every output comes from a register at M7, and a
response leaves seven cycles after its request enters M0.

The window holds ``WINDOW_DEPTH`` in-flight meters. Each entry holds the
following fields.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Written
   * - valid
     - 1
     - set at allocation (M0), cleared at write-back
   * - meter
     - 10
     - meter index [11:2], at allocation
   * - last tick
     - 24
     - by every request at M3
   * - Tc, Tp
     - 40
     - by every request at M7
   * - countdown
     - 3
     - set to 7 by every request at M0, then counts down to 0

The rules are:

#. At M0 a request hits the entry of its meter or allocates the lowest free
   entry, and it reads its sub-bank word only when it allocates. The match
   sees an entry allocated in the cycle before. A hit returns one credit. An
   allocation keeps its credit until the entry is freed. Every request sets its
   entry's countdown to 7.
#. The last tick is resolved once per request, in request order, at M2, and
   every request writes the result into its entry at M3. No other stage
   writes the entry's tick. At M1 a request reads the
   tick ahead: the tick of the sub-bank word if it allocated, else the tick that
   M3 is writing if M3 holds the same entry (gap 2), else the entry's tick. At
   M2 it takes the tick resolved by the request one stage ahead if that request
   holds the same entry (gap 1), else the tick read at M1. E is
   (tick - last) mod 2^24. UPDATE and WRITE then write their own tick, a VISIT
   that finds its meter aged writes the clamped tick (see Age clamp), and READ
   and every other VISIT write the last tick unchanged. A READ returns the last
   tick as resolved at M2.
#. Only UPDATE refills. Every other kind enters the multiply with zero rates,
   full bursts and a length of 0, so the loop passes its buckets through
   unchanged.
#. At M5 a request reads its buckets ahead of the loop. It takes the value that
   it carries if it allocated (the sub-bank data) or is a WRITE (the staged Tc
   and Tp), else the loop result at M7 if M7 holds the same entry (gap 2), else
   the entry's buckets. At M6 the loop takes its own result of the previous
   cycle if the request ahead held the same entry (gap 1) and this request is
   not a WRITE, else the value read at M5. Every request, READ and VISIT
   included, writes the loop result into its entry at M7, because a READ or
   VISIT that allocated the entry is its only source of buckets.
#. Each of the four bypasses of rules 2 and 4 (tick chain, tick forward, bucket
   chain, bucket forward) compares the entry index of the two requests. Gaps of
   3 or more read the entry itself.
#. The countdown reaches 0 in the cycle after the newest request's write at
   M7, so 7 is the least value that never writes back buckets that the loop
   has not written. For each sub-bank the write-back candidate is picked a
   cycle ahead, as the lowest entry of that sub-bank whose countdown will be at
   most 1, passing over the current candidate while it is settled. The
   candidate is written when its countdown is still 0 and no M0 request
   addresses its sub-bank, hit or miss, so the port decision needs no match
   result. Reads therefore take priority, and each sub-bank takes at most one
   write per cycle. An M0 hit on the candidate holds the write-back and
   restarts the countdown. After the write the entry is freed and returns one
   credit.
#. The top's credit counter for the partition, the credits on their way back,
   the requests on their way to M0 and the allocated entries always add up to
   ``WINDOW_DEPTH``, so a request always finds an entry.

``mt_rsp_credit`` returns 0 to 5 credits per cycle (one hit and up to four
write-backs). M7 answers UPDATE with its color, READ with Tc, Tp and the last
tick, and WRITE with an acknowledgement. VISIT gets no response.

The loop evaluates its own result and the value read at M5 in parallel and
selects between them late, so the one-cycle path starts at the loop's state
register alone. The last tick is handled the same way at M2.

Because a write-back waits while M0 addresses its sub-bank, a long run of
requests to one sub-bank keeps that sub-bank's settled entries in the window.
The partition's credits can then run out and the FIFO head waits, but no
request reaches M0 without a credit, so the write-backs go ahead once M0 is
idle.

Window depth
------------

A hit holds its credit for 5 cycles, from dispatch at D1 to its return to the
top's counter through the partition's credit register and the response
station. An allocation holds it for at least 13 cycles, because the entry stays
until its countdown has run out and the write-back has freed it. A partition
that takes a miss in every cycle therefore needs 13 credits, and every hot meter
keeps one entry for as long as it is hit.

``WINDOW_DEPTH`` is 18. It was chosen from the cell count of ``mtr_meter`` at
first synthesis, as the depth that brings the partition nearest its 20,000-cell
estimate (run record window-depth).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``WINDOW_DEPTH``
     - Cells at synthesis
     - From 20,000
   * - 16
     - 19,124
     - -876
   * - 17
     - 20,570
     - +570
   * - 18
     - 20,155
     - +155
   * - 20
     - 20,886
     - +886
   * - 24
     - 22,917
     - +2,917

The workload run offers a descriptor in every cycle. The descriptors go to 104
meters, a fifth of them to eight hot meters. Their lengths are drawn uniformly
from 40 to 1,600 bytes, except one in 100 of length 0 and one in 100 from 9,000
to 16,383 bytes. At 18 the run gives a throughput of 0.999 descriptors per
cycle, and the target of 0.9 holds at every ``WINDOW_DEPTH`` from 8 to 24.

Tickets and the reorder buffer
==============================

W0 issues a 5-bit ticket to every slot, descriptors and operations alike. Each
slot takes one of 16 dispatch credits and one of 32 reorder-buffer entries.
``desc_ready`` is a register, high only when every reset register behind the
port is released, a reorder-buffer entry and a dispatch credit are left for
every slot that can still arrive before the counters see it, and no operation
takes the next slot.

The dispatch FIFO is a head register with 15 entries of storage behind it, 16
in all. The head register is loaded from storage, or straight from the station
when storage is empty, so the dispatch decision reads registers. The head
leaves when it is a table or CONFIG operation (it needs no partition and its
reorder-buffer entry is marked done), or when its partition has a window
credit. At most one entry leaves per cycle. Each partition therefore receives
its own requests in ticket order. The per-partition credit counters reset to
``METER_WINDOW_DEPTH``, fall by one per request sent and rise by
``mt_rsp_credit``.

The reorder buffer releases one entry per cycle in ticket order. A descriptor
gives ``verdict_valid`` with ``verdict_data`` in the next cycle. An operation
gives its completion to the AXI side. A full reorder buffer, or a partition that
holds the oldest ticket, stops W0 through ``desc_ready`` and never drops a
slot, because the non-stalling lookup can never deliver more than the dispatch
credits allow.

Table and meter operations
==========================

The AXI4-Lite slave holds staging registers and a command register in the
``axi_clk`` domain. A COMMAND or CONFIG write becomes an operation that takes a
W0 slot in place of a descriptor, with its own ticket and tick.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Operation
     - Where it acts
   * - TENANT_WR, TENANT_RD
     - L0, on the tenant macro selected by index [9:8]
   * - BUCKET_WR, BUCKET_RD
     - L4, on bucket index [9:0]. The write stores all four ways.
   * - PROFILE_WR, PROFILE_RD
     - L7, on profile index [5:0], all three macros
   * - METER_WR, METER_RD
     - passes the lookup untouched (``lk_out_meter`` = index,
       ``lk_out_profile`` = operation data [83:0]) and the dispatch FIFO, then
       the owning partition's window like an update
   * - CONFIG_WR
     - ``TICK_SHIFT`` at W0, ``REGION_LOG2`` at L3

Every access to one table happens in one stage in slot order, so each operation
takes effect exactly between the slots before and after it. METER_WR sets Tc
and Tp from the staged data and sets the last tick to its own W0 tick. METER_RD
returns Tc, Tp and the last tick as left by every earlier slot and changes
nothing (no refill).

The operation data (STAGE3 to STAGE0, 128 bits) and the command are copied into
core registers when the core takes the operation. The core registers drive
``lk_in_index`` and ``lk_in_opdata`` for the whole operation, and L0 captures
the data when the slot enters. The core captures the result of a table read
from ``lk_out_rdata`` when the operation reaches the station after the lookup
(D0), and that of a meter read from ``mt_rsp_data`` of the operation's ticket
at the response station (R0).

A read places each field from bit 0 of its RESULT word and fills every bit above
the field with 0. The words that a read does not use (RESULT1 to RESULT3 after
TENANT_RD, RESULT3 after METER_RD) read as 0. A write operation leaves RESULT0
to RESULT3 as the newest read left them.

Operation handshake
-------------------

The two clock domains exchange an operation through a handshake. The AXI side
holds a request level (req), the command and the data. The core side holds busy
(an operation is in the core), ack (a completion is posted) and lost (set by a
core reset). The core changes busy, ack and lost only at ``clk`` edges at which
``axi_clk`` does not rise, so the AXI side sees each change at its own edge.

#. The AXI side raises req only when busy, ack and lost are all 0.
#. The core takes the operation when req is 1 and busy, ack and lost are 0. It
   copies command and data, sets busy and inserts the slot at W0 as soon as the
   credits allow.
#. When the reorder buffer releases the operation, the core sets ack and
   clears busy on the same edge, the first after the release at which
   ``axi_clk`` does not rise. The result is already in the core's result
   register by then. The AXI side sees ack with req high,
   copies the result into RESULT0 to RESULT3, sends B (OKAY) and drops req. The
   core clears ack when it sees req low.
#. A core reset sets lost, and the core takes no req while lost is set. If req
   is high, the AXI side answers SLVERR and drops req, and the core clears lost
   only when it sees req low. Whether the operation took effect is not defined.
   A command that the AXI side still holds, with req not yet raised, runs after
   the reset and gets OKAY.
#. An AXI reset drops req. An operation already in the core completes, sets ack
   and is cleared when the core sees req low, without any AXI response. A new
   operation waits until busy, ack and lost are all 0.

Each of the following breaks the handshake, as the handshake model shows by a
fault variant for each (see Model checking): a req raised while busy or ack is
set, ack set one cycle after busy clears, busy cleared before the completion is
posted, a req taken while lost is set, and lost cleared while req is high. Two
rules are redundant with this timing and are kept as margin. The core may clear
ack with req high, because the AXI side always sees ack at an ``axi_clk`` edge
in between. The AXI side may raise req while lost is set, because after a core
reset lost is cleared (req is low) before ``axi_clk`` starts again.

Both domains run from one clock (``axi_clk`` is ``clk`` divided by two in a
register), so these signals cross as normal synchronous paths with no timing
exception.

Age clamp
=========

The 24-bit tick wraps, so a meter that is left alone for 2^24 ticks would see
a wrong elapsed time. A walker in the top, at the dispatch point, prevents this.
It keeps a 12-bit meter counter. A VISIT for meter m goes to partition m[1:0]
with the current tick, registered one cycle earlier, and takes a window credit
of that partition like any request. It needs no ticket, no reorder-buffer entry
and no dispatch credit. It is sent in a dispatch cycle in which no FIFO entry
leaves and that partition has a credit. If 1,024 cycles pass without a visit,
the next visit takes priority over the FIFO head, which then waits one cycle.

At M2 a VISIT compares its tick with the resolved last tick. If
(tick - last) mod 2^24 is greater than 2^23, the tick that it writes at M3 is
tick - 2^23. The buckets are never changed. A request one cycle behind the
VISIT on the same meter sees the clamped tick through the gap-1 chain.

A clamp changes no verdict, for the following reasons.

* Every meter is visited at least once in 4,096 x 1,024 = 2^22 cycles, which is
  at most 2^22 ticks. The age seen by any request is then at most
  2^23 + 2^22, which is below 2^24, so E never wraps.
* A clamp only lowers an age above 2^23 to 2^23. The VISIT's tick is at least
  as new as that of any slot dispatched after it, and such a slot was stamped
  at most a few ticks earlier, so every request after the clamp still sees E
  above 2^20.
* Any nonzero whole-byte rate refills at least 2^20 bytes in 2^20 ticks, which
  fills a 20-bit bucket, and a zero rate refills nothing. The minimum in the
  metering rule gives the same bucket with or without the clamp.

The model therefore ignores visits. The clamp is visible in one place only. A
METER_RD of a meter that has not been updated or written for more than 2^23
ticks returns either the true last tick, if no visit has clamped it yet, or the
clamped one. The clamped tick lies between 2^23 + 2^22 and 2^23 ticks before the
read's own tick, give or take the few ticks that a slot can wait before
dispatch.

Resets
======

Both resets are synchronous and active low. ``rst_n`` resets the core (``clk``)
domain. It passes a reset register in the top and one reset register per
partition in the top, and then the partition's own reset register. Every reset
register sits inside the level that it resets. ``axi_rst_n`` resets the AXI
domain. It is timed and sampled on ``clk``. The AXI domain's internal reset is a
``clk`` register that changes only at edges at which ``axi_clk`` does not rise.
It is set by the ``axi_rst_n`` port itself as well as by its sampled copy, and a
request register keeps a reset until the internal reset has taken it. The
internal reset is released only after ``axi_clk`` has given two rising edges
after both resets are released. A core reset alone never sets it, but holds its
release. An AXI reset that falls inside a core reset is therefore never lost.

The AXI reset acts at the first rising edge of ``axi_clk`` after the ``clk``
edge that samples ``axi_rst_n`` low, in either phase of ``axi_clk``. A master
must reset its own AXI state at that same edge, and no handshake completes
there. From that edge until the release, the slave's valids and readies are
low, so a master that drops its transaction at the reset never sees a stale
response.

The divider stops on the ``clk`` edge that samples ``rst_n`` low, so ``axi_clk``
does not toggle during a core reset. It starts again only after every core reset
register, the partitions' included, is released, so no ``axi_clk`` edge can
complete a transfer while any of them is asserted. No port accepts a transfer
while logic behind it is in reset. ``desc_ready`` and the AXI ready outputs stay
low until every reset register behind them is released. The AXI readies are
also gated by a ``clk`` register that is 1 only when every reset register is
released (STATUS.READY), which the handshake model finds redundant with the
divider's restart and which is kept as margin. The dispatch leaves reset two
cycles before the partitions' own reset registers, so the walker sends no visit
until every partition is released. A visit sent earlier would be dropped by a
partition still in reset, and its window credit with it. Until then the dispatch
also ignores the partitions' outputs. The lookup station, the response stations
with their credit returns, and the capture of table and meter read data take
nothing while ``core_ready`` is low, because after a core reset of one or two
edges the partitions still give out slots from before their own reset while the
dispatch already runs. The cycle counter and tick still count from the first
edge that samples ``rst_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - State
     - Core reset alone
     - AXI reset alone
   * - W0, tickets, dispatch FIFO, reorder buffer, credit counters, walker
     - cleared
     - kept
   * - lookup and meter pipelines, window (pending write-backs are lost)
     - cleared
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
   * - busy, ack / lost
     - cleared / set
     - kept
   * - AXI slave state, req, COMMAND
     - kept (frozen while ``axi_clk`` is stopped)
     - cleared
   * - STAGE, RESULT, OP_SLOT, OP_TICK (no reset)
     - kept
     - kept
   * - ``axi_clk`` and ``axi_phase``
     - stopped, low
     - running

A core reset loses every window entry that was not yet written back and
restarts the tick while the sub-banks keep timestamps of the old time. Every
meter is then undefined, and you must write every meter in use (METER_WR)
before you send descriptors to it. The same holds after a change of
``TICK_SHIFT`` (see Time).

At power-up you must assert both ``rst_n`` and ``axi_rst_n`` with ``clk``
running. A core reset alone does not reset the AXI domain, because a command
pending at a core reset must still be answered. The AXI outputs are undefined
after power-up until the first rising edge of ``axi_clk``, which comes only once
every core reset register is released, and from that edge the held AXI reset
keeps them low until its release. Every table and every meter is
undefined until written. Software, and every testbench run, must write every
tenant, bucket and profile entry that traffic can reach, and every meter in use,
before the first descriptor. A descriptor that reads an unwritten entry in a
four-state simulation carries an unknown meter index into the partition select
and the credit counters.

Model checking
==============

Two Murphi models check the meter window and the operation handshake as the RTL
builds them. ``make model`` builds every variant with rumur 2025.02.02 and
compiles it with ``cc -O2 -mcx16``, runs the clean runs, and then runs the fault
variants, each of which must fail with its named error, so every check has been
seen to fail once. The models run outside CI. Deadlock detection is off,
because each model has a rule that is always enabled, and bounded drain and
response checks stand in for it. Clean runs use four threads. Fault variants
use one, so that the first failure found is the same on every run, except meter
fault 13, whose search is long and can fail only one way. Rumur counts a cover
that is never reached as an error, so every cover of the models was reached.
Every verifier and its log stay in ``build/model``, so that a variant can be
rerun on its own to read its trace.

The last ``make model`` run passed all 39 variants in 167 s, builds included.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - States
     - Rules fired
     - Time
   * - ``meter_pipeline`` run 0
     - 4,452,419
     - 17,794,543
     - 52 s
   * - ``meter_pipeline`` run 1
     - 1,345,738
     - 6,047,880
     - 21 s
   * - ``meter_pipeline`` run 2
     - 573,693
     - 2,577,222
     - 9 s
   * - meter fault 13, the longest fault search
     - 1,266,168
     - 4,224,488
     - 12 s
   * - ``op_handshake``
     - 529,058
     - 8,464,928
     - 6 s

Meter pipeline model
--------------------

One rule firing of ``meter_pipeline`` is one cycle of the partition, together
with the top's credit counter and request issue. The request path to M0 and the
credit return are one register each. The stages, bypasses and write-back follow
the rules of Meter window and credits. Ticks are held as ages relative to the
current tick, so absolute time is not part of the state. A newly allocated entry
has an undefined tick and undefined buckets in the model, so that any read
before the first write is reported.

Every run has one sub-bank, the profile CIR 1, PIR 1, CBS 1, PBS 2, a length of
1, a WRITE of (0, 0), ticks modulo 9, the clamp at an age of 2 and a full refill
from an elapsed time of 2. The tick may advance in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 22 12 20 18

   * - Run
     - Meters
     - Entries
     - Stages
     - Countdown
     - Time
     - Kinds
   * - 0
     - 2
     - 2
     - M3 to M5 merged
     - 5
     - free running, every meter visited at least every 2 ticks
     - UPDATE, WRITE, READ, VISIT
   * - 1
     - 2
     - 3
     - M3 to M5 merged
     - 5
     - one tick advance
     - UPDATE, WRITE, READ
   * - 2
     - 3
     - 2
     - M0 to M7
     - 7
     - one tick advance
     - UPDATE, WRITE, READ

Merging M3 to M5 removes no gap case, because the tick bypasses are set by M1 to
M3 and the bucket bypasses by M5 to M7. Run 0 alone cannot reach every case.
With two meters and two entries, a hit needs the only spare credit, so two hits
never meet at gap 1 or 2. Run 1 has a third entry for that. With no more meters
than entries M0 always finds a free entry, so run 2 has a third meter, and it
keeps every stage of the RTL. Runs 1 and 2 send no visits and advance the tick
once, so the clamp and the tick wrap are checked in run 0 only.

The model checks the following:

* one window entry per meter (invariant)
* every request at M1 to M7 owns its window entry (invariant)
* no request finds the window full at M0
* the top's credits, ``mt_rsp_credit``, the request at M0 and the allocated
  entries add up to the number of entries (invariant)
* the elapsed time at M2 equals that of a sequential reference in request order,
  capped at a full refill
* a READ's last tick equals the reference, or lies in the clamped range once the
  meter has aged past the clamp
* the buckets at the loop input equal the reference, and a WRITE's equal its
  staged value
* no window tick or bucket is read before it is written, and no entry is written
  back before it is written
* a meter with no request in flight and no window entry holds the reference in
  its sub-bank word, so no update is lost (invariant)
* a sub-bank is never read and written in one cycle
* countdown + 3 cycles without a request leave the pipeline, the window and the
  credit return empty with every credit at the top (invariant, 8 cycles in runs
  0 and 1 and 10 in run 2, exact)

The covers reached are: the tick chain at gap 1, the tick forward at gap 2, the
bucket chain at gap 1, the bucket forward at gap 2, a write-back held by an M0
hit and by an M0 allocation, every meter holding an entry, a full window, and,
in run 0, a VISIT that clamps. Run 1 also reaches a hit one cycle behind a hit,
and a tick forward and a bucket forward passed over because the entry differs.

Operation handshake model
-------------------------

One rule firing of ``op_handshake`` is one ``clk`` cycle, and ``axi_clk`` rises
at the end of a cycle in which ``axi_phase`` is high. The model holds the three
core reset registers, the divider, the AXI internal reset with its port term,
the core's busy, ack and lost, the slave's write channel, and a master that
follows the AXI reset rule of the Egersund-MTR interface. ``rst_n`` and
``axi_rst_n`` are chosen freely in every cycle (any length, any phase,
repeated). At power-up both resets are asserted and the slave's registers are
undefined until the first ``axi_clk`` edge, and reading one is an error. An
operation waits up to 3 cycles for its W0 slot and up to 8 for its completion.
A new write takes the lowest of 4 command ids that no operation, result or
slave register still carries, so that a stale answer always shows another id.

The model checks the following:

* no B response without an accepted write
* every write is answered within 34 ``clk`` cycles after it is offered, or after
  the last reset register is released if a core reset came in between (33
  fails, so the bound is exact)
* an OKAY answers the master's own write
* no operation is executed twice
* no write is accepted while any of the three reset registers or the AXI
  internal reset is asserted
* busy is set exactly while an operation is in the core (invariant)

The covers reached are an OKAY for a write accepted while the operation from
before an AXI reset was still in the core, the same after two AXI resets during
that operation, and a SLVERR after a core reset.

Fault variants
--------------

Each fault variant changes one rule, and its first failure shows why the rule is
needed. Rules are numbered as in Meter window and credits (window) and
Operation handshake (handshake). The meter faults run on the run named in the
table, and the handshake model has a single run.

.. list-table::
   :header-rows: 1
   :widths: 10 8 38 26 18

   * - Fault
     - Run
     - Change
     - First failure
     - Rule
   * - meter 1
     - 2
     - no gap-1 tick chain
     - tick read before written
     - window 2
   * - meter 2
     - 2
     - tick chain without the entry compare
     - elapsed time differs
     - window 5
   * - meter 3
     - 2
     - no gap-2 tick forward
     - tick read before written
     - window 2
   * - meter 4
     - 1
     - tick forward without the entry compare
     - elapsed time differs
     - window 5
   * - meter 5
     - 2
     - no gap-1 bucket chain
     - buckets read before written
     - window 4
   * - meter 6
     - 2
     - bucket chain without the entry compare
     - loop input differs
     - window 5
   * - meter 7
     - 2
     - no gap-2 bucket forward
     - buckets read before written
     - window 4
   * - meter 8
     - 1
     - bucket forward without the entry compare
     - loop input differs
     - window 5
   * - meter 9
     - 2
     - a WRITE chains to the loop result
     - WRITE loads other than its staged buckets
     - window 4
   * - meter 10
     - 2
     - READ and VISIT skip the bucket write
     - write-back of an unwritten entry
     - window 4
   * - meter 11
     - 2
     - READ and VISIT skip the tick write
     - tick read before written
     - window 2
   * - meter 12
     - 2
     - READ and VISIT write their own tick
     - elapsed time differs
     - window 2
   * - meter 13
     - 0
     - no age clamp (updates and visits only)
     - an update is lost from the sub-bank
     - Age clamp
   * - meter 14
     - 1
     - a READ returns the tick read at M1, without the gap-1 chain
     - wrong last tick returned
     - window 2
   * - meter 15
     - 2
     - countdown 6 instead of 7
     - write-back of an unwritten entry
     - window 6
   * - meter 16
     - 2
     - write-back held only by an M0 allocation, not by a hit
     - a request loses its entry
     - window 6
   * - meter 17
     - 2
     - write-back held only by an M0 hit, not by an allocation
     - sub-bank read and written in one cycle
     - window 6
   * - meter 18
     - 2
     - candidate written without checking that it is still settled
     - a request loses its entry
     - window 6
   * - meter 19
     - 2
     - the match misses an entry allocated in the cycle before
     - two entries for one meter
     - window 1
   * - meter 20
     - 2
     - an allocation returns its credit at M0
     - credits not conserved
     - window 1 and 7
   * - meter 21
     - 2
     - as 20, with the credit invariant off
     - window full at M0
     - window 1 and 7
   * - meter 22
     - 2
     - drain bound one cycle short
     - partition not drained
     - (bound is exact)
   * - meter 23
     - 0
     - reference age cap 3
     - reference cap too small
     - (model's own cap)

The handshake model's faults are these.

.. list-table::
   :header-rows: 1
   :widths: 12 44 26 18

   * - Fault
     - Change
     - First failure
     - Rule
   * - handshake 1
     - a core reset sets the AXI internal reset
     - write accepted in reset
     - Resets
   * - handshake 2
     - ``axi_clk`` restarts once the top's reset register is released
     - write accepted in reset
     - Resets
   * - handshake 3
     - the core takes req while lost is set
     - operation executed twice
     - handshake 4
   * - handshake 4
     - the AXI side raises req while ack is set
     - answer from another operation
     - handshake 1
   * - handshake 5
     - the AXI side raises req while busy is set
     - answer from another operation
     - handshake 1
   * - handshake 6
     - ack set one cycle after busy clears
     - answer from another operation
     - handshake 3
   * - handshake 7
     - AXI internal reset set from the sampled ``axi_rst_n`` only
     - write accepted in reset
     - Resets
   * - handshake 8
     - the master resets at the ``axi_clk`` edge that itself samples
       ``axi_rst_n`` low
     - B without a command
     - Resets (the master's rule)
   * - handshake 9
     - 3 command ids
     - no free id
     - (model's own ids)
   * - handshake 10
     - the core clears lost while req is high
     - read of an undefined command
     - handshake 4
   * - handshake 11
     - response bound 33
     - write not answered in time
     - (bound is exact)
   * - handshake 12
     - busy cleared when the reorder buffer completes, before the completion
       is posted
     - busy disagrees with the core
     - handshake 3

The counterexamples that shaped the RTL are these.

* Meter fault 15. A single UPDATE's entry is written back in the cycle in which
  M7 writes its buckets, so the sub-bank receives the entry before the loop
  result. A countdown of 7 is therefore exact.
* Meter fault 18. An UPDATE hits an entry at M0 in the cycle in which the
  entry, with its countdown at 1, is picked. The hit holds the write-back and
  restarts the countdown, but in the next cycle the candidate is written and
  freed anyway, while the UPDATE moves on to M2. The candidate is therefore
  checked again when it is written.
* Meter faults 16 and 17. Without the hold on a hit the write-back frees the
  entry that the hit has just referenced, and without the hold on an
  allocation the single-port sub-bank is read and written in one cycle. The
  hold on any M0 request to the sub-bank covers both.
* Handshake fault 7. At power-up the AXI internal reset is released at an edge
  at which ``axi_clk`` does not rise and which samples ``axi_rst_n`` low again.
  The release goes ahead because the sampled copy is still high. The master
  resets at the next ``axi_clk`` edge, but the slave is out of reset there and
  raises AWREADY. The internal reset is set from the sampled copy only
  afterwards, so at the following ``axi_clk`` edge the master's new write is
  accepted by a slave that is being reset, and it is never answered. The AXI
  reset thus acted one ``axi_clk`` edge late. The port term of the internal
  reset removes this.
* Handshake fault 8. The slave sets BVALID at an ``axi_clk`` edge whose ``clk``
  edge samples ``axi_rst_n`` low. A master that resets at that edge drops its
  write, and at the next ``axi_clk`` edge sees BVALID for a write that it no
  longer has. The master must reset at the first ``axi_clk`` edge after the
  sampling edge.

Handshake variants 13 (the core clears ack with req high) and 14 (the AXI side
raises req while lost is set) would pass, so ``make model`` does not run them.
Both rules are kept as margin (see Operation handshake). For the same reason the
``core_ready`` term in the AXI readies never matters in the model, because
``axi_clk`` never runs while a reset register is asserted.

The models leave out the following, to keep every run within minutes:

* a length of 2. A trial of run 0 with lengths 1 and 2 needed 39.6 million
  states and 504 s.
* every RTL stage in runs 0 and 1. Run 1 with M3, M4 and M5 apart needed 13.0
  million states and 209 s, and run 0 would be larger.
* three entries with free-running time. A trial did not finish within 900 s
  (74 million states), so hits one or two cycles apart and bypasses passed over
  for another entry are checked with one tick advance only, without visits or
  the clamp.
* more than one sub-bank, so two write-backs in one cycle, a hold that affects
  only one sub-bank and ``mt_rsp_credit`` above 2 are not exercised.
* windows of 16 to 18 entries, more than one profile or WRITE value, and
  elapsed times above 2.
* a request tick that trails the VISIT's tick. The argument in Age clamp covers
  that case by arithmetic.
* the top's stations, the dispatch FIFO, the reorder buffer and the longer
  credit loop.
* in the handshake model, the read channel, AW and W as separate channels, a
  master that holds BREADY low, more than one outstanding write, unknown
  addresses and opcodes, data and the RESULT, STATUS, OP_SLOT and OP_TICK
  registers, the W0 slot pipeline (abstracted to the waits above) and scan.


Counterexamples in the testbench
--------------------------------

Each case that a fault variant shows is also driven on the RTL by a run of the
testbench, which checks every verdict and result against its scoreboard. The
table names the run that drives each group of cases. The fault variants
themselves were run only in the models.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Case
     - Faults
     - Bench run
   * - same-meter requests at gaps 1 and 2, and at gaps 3 to 6 through the
       window, on every partition, with a meter read after each chain
     - meter tick and bucket chains and forwards
     - ``test=same_meter``
   * - a meter read, then an update one tick later on the same meter (second
       review case 1)
     - READ or VISIT writing the tick
     - ``test=review_cases``
   * - misses that fill the window of one sub-bank while a held meter stays in
       its entry, write-backs held by reads, credits returned after write-back
     - write-back hold, countdown, credit return, full window
     - ``test=window_fill``
   * - an AXI reset sampled just before and just after an ``axi_clk`` edge,
       twice in a row, with a B pending and an operation in the core
     - AXI reset acting one edge late, master reset rule
     - ``test=axi_reset``
   * - a core reset with a COMMAND write in flight, and the first access after
       it; core resets of one and two edges with a METER_RD, TENANT_RD or
       CONFIG write in the core, with a TENANT_RD transferred 2 to 9 edges
       before the reset, and with requests queued while ``rst_n`` is low
     - AXI reset asserted by the core reset, lost command, a req taken while
       lost is set, lost cleared while req is high
     - ``test=core_reset``
   * - bursts of misses on one partition after power-up and after a core
       reset, on every partition and sub-bank, against the lone-descriptor
       latency
     - a window credit lost at reset, an entry's countdown or write-back
       eligibility stuck
     - ``test=window_credit``
   * - the age clamp on meters in every partition whose age passes 2^23 at
       once, because a ``TICK_SHIFT`` change moves the tick back by about 2^18
     - no clamp
     - ``test=long_idle``: every such meter reads its last tick clamped, with
       Tc and Tp as written, within 32,768 idle cycles of the change
   * - the age clamp on a meter idle for 2^23 ticks
     - no clamp, clamp without the forward
     - not repeated: no run lasts 2^23 ticks; ``test=long_idle`` checks that the
       walker's visits change no verdict over an idle time of 2^18 ticks

Sizes
=====

The counts below are from the project's synthesis script, mapped for delay at
SS (run records window-depth and top-synth-names), and from the partitions'
final placement rows of the runs table.

.. list-table::
   :header-rows: 1
   :widths: 15 12 22 10 10 10 21

   * - Level
     - Cells, estimate
     - Cells, measured
     - Cell ceiling
     - Flops, estimate
     - Flops, measured
     - Macros
   * - ``mtr_top``
     - 16,000
     - 18,552 at first synthesis
     - 26,000
     - 4,500
     - 6,201
     - none
   * - ``mtr_lookup``
     - 6,600 (the plan had 19,000)
     - 6,604 at first synthesis, 7,711 placed
     - 38,000
     - 2,000
     - 1,792
     - 4 x fakeram7_256x32, 4 x fakeram_256x128, 3 x fakeram7_64x28
   * - ``mtr_meter`` (each of four)
     - 20,000
     - 19,512 at first synthesis, 20,155 at ``WINDOW_DEPTH`` 18, 20,448 placed
     - 40,000
     - 2,800
     - 3,023 and 56 clock gates
     - 4 x fakeram_256x64

The top is above the 13,000 cells of the requirements because of the shared
dispatch FIFO. It is above the plan's 16,000 mostly in flops (6,201 against
4,500), of which the dispatch module holds about 3,800, because every FIFO
entry, the head register and the station before it carry the whole 166-bit slot,
the 84-bit profile included. It stays inside the ceiling of 26,000. Its
synthesis keeps the module hierarchy so that every cell carries its module's
name, which costs about 8% in cells (run record top-synth-names).

The lookup's estimate of 19,000 cells was about three times too high and is
corrected to the measured 6,600. The correction changes no limit, and the
lookup's ceiling stays at 38,000. The lookup has no arithmetic beyond two 9-bit
index adds. Its three hashes are fixed parity trees, and the two index hashes
keep only the nine bits that an index can use. More than a quarter of its cells
are its 1,792 pipeline flops.

The meter partition had 19,512 cells at its first synthesis. Setting
``WINDOW_DEPTH`` to 18 (see Meter window and credits) gives 20,155, and the
placement adds the repair buffers and the scan-enable tree. The whole block has
about 105,800 cells at synthesis (18,552 + 6,604 + 4 x 20,155) and 27 SRAMs,
against the plan's 115,000.

Floorplan
=========

The outline is 399.6 x 152.28 um (2.6:1, 60,851 um2), long west to east between
the parser and the queue manager. Its height is two meter rows and the spine
(67.5 + 17.28 + 67.5 um, 282 row pairs). Heights are whole row pairs (0.54 um),
so mirrored partitions keep the rail order. The outline was fixed at RTL freeze
at 399.6 x 149.04 um, and the outline goal of the top's limits (at most 61,000
um2) bounds it since. The spine was then made 3.24 um (six row pairs) taller for
the dispatch FIFO, which had filled its west half and spilled into the west
channel, and the outline grew by the same height (run record top-floorplan-west).

The coordinates below are in um from the south-west corner of the outline, as
placed by the top's floorplan stage.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 16 24

   * - Region
     - x
     - y
     - Orientation
     - Content
   * - west strip
     - 0 to 6.048
     - 0 to 152.28
     - (top)
     - W0, ticket and credit counters, tick counter, ``desc_ready``
   * - ``u_lookup``
     - 6.048 to 103.548
     - 0 to 149.04
     - R0
     - 11 SRAMs, 97.5 x 149.04
   * - band above the lookup
     - 6.048 to 103.548
     - 149.04 to 152.28
     - (top)
     - routing over the lookup's north edge
   * - west channel
     - 103.548 to 115.452
     - both meter rows
     - (top)
     - the operation registers and the AXI slave in front of the lookup's
       east edge, the lookup's outputs on their way into the spine
   * - ``u_meter1``
     - 115.452 to 254.952
     - 0 to 67.50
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
     - 0 to 67.50
     - R180
     - 139.5 x 67.5
   * - ``u_meter2``
     - 260.082 to 399.582
     - 84.78 to 152.28
     - MY
     - 139.5 x 67.5
   * - spine
     - 103.548 to 399.6
     - 67.50 to 84.78
     - (top)
     - stations, dispatch FIFO, walker, reorder buffer at the east end,
       divider

The meter rows are 125 row pairs high and the spine 32. The columns follow from
west to east. The west strip is 112 sites (6.048 um). The lookup stands on the
south edge and leaves a band of 3.24 um above it. Its 302 outputs and its 140
operation inputs (``lk_in_index``, ``lk_in_opdata``) share its east edge between
y 23.6 and 59.7 um, below the spine. The operation registers and the AXI slave
sit in the west channel in front of that edge, since the operation's index and
data go into the lookup and its read data comes back on the same edge. On the
lookup's west edge, as first built, the operation's 140 inputs crossed the whole
lookup in the top on M6 and M7 in one cycle, and that was the top's worst path
(run record top-route). The lookup's 174 outputs for the dispatch FIFO turn
north into the spine. At 70% use of M3, M5 and M7 (64 tracks per um together)
they need 3.9 um of the channel, which is made 11.9 um, under the 12 um limit
for a channel in the requirements, section Floorplan, for the operation logic
beside them (run record top-channels). The east meters stand one M3 pitch (0.036
um) short of the east edge, so that the mirrored copies stay inside the outline
when they are snapped onto the tracks, and the central gap takes what is left
(5.1 um). No net crosses the gap outside the spine.

The top is in two pieces, the west strip and the area east of the lookup. They
are joined by wires on M6 and M7 over the lookup, and the strip is to have its
own branch of the top's clock tree. During global placement a fence keeps the
strip's cells west of the lookup and every other cell east of it, and the flow
fails a stage in which a cell ends up on the wrong side (run record
top-fences). Every partition keeps a halo of two rows (0.54 um) in the top, its
pin edges included, because its pins on M3 and M4 are reached from above the
top's cells.

Each meter partition's pin edge faces the spine, with its clock pin at the
corner next to the central gap. The orientations R0, MX, MY and R180 bring the
four clock pins to the spine's edges beside the gap, 4.0 um from its middle.
The partitions' pins are on M3 (meters) and M4 (lookup). Each copy, mirrored or
not, is snapped onto the top's tracks of its pin layer, which moves it by less
than a track, and the x origins above are the snapped values.

Track budget
------------

The top's routing is budgeted by region with the channel method of the Macro
placement guide, section Worked example A. ``make track-budget`` counts, on the
placed top, the nets that must cross each region at its cut lines, and the
tracks that the region's free layers offer across the cut after the power grid's
shapes and the H-tree's wires, at 70% use. Over a partition only M6 (east-west)
and M7 (north-south) are free to the top. The figures below are from the placed
top of the final build (run record top-floorplan-west), before the clock tree,
so the H-tree's nets are not yet in them.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Region and cut
     - Crossing nets
     - Free tracks
     - At 70%
     - Layers
   * - over the lookup, east-west
     - 91
     - 1,816
     - 1,271
     - M6, and M2, M4 in the band above
   * - west channel, at the spine's south edge
     - 255
     - 715
     - 500
     - M3, M5, M7
   * - spine, at the middle of the west meters
     - 476
     - 817
     - 571
     - M2, M4, M6
   * - spine, at the central gap
     - 407
     - 817
     - 571
     - M2, M4, M6
   * - spine, at the middle of the east meters
     - 341
     - 817
     - 571
     - M2, M4, M6
   * - central gap, either arm
     - 24
     - 311
     - 217
     - M3, M5, M7
   * - over a meter, either direction
     - 3
     - 728
     - 509
     - M6 or M7

Every region is inside its budget. The spine at the middle of the west meters
is the fullest, at 58% of its free tracks, because the dispatch FIFO's entries,
its head and the requests to the meters pass there. On the outline frozen at RTL
freeze, with a 14.04 um spine and the operation inputs on the lookup's west edge,
that cut needed 486 tracks against 471. The budget holds, but the global route
still overflows in the spine (112 after repair), because the FIFO's own wiring
inside the spine's rows takes M2 and M4 tracks that the count leaves to the
crossing nets (Egersund-MTR design review, row F6). The count takes a net as
crossing a cut only where it has pins on both sides of it outside a partition,
so a net that ends on a partition pin at the far edge of that partition is not
counted.

Macro placement
---------------

The fakeram macros have every signal pin on the left edge in M4, their supply
rails on M4 running across the macro, and obstructions on M1 to M4 only. M5 is
free over them but runs north to south only, so no signal crosses a macro from
west to east. Macros are placed only in R0, MX, MY or R180. A rotated macro
would turn its M4 rails parallel to the partition's M5 straps, and the partition
has no higher layer to reach them. Every macro keeps a halo inside its
partition, 2.0 um on its west and east sides in the meter, 1.0 um in the lookup,
and 1.08 um (four rows) on its south and north sides. Macros face their logic,
never the outline.

The four sub-banks of a meter partition lie along the north edge, away from the
spine. The inner two (``u_bank1`` MY, ``u_bank2`` R0) are a mirrored pair whose
pin edges face the middle, which stays open from the south edge to the north
edge for the window, the write-back and the loop (39.05 um between the macros).
The outer two stand with their backs on the outline and face a plain channel of
10 um to the back of the inner macro. One macro's 138 signal pins leave
southward through that channel on M3 and M5. At 70% use that is about 99 tracks
a layer, 4.7 um at the M5 pitch, 5.2 um with straps and 9.2 um with both halos,
so the channel is made 10 um and closed to cells. A net into a macro from
outside its channel gets one buffer at the channel's open end, so that the
router takes it round the macro. Arrangements with a wall of macros in the
middle overflowed the global route (run record meter-floorplan-congestion).
Coordinates are for the R0 copy, lower-left corner of each macro.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Macro
     - Orientation
     - x, y (um)
     - Pins face
   * - ``u_bank0``
     - MY
     - 0.054, 25.200
     - east, plain channel
   * - ``u_bank1``
     - MY
     - 26.774, 25.200
     - east, middle
   * - ``u_bank2``
     - R0
     - 82.542, 25.200
     - west, middle
   * - ``u_bank3``
     - R0
     - 109.262, 25.200
     - west, plain channel

In the lookup, each 256x128 macro is 84 um tall. The indirection macros stand
along the north edge as two mirrored pairs, one per half. Each pair faces a
logic channel that holds the half's read select and signature compare, so the
2 x 128 read bits stay inside the channel. About 350 nets cross the mouth of a
channel (the shared write data 128, addresses and enables 11, and the results,
72 way fields, 8 matches and 128 read bits). At 70% use of M3 and M5 that is 250
tracks a layer, 10.7 um at the mean pitch, 11.8 um with straps and 13.8 um with
both halos. The four macros leave 15.27 um for each channel, and the four macros
and their two channels set the lookup's width of 97.5 um.

The tenant macros stand on the south edge as two back-to-back pairs, with a
16 um column of input registers west of them and a 17 um logic channel between
the pairs. They are flipped (MX, R180) so that their read data pins come out at
the top, next to the band above the row. The profile stack sits in the
south-east corner with its back on the outline, facing west into the read
logic. It stands beside the tenant row and not above it, because the two
stacked walled off the east part of the south band from the power grid (run
record lookup-pdn-wall).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Macro
     - Orientation
     - x, y (um, partition frame)
     - Pins face
   * - ``u_bucket0``
     - MY
     - 0.054, 64.752
     - east
   * - ``u_bucket1``
     - R0
     - 32.042, 64.752
     - west
   * - ``u_bucket2``
     - MY
     - 48.762, 64.752
     - east
   * - ``u_bucket3``
     - R0
     - 80.750, 64.752
     - west
   * - ``u_tenant0``
     - MX
     - 16.054, 0.312
     - west
   * - ``u_tenant1``
     - R180
     - 24.414, 0.312
     - east
   * - ``u_tenant2``
     - MX
     - 49.774, 0.312
     - west
   * - ``u_tenant3``
     - R180
     - 58.134, 0.312
     - east
   * - ``u_profile0``
     - R0
     - 82.840, 0.288
     - west
   * - ``u_profile1``
     - R0
     - 82.840, 6.288
     - west
   * - ``u_profile2``
     - R0
     - 82.840, 12.288
     - west

Utilization
-----------

Standard-cell utilization is the cell area, tap cells included, over the rows
left after the macros, their halos and the row pieces too short to use. The
plan estimated it from the planned cell counts at an average of 0.127 um2 per
cell, scan included, with a 2 um halo on all four sides of every macro. The
floorplan check (``scripts/check_floorplan.py``) measures it on the placed
partitions and fails above 65%. ``make targets`` measures the same figure on
the routed partitions, where the clock tree, hold buffers and repair have been
added. Both figures below are from the partitions' final runs (``make
meter-final``, ``make lookup-final``).

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Region
     - Area (um2)
     - Rows for cells (um2)
     - Cells, plan / routed (um2)
     - Utilization, plan / placed / routed
   * - ``mtr_meter``, 139.5 x 67.5
     - 9,416.3
     - 5,322.3
     - 2,540 / 3,194.4
     - 54.1% / 53.8% / 60.0%
   * - ``mtr_lookup``, 97.5 x 149.04
     - 14,531.4
     - 5,799.2
     - 2,413 / 1,502.0
     - 54.8% / 22.0% / 25.9%

A 256x64 macro is 16.72 x 42 um, a 256x128 macro 16.72 x 84, a 256x32 macro
8.36 x 42 and a 64x28 macro 14.63 x 6. The earlier meter region of 118 x 64 um
would have started at 67.9%, far above the 54% start of the requirements,
section Floorplan. At 126 x 67.5 um the placed meter was at 64.8%, because its
plain channels and halos take rows and the scan-enable tree adds buffers, and
after the clock tree and 1,894 hold cells its global route did not converge
(run record meter-outline). The meter is therefore 139.5 um wide, which puts
it at 53.8% after placement. The clock tree, 1,963 hold cells and repair bring
it to 60.0% once routed.

The lookup is at 25.9% routed, far below the start, because its cells are a
third of the estimate while its area is bounded by the footprint of its eleven
macros. The four 84 um indirection macros and their two channels set its width
and the outline sets its height, so it cannot shrink without a new arrangement
of the macros. The plan put the top's own rows (west strip and spine) at 43.5%.
They are measured by the top's placement runs (Runs).

Channels and pin edges
----------------------

Channel widths follow the method of the Macro placement guide, section Worked
example A. The nets that run along a channel are divided by the tracks that one
micron of channel offers on its usable layers at 70% usage. Each layer counts at
its own pitch from the ASAP7 technology LEF (M3 0.036 um, M4 and M5 0.048 um, M6
and M7 0.064 um). The M5 supply straps (0.12 um wide, a VDD and VSS pair every
5.4 um) take about 7% of the M5 tracks.

.. list-table::
   :header-rows: 1
   :widths: 26 34 10 15 15

   * - Place
     - Nets
     - Layers
     - Needed (um)
     - Built (um)
   * - meter plain channel
     - 138 (one sub-bank's pins)
     - M3, M5
     - 9.2 with halos
     - 10.0, closed to cells
   * - lookup indirection channel
     - about 350 across the mouth
     - M3, M5
     - 13.8 with halos
     - 15.27
   * - top west channel
     - 174 (the lookup's outputs for the dispatch FIFO), beside the operation
       logic
     - M3, M5, M7
     - 3.9, 5.0 with halos
     - 11.904
   * - top central gap
     - none outside the spine
     - (none)
     - 1.08 (two halos)
     - 5.130
   * - spine, lengthwise
     - 408 to 436 at the fullest cuts (Track budget)
     - M2, M4, M6
     - 571 tracks at 70% in 17.28
     - 17.28

The top's two channels are inside the 12 um limit of the requirements, section
Floorplan. The spine holds logic and is no plain channel; its height is set by
the track budget of the Floorplan section.

.. list-table::
   :header-rows: 1
   :widths: 28 40 12 20

   * - Pin edge
     - Pins
     - Layer
     - Span (um, partition frame)
   * - meter south edge (R0 copy)
     - ``mt_req`` 140 (x 2 to 70), ``mt_rsp`` 75 (72 to 127.5), scan and
       reset 6 (129.5 to 135.5), clock (138.0)
     - M3
     - x 2 to 138.0
   * - lookup west edge
     - ``lk_in`` 178 (the descriptor's fields)
     - M4
     - y 1.3 to 62.7
   * - lookup east edge
     - ``lk_in_index`` and ``lk_in_opdata`` 140, ``lk_out_rdata`` 128 and the
       other ``lk_out`` 174, from the south; scan and reset 6; clock at the top
     - M4
     - y 21.0 to 64.2

Routing layers
--------------

The partitions route signals on M2 to M5 and carry their supplies on M1, M2 and
M5. The top routes signals on M2 to M7 and puts its mesh on M8 and M9. The
descriptor port lies on the west edge across the strip's height and the verdict
port on the east edge within the spine, both on M4. The clock, the AXI ports,
the resets and ``axi_phase`` lie on the north edge on M7, which is free over the
partitions. The AXI ports sit above the west channel, where the AXI slave sits
beside the operation registers. ``rst_n`` lies above the west strip, because
W0 takes it into ``desc_ready`` and the slot issue in the same cycle; from above
the central gap it reached W0 and the operation registers over 462 um of wire
and missed setup by 115 ps (run record top-floorplan-west). ``axi_rst_n`` and
``axi_phase`` lie above the central gap. The scan ports lie on the south edge over the central gap, beside
the partitions' scan pins.

Clocking
========

The clock pin is at the centre of the north edge (x = 199.8 um), on M7. A
scripted H-tree (``flow/mtr_top/htree.tcl``) runs from it on M7 straight south
to the spine, and on M6 along the spine to its taps. These are the clock pin of
``u_lookup`` at the top of its east edge (y 64.2 um, just below the spine), the
four meter clock pins at the spine's edges beside the central gap, the top's own
tap in the spine below the clock pin, and the west strip's tap on a branch of
its own. Each partition builds its own tree from its clock pin. The H-tree
sizes each tap buffer and adds delay stages ahead of it until branch plus
insertion behind the tap is equal at every tap, first against the partitions'
measured insertion and the planned local trees, then again against the local
trees as built. Before that second trim the delay stages and tap cells of the
first are taken out, since they were set against planned insertions. The taps
are not trimmed again on the global route's parasitics: that route reads the
west branch about 80 ps slower than the routed design's extraction does, and a
trim on it left the strip's registers 115 ps ahead of the top's (run record
top-strip-keepouts). They are trimmed once more on the routed top's own wires,
in the final ECO's second stage. That stage puts the root net ``clk_root`` on
guides of its own, an M6 trunk over ``u_meter0`` and ``u_meter2`` with M7 columns
down to its cells, since the spine's M6 tracks are full and its first global
route had put it on M2 to M5 there. The top's taps on a branch that this makes
earlier than the top's own tap, by more than half a delay stage, take delay
stages for the difference (the west strip's tap, one stage). The meters' taps
then take delay stages while the output ports' budgets, counted from the mean
clock arrival of every level's registers, miss 35 ps: the meters hold 62% of
the registers, and the top's local trees read slower once routed than on the
placement estimates that the clock tree stage balanced them on (four stages
at each meter tap, run record top-final-wires).

The top's local trees are built by the tool's tree builder from the top's local
root, the strip's and the AXI tap's. A clock gate whose registers spread over
more than 20 um is cloned first, one clone for each 20 um stretch but none with
fewer than 18 registers, with the registers of its stretch and the gate's enable
and test inputs. The dispatch FIFO's entries each gate 166 registers that the
placer spreads by bit along 138 to 151 um of the spine, and sixteen gated trees
that each spanned the FIFO,
over one another, detoured over the meters at global route (run record
top-clock-gate-clones). Behind the roots, each group of registers (those behind
one clock gate, or the ungated ones on one leaf net) is delayed to the latest
group with delay stages ahead of its gate or its leaf net's driver.

The divider register is clocked from the H-tree's root through a buffer of its
own, and drives ``axi_clk`` through a kit buffer (BUFx4) on whose output the
generated clock is defined. Behind that buffer the divided clock runs on a
branch that is trimmed like a tap: the AXI tap buffer sits beside the kit buffer
and drives the branch to the AXI registers' local root, since the kit buffer
alone had driven 22 fF over about 130 um with a slew of 96 ps (run record
top-clock-gate-clones). On the top's tap, as first planned, the divider's clock-to-output came on
top of the top's balanced branch, and the AXI registers were clocked 129 ps
after the core's (run record top-groute-congestion).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path (SS)
     - Planned
     - Built (estimate)
     - Limit
   * - clock pin to a flop or SRAM clock pin of a partition
     - 550
     - 469 mean
     - 595 ps
   * - clock pin to a core flop of the top
     - 550
     - 478 mean
     - 595 ps
   * - clock pin through the divider to an AXI flop
     - about 550
     - 485 mean
     - 714 ps

The built figures are the tap report's totals at SS after the local trees are
built (``make top-cts``, ``reports/htree_taps.rpt``), each the branch to the tap
plus the mean insertion behind it, with placement parasitics and the
partitions' insertion from their views. They are estimates. The skew budget of
100 ps across both levels is made of 30 ps of tap mismatch, 50 ps of skew
inside a partition and 20 ps for the top's local tree. The registers on a
partition's port paths must lie within 47 ps (5% of the period) of the
partition's mean clock arrival. Every port's external delay, at the top and at
the partitions, counts from the mean clock arrival at the level's own registers,
so the insertion delay stands on both sides of a port path. ``make clock-insertion`` measures insertion
and skew across both levels on the signed-off netlists and parasitics.

The divider register (``u_clock_divider.divider_reg``) is not counted as a
``clk`` sink for the skew target. It is clocked from the root ahead of the
H-tree on purpose, since ``axi_clk`` starts at its output and the AXI branch
behind it is trimmed to land the AXI registers with the core's, so its early
clock is part of the ``axi_clk`` tree's insertion and not a skew between
registers that exchange data on ``clk``. Its only ``clk`` data paths are the
phase register into it and its output into nothing but the clock buffer. ``make
clock-insertion`` reports it on a row of its own and fails when any setup or
hold path into or out of the divider's registers misses at the corner.

With both corners in one session, the timer gives ``axi_clk`` the SS latency up
to the divider at FF as well (the AXI tap reads 230.7 ps at FF against 255.2 ps
at SS). The flow therefore repairs hold between ``clk`` and ``axi_clk`` in a
session at FF and then one at SS after the clock tree, and in a session of each
corner (FF, TT, SS) in the repair after routing, and leaves those paths out of
the repairs that load both corners.

In shift mode ``clk`` runs at 10 ns and the divider keeps running, so
``axi_clk`` runs at 20 ns.

Power
=====

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 40

   * - Level
     - Share
     - At 0.7 V
     - SRAM load (estimate)
   * - ``mtr_top``
     - 2%
     - 14 mV
     - none
   * - ``mtr_lookup``
     - 1%
     - 7 mV
     - 4 x 1.2 + 4 x 3.0 + 3 x 0.5 = 18.3 mW
   * - ``mtr_meter`` (each)
     - 1%
     - 7 mV
     - 4 x 1.8 = 7.2 mW

The SRAM loads are the estimates of the requirements, section Targets, and add
up to 47.1 mW for the block. The logic power is to come from the workload run.

Each partition has rails on M1 and M2 along the rows and VDD and VSS straps on
M5, 0.12 um wide with a pair every 5.4 um (ten row pairs). The straps are the
partition's supply pins and are dropped onto the SRAMs' M4 rails. Their pitch
must stay below the narrowest macro width (8.36 um), so that every macro is
crossed by at least one strap of each net. The partition's rows keep one row
free at the south and north edges, because a rail on the outline loses its vias
to the straps (run record meter-pdn-edge-rail).

The top has the same rails and M5 straps in its own rows. The grid drops a
stack from M2 to M5 at every rail that a strap crosses, which cuts M3 and M4
under each strap pair at every row, so the top keeps its cells out from under
the pairs: the power grid stage puts a hard placement blockage, widened to whole
sites, in every row under each pair (58 pairs, 505.5 um2 or 6.7% of the top's
rows), and the fill stage takes the blockages out before it fills. Without them
the routed top kept its last router markers and pins without access points
under those pairs in the spine (run records top-rebuild-repair and
top-strip-keepouts). Above the rails and M5 straps, 1.6 um
M8 straps run one VDD and one VSS every 10.8 um, placed so that both nets run
over the spine, and 1.96 um M9 straps run one of each net every 6 um. Via stacks join the M8 straps to the top's M5
straps and to every partition's M5 straps, and the M9 straps are the top's
supply pins. A stack stands at every crossing of an M8 and an M5 strap of one
net, every 5.4 um along each M8 strap. Each stack is one column of 17 to 21 cuts
at 0.078 um, whose M6 piece stands 1.3 to 1.5 um tall, over the 0.64 um that M6
may have across its direction (rule M6.W.2), and whose end cuts on V7 can lack
M7 enclosure (V7.M7.EN.1). The power grid stage builds these stacks; the top's
final ECO, on the routed top, builds them again with their V5 and V6 cuts as
single vias at 0.086 um (at most 19 a stack), so that each M6 piece is 54 nm
tall, and with an M7 patch 12 nm past each end of every V7 array. The new M6 and
M7 shapes lie inside the old ones, so no signal wire has to move, and the
sign-off DRC finds neither rule since; the drop rose by 0.07 and 0.14 points
(run record top-final-eco). Splitting each stack into
single cuts on M6 and M7, one every 0.114 um, was built and signed off on a trial
copy of the top: it keeps 14 of a strap's 20 cuts, raised the drop at
``u_lookup`` by about 0.3 points, and left the detailed routing of the spine with
10 markers, three of them shorts, against none, so it was not taken (run record
top-eco-grid). Keeping only every fourth column, to give
M6 tracks back to signals over the partitions, left some SRAMs of a partition
without a stack of one net (a 16.72 um macro pair holds at most one column in
21.6 um), and the drop from a stack to such a macro's far end would take a
partition's whole 1% share, which the partitions' own sign-off, fed at every M5
pin, does not see. With the operation inputs on the lookup's east edge, the nets
over the partitions use under 6% of the free M6 tracks (Track budget), so every
stack is kept (run record top-floorplan-west).

The spine's M5 straps reach its outermost rails, and the partitions' halo is
left out of the grid on their north and south sides for that. With the rows'
0.54 um halo, the straps stopped 0.5 um short of the edge rails, which were then
fed along M1 and M2 from the channels, and the drop at the spine's east end was
87 mV (12.4%). On a copy of the routed top, the reaching straps and the denser
M9 took the worst drop to 5.6% on VDD and 6.7% on VSS, both at ``u_lookup``,
where the sign-off feeds each partition's current at the centre line of its M5
pins, and the release run measured the same, 5.64% and 6.66% (run record
release-1.0), and after the final ECO's split stacks 5.71% and 6.81% (run record
top-final-eco). The limit is 2%, so the top's IR drop is open. A wider M8 adds stacks and with them M6 and M7 shapes over the
partitions, so M8 keeps its width. About 25 mV of the 39.5 mV at ``u_lookup``
lies on the partition's own 0.12 um M5 pins between the top's stacks and that
centre line (run record top-repair-ir).

The block is fed through bumps on a 25 x 50 um grid with the rails alternating
along each row, so each rail's bumps are 50 um apart both ways. Each bump is a
16 um pad over the M9 straps of its net. ``make top-bumps`` writes the IR-drop
sources of the top's sign-off configuration from the built grid, three points
on every M9 strap under a pad (24 VDD and 21 VSS pads on the 399.6 um outline,
189 and 171 points).
Static IR drop is measured by signoff on the routed grid of each level.

Scan
====

Every level has full scan, and chains are kept per clock domain, so no lockup
latch is needed. The flow swaps every flop for its scan twin (SDFH) after the
power grid, with SE on ``scan_en``. Until the chains are stitched, each scan
flop's SI is tied to its own output, which keeps the netlist legal and loads the
output as the next flop of a chain will. The stitch stage (``make meter-stitch``,
``lookup-stitch``, ``top-stitch``) then orders the flops of each chain by
location after detailed placement, in serpentine bands, and connects each QN to
the next SI, adding no cell (run record scan-stitch). In the RTL every
partition's ``scan_out`` and the top's own two bits are tied to 0. The
partitions' timing views are written from their stitched, routed databases, so
every scan port is timed in shift mode at every level.

An SDFH flop stores the inverse of its SI, so a chain of L flops returns the
shifted pattern inverted when L is odd. ``make scan-shift`` flushes a walking one
and 72 pseudo-random bits through every chain of every level's stitched netlist,
the partitions' chains through the top's ports as well, and fails on any chain
that does not return the pattern (run record scan-stitch).

The 12 top scan ports are, in order of bit:

.. list-table::
   :header-rows: 1
   :widths: 15 30 15 40

   * - Bits
     - Chains
     - Clock
     - Flops
   * - [1:0]
     - ``u_lookup``
     - ``clk``
     - 1,792, about 896 a chain
   * - [3:2]
     - ``u_meter0``
     - ``clk``
     - 3,023, about 1,512 a chain
   * - [5:4]
     - ``u_meter1``
     - ``clk``
     - as ``u_meter0``
   * - [7:6]
     - ``u_meter2``
     - ``clk``
     - as ``u_meter0``
   * - [9:8]
     - ``u_meter3``
     - ``clk``
     - as ``u_meter0``
   * - [10]
     - top
     - ``clk``
     - 5,729
   * - [11]
     - top
     - ``axi_clk``
     - 467 (the AXI slave)

The counts are from the placed partitions and from the top's synthesis netlist,
whose 6,201 flops include the divider's five. Chain 11 shifts on ``axi_clk``,
once every second ``clk`` cycle. The top's ``clk`` chain is the longest and sets
the shift time, about 57 us per load at 10 ns.

The divider register, its phase register and its reset pipeline are not
scanned, and the divider's reset is forced off while ``scan_en`` is high. Zeros
shifted through a scanned reset register would otherwise hold the divider and
shorten the AXI chain. The clock gates open while ``scan_en`` is high.

In the top's functional mode ``scan_en`` is held at 0 by case analysis, so its
loads across the outline (6,196 scan flops and 74 clock gates of the top with
their clones, the divider's enable and the five partitions' ``scan_en`` pins)
are timed in shift mode only, at 10 ns. The partitions' own functional
constraints give ``scan_en`` the 300 ps input budget, for which each partition
builds a buffer tree (run record meter-scan-enable-tree). In shift mode
``scan_en`` is an input with a 4,000 ps budget at every level, not a constant.
The timer passes no clock through a gate whose SE is held at 1, so a case
analysis there would leave the registers behind every gate and the enable's own
tree untimed. As an input it lets the clock through every gate, and setup and
hold are checked on its loads and on every SI path. The kit's hold checks on SI
do not depend on SE, so the flow repairs the SI paths' hold in the functional
mode. The top's flow repairs hold a second time with the functional case
analysis lifted, so that the enable's loads get hold buffers as well.

Partition port budgets
======================

Every partition input goes straight to a register inside the partition, and
every output comes straight from a register. The top places a station register
beside each partition's pin edge, no more than 20 um from the pins. Every meter
placement therefore sees the same wire, the same station and, through the
balanced taps, the same clock offset. The lookup sees the same at both of its
pin edges (W0 on the west, the spine station on the east). One set of budgets
holds for all four meter placements and for the lookup.

Budgets count from the mean clock arrival at the partition's registers. The
28 ps setup and 8 ps hold uncertainty are applied by the constraints themselves
and are not part of the budget. The estimates below use the kit's Liberty
figures for a scan flop (SDFHx1) and a buffer (BUFx2) at 40 ps slew, with the
5% derate on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Input path term (station to partition register)
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - station clock against the partition's mean (tap mismatch and top tree)
     - +50
     - -50
     - -50
   * - 5% OCV on the unshared clock paths (about 495 ps at SS, 250 at FF)
     - +50
     - -50
     - -25
   * - station clock-to-output, derated
     - +131
     - +76
     - +36
   * - up to 20 um of wire and one buffer, derated
     - +53
     - +2
     - +1
   * - earliest or latest arrival
     - 284
     - -22
     - -38

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Output path term (partition register to station)
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - station clock against the partition's mean
     - +50
     - -50
     - -50
   * - 5% OCV on the unshared clock paths
     - +50
     - -50
     - -25
   * - wire and one buffer, derated
     - +53
     - +2
     - +1
   * - station setup or hold
     - +45
     - 0
     - 0
   * - external requirement
     - 198
     - -98
     - -74

The budgets are:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Port group
     - Max (ps)
     - Min (ps)
     - Partition keeps
   * - inputs (``lk_in_*``, ``mt_req_*``, ``rst_n``, ``scan_en`` in func)
     - 300
     - -40
     - 613 ps to its register
   * - outputs (``lk_out_*``, ``mt_rsp_*``)
     - 450
     - -40
     - 463 ps from its register
   * - ``scan_in``, ``scan_out`` in shift (10 ns)
     - 4,000 (40%)
     - 0
     - 6,000 ps

The input maximum of 300 ps covers the estimated 284 ps and leaves the partition
613 ps of the 913 ps that remain after uncertainty. The output maximum of 450 ps
leaves the top 450 ps for wire, station setup and clock offset, which need about
198 ps, and leaves the partition 463 ps for its clock-to-output and its wire to
the pin. The input minimum of -40 ps covers both hold estimates, so each
partition adds the hold margin on its own inputs.

Each partition constrains its outputs 15 ps inside that minimum, at -55 ps. The
partition alone cannot see the early derate on the H-tree ahead of its clock
port (5% of up to 250 ps) nor the top's load on its output buffers; together
they bring an output about 16 ps earlier against the copy's mean clock in flat
timing than in the partition's own timing (``lk_out_length[9]``: 54.0 ps alone,
35.5 ps flat, run record partition-output-margin). The budget that flat timing
checks stays -40 ps, that is 48 ps after the copy's mean clock with the hold
uncertainty.

The output minimum of -40 ps does not cover the worst stack above, which
assumes the full skew budget and OCV on every unshared clock buffer at once
(-74 ps at FF, -98 ps at SS). Up to about 35 ps of hold can therefore be left
to the top. The top fixes it between the pin and its station, where the
output paths have more than 200 ps of setup slack. The flat hold check at SS and
FF with 5% OCV decides (``make flat-timing``). It times the whole block on the
signed-off netlists and parasitics of every level and reports each of
``u_meter0`` to ``u_meter3`` on a row of its own, so that one set of meter
budgets is shown to hold in all four placements.

Timing constraints
==================

Each level has one constraint file per mode. Functional mode runs ``clk`` at
941 ps (1.0625 GHz) and ``axi_clk`` at twice that. Shift mode runs ``clk`` at
10 ns, and the divider keeps running. Every file sets 28 ps of setup and 8 ps of
hold uncertainty, and 5% early and late derates on cells and nets. The SRAMs
have a typical view only, so their cells get 10% instead.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports of the top
     - Functional
     - Shift
     - Reference
   * - ``desc_*`` (west, the parser abuts)
     - 376 ps each way
     - 5,000 ps
     - ``clk``
   * - ``verdict_*`` (east, across a channel)
     - 470 ps out
     - 5,000 ps
     - ``clk``
   * - ``s_axi_*`` (north)
     - 1,035 ps each way
     - 10,000 ps
     - ``axi_clk``
   * - ``rst_n``, ``axi_rst_n``, ``axi_phase``
     - 470.5 ps
     - 5,000 ps
     - ``clk``
   * - ``scan_en``, ``scan_in``, ``scan_out`` (south)
     - 470.5 ps
     - 4,000 ps
     - ``clk``

Every external delay counts from the mean clock arrival at the level's own
registers, and every minimum is 0 at the top. The partitions' budgets are in
the previous section. They are the same in both modes, except for the scan
ports in shift, where ``scan_en`` and ``scan_in`` get 4,000 ps. No mode holds
``scan_en`` at 1.

The constraints hold these exceptions, each with the comment beside it in the
constraint file:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Exception
     - Reason
     - Proof
   * - ``scan_en`` held at 0 (functional, top)
     - Functional operation never raises it. Its loads are timed in shift mode.
     - Case analysis, not a path exception. The testbench keeps ``scan_en``
       low in every functional run.
   * - setup false path from ``scan_in`` (functional, top)
     - With ``scan_en`` low a scan flop loads D and ignores SI, but the kit's
       setup arcs on SI are unconditional. Hold from the ports stays checked.
     - ``make scan-in-proof``, on the routed netlists of every level.

``make scan-in-proof`` traces each ``scan_in`` port through buffers, inverters
and hold cells, across the partition boundaries. It fails unless every pin that
it reaches is the SI pin of a scan flop whose SE is driven from ``scan_en``
through buffering cells with an even number of inversions. ``make
scan-in-proof-fail`` shows it failing on a gate in the path, an inverted enable,
a lockup latch, an unreadable netlist and a missing partition. The proof holds
only for the netlists that it read, so it runs in ``make signoff`` after every
rebuild.

Without the exception, the top's 470.5 ps budget on ``scan_in`` and the
partitions' own 300 ps input budget on the same pins added up to more than the
period, so the flat run missed setup at every partition's ``scan_in`` (by
121.9 ps at ``u_lookup``, run record top-floorplan-west), while every
functional path met it.

The exception makes sign-off's crossings check read the ten ``scan_in`` ports
into the partitions as asynchronous inputs in functional mode, and the release
run failed that check on them. The top's sign-off configuration lists them
since as a crossing of scheme ``other`` in functional mode, with this proof as
its reason, which sign-off prints as not verified (run record release-1.0).

The flow itself leaves hold between ``clk`` and ``axi_clk`` out of the repairs
that load both corners, and repairs it in a session of each corner (see
Clocking). This is a setting of the repair, not a constraint, and sign-off
times those paths at every corner.

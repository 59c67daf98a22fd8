Partition back end: SRAM clocks, hold repair and the profile stack
==================================================================

Stages: clock tree (``make meter-cts``, ``make lookup-cts``), global route and
detailed route of both partitions, first pass.

SRAM clock pins
---------------

The tree builder puts SRAMs on a macro tree of their own, so the SRAM clock
pins are taken off the clock net before the tree is built and joined to it
after. The first version hung each pin on the nearest leaf buffer (50 um away
in the meter). The second gave each SRAM a buffer of its own beside the pin,
fed from the input net of the nearest leaf buffer. At global route the outer
sub-banks of the meter then missed hold by 106 ps::

    1   43.9   12.5   48.0  191.8 ^ sram_clock_buffer_3/Y (BUFx8_ASAP7_75t_L)
              289.2  127.8  319.6 ^ u_bank3.u_macro/clk (fakeram_256x64)
                             -55.8   slack (VIOLATED)

The clock pin of every fakeram is at the top of its pin edge, and the outer
sub-banks' pins face a plain channel, which has no rows. Legalization put the
buffer 29 um away in the middle region, and its net was globally routed round
the inner sub-bank (125 um against 3 um for the inner pair). In the lookup the
buffers stood beside their pins, but the nets that fed them were driven from up
to 99 um away.

Fix: the buffer is a BUFx16f and stands within 8 um of its pin, or else at the
mouth of the plain channel below the macro; it is fed from whichever net that
feeds a leaf buffer has its driver nearest. After the change the meter's
sub-bank clocks reach their pins with 17 ps of slew at FF and global route ends
with +10.0 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - meter, after global route and repair
     - setup SS
     - hold FF
     - overflow
   * - 126 um outline, buffer beside the leaf
     - not reached (no convergence)
     -
     -
   * - 139.5 um, buffer fed beside the leaf
     - stopped in hold repair (-106.6 ps at the start)
     -
     - 0
   * - 139.5 um, buffer at the pin or channel mouth
     - +21.3 ps
     - +10.0 ps
     - 0

The lookup's SRAMs in the north band still take their feed from 68 to 99 um
away, because no leaf buffer of the register tree stands near them.

Hold repair
-----------

Hold repair stopped at the clock tree stage with ``[ERROR RSZ-3009] insert_buffer
failed on drvr_pin '_26395_/Y'``: the driver's only load is a do-not-touch
channel buffer. The channel buffers are now released during repair, and setup
repair runs with ``-skip_buffer_removal`` so that they stay. With plain buffers
only, the lookup ran out of buffers (``RSZ-0060``, 2,141 inserted, -33.8 ps
left); with the kit's HB delay cells allowed for hold repair the meter took
1,251 cells and the lookup 1,232, both to +10 ps.

Profile stack
-------------

Detailed routing of the lookup ended its 50th iteration with two markers::

    violation type: Metal Spacing
        srcs: inst:u_profile0.u_macro net:u_profile1.rdata\[0\]
        bbox = (82.8400, 6.2880) - (82.8760, 6.3360) on Layer M4

The three 64x28 profile macros were abutted, and each one's lowest pin
(``rdata[0]``, 0.29 um above its edge) lies too near the obstruction of the
macro below. The stack now has one halo (1.08 um) between macros.

Shift mode: scan_en timed as an input
=====================================

Every level's shift constraints held ``scan_en`` at 1 by case analysis, and the
top's functional constraints hold it at 0. A port held by case analysis starts
no timing path, so the shift-mode input delay on ``scan_en`` timed nothing. The
timer also passes no clock edge through an ICG whose SE is held at 1, so the SI
paths into every register behind a clock gate were untimed in shift mode. At the
top no mode timed the enable's tree (6,196 scan flops, 74 clock gates and their
clones, the divider's enable and the five partitions' ``scan_en`` pins). The
partitions' functional constraints leave ``scan_en`` free with a 300 ps budget,
so their flows already repaired these paths at the functional period, but their
sign-off's shift mode did not report them.

Fix: no mode holds ``scan_en`` at 1. In shift mode it is an input with 4,000 ps
(40% of the 10 ns period) as its maximum, 0 ps as its minimum at the top and
-40 ps at the partitions, as their functional inputs. The top's hold repairs in
the clock tree, global route, repair after routing and ``clk``/``axi_clk``
sessions run a second pass with the functional case analysis lifted, so that
the enable's loads get hold buffers too. The kit's hold checks on SI do not
depend on SE, so the SI paths are repaired in the functional pass: on the top's
first run at commit badc18a, 636 of its 2,062 hold buffers at global route led
to SI pins, and the second pass at the clock tree stage of the next run found 10
endpoints and added 2 buffers.

The partitions' constraint check of the shift mode (``make meter-scan``,
``make lookup-scan``) had listed 1,184 and 992 endpoints behind open gates as
untimed (run record shift-open-gates). On the new constraints it reads "every
endpoint constrained" at both levels.

Partitions
----------

Both partitions were rebuilt from a clean build folder at commit badc18a and
signed off with ``signoff run --record``. The figures below are the worst
endpoint slack on each kind of pin in the shift mode, read from the tool's
endpoint table (``timing/shift/CORNER/sta.tsv``); SE pins include the clock
gates' SE. The SRAMs have a typical view only, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - level, corner
     - SE setup
     - SE hold
     - SI setup
     - SI hold
   * - ``mtr_lookup`` SS
     - +5,415.5 (``u_op_gate.u_icg/SE``)
     - +93.2
     - +5,618.2
     - +22.5 (``_10252_/SI``, behind ``u_op_gate``)
   * - ``mtr_lookup`` FF
     - +5,640.6
     - +31.5
     - +5,800.2
     - +10.0
   * - ``mtr_meter`` SS
     - +5,399.8 (``u_window.g_entry[11].u_entry.u_tick_gate.u_icg/SE``)
     - +105.7
     - +5,576.5
     - +24.8 (``_36811_/SI``, behind ``u_window_tick_gate``)
   * - ``mtr_meter`` FF
     - +5,633.8
     - +47.9
     - +5,774.4
     - +10.0

Both partitions pass sign-off: ``mtr_lookup`` SIGNOFF PASS (27 checks, setup
+56.5 ps, hold +8.7 ps) and ``mtr_meter`` SIGNOFF PASS (27 checks, setup
+10.3 ps, hold +9.7 ps). The lookup's shift mode has 1,794 SE and 1,792 SI
endpoints, the meter's 3,079 and 3,023. At both levels the worst shift hold at
SS is an SI path into a register behind a clock gate, which the old constraints
left untimed.

Top: grid stacks and partition centre-line straps, on trial copies
==================================================================

Stage: trials on copies of the released top database (run record
top-eco-guides, commit 42e8153). On each copy the top's grid was taken off and
built again by pdngen with one change, and the static drop was read by
``signoff run --only ir`` on a trial configuration that points at the copy. The
signal wires stayed as they were, so a copy's shorts between the new grid and
the signal wires were not looked at. No variant is in the flow yet. The drop
figures touch the SRAMs' typical-only power and are estimates.

The grid built again without a change (v0) read 5.637% on VDD and 6.665% on
VSS, the released figures, so the method holds.

Cause of the drop at the lookup
-------------------------------

Sign-off's solver feeds each partition's current at one node on every supply
pin, at the pin's vertical centre (y 74.52 um for ``u_lookup``). On the lookup's
VDD pin at x 50.99 um, 2.95 mA runs on the 0.12 um M5 pin from the stack at
y 71.4 to 72.6 um up to that node, about 22 mV of the 39.5 mV. The cuts of the
stack and the M8 and M9 mesh out to the bump columns carry the rest.

Cause of the two DRC rules
--------------------------

Each M8 to M5 stack is one column of up to 21 cuts under a 1.6 um M8 strap, so
its M6 piece is 0.054 um wide and 1.54 um tall (M6.W.2 allows 0.64), and at the
array's ends the V7 cut sits flush with the M7 piece (V7.M7.EN.1).

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Cuts a stack (V5/V6, V7)
     - Stacks over the partitions
     - VDD
     - VSS
   * - v0
     - none
     - 20, 21
     - 1,804
     - 5.64%, 39.5 mV
     - 6.67%, 46.7 mV
   * - v1g
     - M5 to M8 stacks with ``-split_cuts {M6 0.086} -max_rows 19``
     - 18, 19
     - 1,804
     - 5.71%, 40.0 mV
     - 6.81%, 47.6 mV
   * - v2
     - a VDD and a VSS M8 strap of 0.28 to 0.48 um on each partition row's pin
       centre line, stacks as in v0
     - 20, 21
     - 2,050
     - 3.10%, 21.7 mV
     - 3.63%, 25.4 mV
   * - v3
     - v2 with the stacks of v1g
     - 5 to 18, 6 to 19
     - 2,050
     - 2.94%, 20.6 mV
     - 3.55%, 24.8 mV
   * - v4
     - v3 with every new strap at least 1.06 um from the next M8 strap
     - 2 to 18, 3 to 19
     - 2,050
     - 4.35%, 30.4 mV
     - 4.91%, 34.4 mV

The worst node stayed at ``u_lookup`` in every variant. The west strip's VSS
reads 19.7 mV today and 16.0 mV in v3 at x 5.0, y 70.2 um, so it misses 2% on
its own as well.

DRC was read on clips of the supply shapes alone with the kit's KLayout deck and
by reading the M6 and M7 pieces back from the database. v1g leaves no M6 piece
taller than 0.64 um. Split cuts on M7 as well (pitches of 0.094 and 0.114 um)
broke M7.S.2 or M6.S.1, and ``-max_rows 16`` left every end cut flush. The
kit's deck does not flag V7.M7.EN.1 even on a clip of the released GDS where
sign-off does, so that rule is not shown to be fixed by any variant. In v3 the
deck flags M8.S.8 (1.0 um of spacing next to a long M8 edge) at the new
straps, so v3 is not legal. v4 moves its straps out to a legal spacing and loses
most of the gain.

Conclusion
----------

The stack shape of v1g clears M6.W.2 for 0.1 point of drop and can go into the
flow. Centre-line straps halve the drop but cannot reach 2% at this bump pitch,
because the lookup's whole current enters at one line and the nearest VDD bump
columns lie about 20 um away in x. Under 2% needs bump sources closer to the
partitions' centre lines or a lookup grid that spreads its current over more of
its pins, and a legal spacing for the new straps.

Not run
-------

No routed build or sign-off DRC of any variant, no IR read of the stack
variants v1a and v1b, and no check of shorts between a new grid and the
signal wires.

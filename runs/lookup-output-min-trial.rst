Lookup: output minimum delay of -55 ps, a trial to global route
===============================================================

A trial on a clean clone of commit 403d239 with one change: the lookup's output
minimum delay in its functional and shift constraints went from -40 to -55 ps
(``set_output_delay ... -min``). Only the lookup's flow ran (``make
lookup-views`` at its default 4 threads, from synthesis); it was stopped in
detailed routing, and the figures below are at global route. Neither the top
nor flat timing was run on it, and nothing of it is in the flow. The SRAMs have
a typical view only, so every figure that touches them is an estimate.

Why
---

Flat timing at FF (run record top-final-eco) finds 34 of the lookup's outputs
changing earlier than 48 ps after the copy's mean clock (the -40 ps minimum
and the 8 ps hold uncertainty), down to 35.5 ps at ``lk_out_length[9]``. The
lookup alone, read in a session of its own with the kit's FF libraries, its
functional constraints and its routed parasitics, holds that output by
+11.6 ps (163.1 ps against a required 151.5 ps, 59.6 ps after the clock at the
constraint's reference register). The lookup's own check thus reads that pin
about 24 ps later than flat timing does, and its -40 ps budget leaves the top
none of that. Flat timing's early-output reference carries the H-tree's early
derate with no reconvergence credit (about 7 ps at FF, run record
top-final-eco-hold); the rest of the gap was not traced.

Figures
-------

Read the same way on each global route checkpoint (``10_groute``, global route
parasitic estimates), at FF for the outputs and from the stage's own report for
the rest:

.. list-table::
   :header-rows: 1

   * - figure
     - lookup as built (-40 ps)
     - trial (-55 ps)
   * - hold at ``lk_out_length[9]``, against its own minimum
     - +11.9 ps (59.9 ps after the reference clock)
     - +35.1 ps (98.1 ps after it)
   * - earliest output after the reference clock
     - 59.2 ps (``lk_out_tick[23]``)
     - 77.6 ps (``lk_out_rdata[67]``)
   * - hold buffers from the clock tree stage's repair
     - 1,247
     - 1,283
   * - setup at SS
     - +56.6 ps
     - +44.8 ps
   * - hold at SS / FF
     - +25.1 / +6.3 ps
     - +24.3 / +7.6 ps

Reading
-------

The -55 ps minimum moves the lookup's earliest output about 18 ps later for 36
more hold buffers and 11.8 ps of setup at global route. If the 24 ps gap
between the lookup's own reading and flat timing stays, that covers the
lookup's 12.5 ps shortfall. The meters' early outputs (down to 42.4 ps) and
``u_meter3``'s flat hold miss (-8.3 ps) would take the same change in the
meter. Either rebuilds that partition and then the whole top, since the top's
floorplan reads the partitions' views; that rebuild was not run.

pfb_beam routing and finishing
==============================

The partition was routed from the clock tree checkpoint with signals on Metal2
to Metal5, the clock trunks on Metal4 and Metal5, and capacity adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above (``make -f flow/route.mk
pfb_beam-finish pfb_beam-gds pfb_beam-views pfb_beam-trunks``, four threads,
about three minutes from the placed database to the views). Metal1 carries the
cell pins and rails and is left out of the signal range.

Global route
------------

The first global route ended with one gcell edge one track over its adjusted
capacity, with free tracks left in it, so nothing overflows. Metal2 is 38 %
used, Metal3 31 %, Metal4 27 % and Metal5 19 %. The tightest region, in the west column at (130, 878 um),
is at 104 % of what detailed routing can fill. Setup and hold were judged here first and were met:

.. code-block:: text

   func_slow: setup worst 0.251 ns, total 0.000 ns; hold worst 0.197 ns, total 0.000 ns
   func_fast: setup worst 3.993 ns, total 0.000 ns; hold worst 0.050 ns, total 0.000 ns

After the repair on global routes, the rerouted nets between the two bands
went round the SRAM column, and a leaving-word register at (1084, 459 um)
drove a load at (1094, 807 um) with a 1.3 ns slew. The limits are now repaired
a second time on the new routes, and hold after them.

Detailed route
--------------

The route closed with no violation of the router's rules. A repair round on
extracted wires followed, the touched nets were routed again, and the second
route also closed clean.

A first finishing run read the extraction without loading it into the timer,
and so showed hold misses of -0.27 ns at the SRAM data pins that were not
there. The finishing step now writes the SPEF and reads it back.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, func, slow corner
     - +0.250 ns worst, 0 total
   * - Setup, func, fast corner
     - +4.012 ns
   * - Setup, shift, slow corner
     - +4.627 ns
   * - Hold, slow corner (both modes)
     - +0.281 ns
   * - Hold, fast corner (both modes)
     - +0.081 ns
   * - Slew, capacitance and fanout limits
     - no violation
   * - Router rule check
     - 0 markers
   * - Antenna check
     - 0 nets, 0 pins
   * - Wiring check (opens, dead ends)
     - 0 faults
   * - Area, cells and macros
     - 1,038,029 um2, 64 % of the core
   * - Wire length
     - 1,796 mm, 300,000 vias

Timing is the flow's own, on extracted parasitics with the aging derate at
the slow corner. Hold slacks include the flow's extra 0.1 ns at the SRAM clock
pins.

Clock trunks
------------

The trunk report on the final DEF fails:

.. code-block:: text

   trunk nets 134, segments with violations 465

All 40.6 mm of trunk wiring between the tree's cells (21.0 mm on Metal5,
19.6 mm on Metal4) is at 0.4 um width with 0.42 um spacing. The violations
all sit where a trunk drops onto a buffer's Metal1 pin:

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments
     - Longest
     - Total
     - Kind
   * - Metal2
     - 109
     - 0.96 um
     - 46 um
     - via landings and their minimum-area extensions
   * - Metal3
     - 162
     - 1.20 um
     - 44 um
     - via landings and jogs of one or two tracks
   * - Metal4
     - 189
     - 14.3 um
     - 201 um
     - single-width tapers next to a pin
   * - Metal5
     - 5
     - 0.44 um
     - 1 um
     - single-width tapers next to a pin

The two longest tapers (14.3 and 10.1 um) are on the root nets at the clk_samp
and clk_ring pins, which sit on Metal3 at the partition edge. Holding the
trunks to Metal4 and Metal5 up to the pins cut the count from 908 to 479, and
free sites beside the tree's cells to 465. Routing the trunks alone, before
any other net, still left 439, so the stubs come from the way into the pins
and not from crowding. Whether such pin access counts as a trunk segment is
for the report's owner to decide. Clock pins on Metal5 would take the
root tapers away.

.. image:: img/pfb_beam_routed.png

Not run: the sign-off command, since the partition's design file did not exist
yet.

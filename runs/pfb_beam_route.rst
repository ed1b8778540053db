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

On the first placement (1,267 um square) the global route ended with one gcell
edge one track over its adjusted capacity, with free tracks left in it. After
the netlist and floorplan were redone (1,178 x 1,183 um), no gcell edge is
over. Metal2 is 39 % used, Metal3 29 %, Metal4 25 % and Metal5 16 %, and the
tightest region, at (403, 446 um), is at 102 % of what detailed routing can
fill. Setup and hold were judged here first and were met:

.. code-block:: text

   func_slow: setup worst 0.288 ns, total 0.000 ns; hold worst 0.205 ns, total 0.000 ns
   func_fast: setup worst 4.027 ns, total 0.000 ns; hold worst 0.052 ns, total 0.000 ns
   shift_slow: setup worst 4.394 ns, total 0.000 ns; hold worst 0.205 ns, total 0.000 ns
   shift_fast: setup worst 5.350 ns, total 0.000 ns; hold worst 0.052 ns, total 0.000 ns

On the first placement the rerouted nets between the two bands went round
the SRAM column after the repair on global routes, and a leaving-word register
at (1084, 459 um) drove a load at (1094, 807 um) with a 1.3 ns slew. The limits
are now repaired a second time on the new routes, and hold after them.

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

Flow figures on extracted parasitics, with the aging derate at the slow corner
and the flow's extra 0.1 ns of hold at the SRAM clock pins:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, func, slow corner
     - +0.355 ns worst, 0 total
   * - Setup, func, fast corner
     - +4.084 ns
   * - Setup, shift, slow corner
     - +4.381 ns
   * - Hold, slow corner (both modes)
     - +0.297 ns
   * - Hold, fast corner (both modes)
     - +0.090 ns
   * - Slew, capacitance and fanout limits
     - no violation
   * - Router rule check
     - 0 markers
   * - Antenna check
     - 0 nets, 0 pins
   * - Wiring check (opens, dead ends)
     - 0 faults
   * - Area, cells and macros
     - 897,348 um2, 67 % of the core
   * - Wire length
     - 1,301 mm, 219,000 vias

Sign-off figures are in the record of the sign-off runs.

Clock trunks
------------

The trunk report on the final DEF fails:

.. code-block:: text

   trunk nets 125, segments with violations 394

All 35.3 mm of trunk wiring between the tree's cells (18.5 mm on Metal5,
16.8 mm on Metal4) is at 0.4 um width with 0.42 um spacing. The violations
all sit where a trunk drops onto a buffer's Metal1 pin:

.. list-table::
   :header-rows: 1

   * - Layer
     - Segments
     - Longest
     - Total
     - Kind
   * - Metal2
     - 80
     - 0.84 um
     - 32 um
     - via landings and their minimum-area extensions
   * - Metal3
     - 129
     - 1.20 um
     - 36 um
     - via landings and jogs of one or two tracks
   * - Metal4
     - 180
     - 11.8 um
     - 191 um
     - single-width tapers next to a pin
   * - Metal5
     - 5
     - 0.44 um
     - 1 um
     - single-width tapers next to a pin

The two longest tapers (11.8 and 8.8 um) are on the root nets at the clk_samp
and clk_ring pins, which sit on Metal3 at the partition's edge; clock pins on
Metal5 would take them away. On the first placement, holding the trunks to Metal4 and Metal5 up to the pins
cut the count from 908 to 479, and free sites beside the tree's cells to 465.
Routing the trunks alone, before any other net, still left 439, and keeping
other nets' global routes off the tree's cells 438, so the stubs come from the
way into the pins and not from crowding. Whether such pin access counts as a
trunk segment is for the report's owner to decide.

.. image:: img/pfb_beam_routed.png

pfb_top routed
==============

The top's global route had overflowed at the channel mouths on every
floorplan before (``pfb_top_global_route.rst``). The pin plan of both levels
and the use of the channels were changed, and the top was then taken through
clock tree, global and detailed routing, fill, GDS and views. Each trial ran
the top's floorplan to its global route in about a minute, with four threads
and the routed partition of ``004-pfb_beam-pin-plan.rst``.

Architecture change
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - Now
   * - Partition pins
     - 148 on the northern 260 um of the west edge
     - 113 on the northern 200 um of the west edge (sample bus, channel
       bus, coefficient and verdict pins), 33 on the western 80 um of the
       north edge (ring, scan and test pins), clock pins on Metal5
   * - Ring, fault, scan and test pins of the top
     - south edge, at the 0/1 channel and the 1/2 channel
     - south edge, in the west margin beside partition 0 (x 10 to 65 um),
       on Metal2 and Metal4
   * - Cells in the channels
     - 238 in the 0/1 channel, 191 in the 1/2 channel, 162 in the 2/3
       channel and 326 in the west margin (first trial below)
     - none in the 0/1 and 1/2 channels, the 2/3 channel and the west
       margin beside partition 0, nor within 30 um of their mouths
   * - Fault-collector regions
     - 60 um above the south partitions
     - 200 um above the south partitions, still over the 0/1 channel
   * - Clock pins of the top
     - Metal3 (``clk_samp``, west edge) and Metal2 (``clk_ring``, south
       edge)
     - Metal5 and Metal4 at double width, in the middle of their groups'
       stretches of edge
   * - Global-route adjustment of Metal3 at the top
     - 0.3
     - 0.2

The channels stay 49.92 um wide (49.14 um below partition 3), the keep-out
is unchanged and the floorplan check passes. The north edges of partitions 2
and 3 face each other across the 2/3 channel, so their 33 north pins each
open into the west end of that channel, within 100 um of the corridor,
beside the channel stream. This is why only the ring and scan pins went to
the north edge. The router is free to use a channel where it has room: some
scan nets from the pins in the west margin still run along the south margin
and up the 0/1 and 1/2 channels.

Global route
------------

Gcell edges over the adjusted capacity after the first global route and
after repair, with the tightest gcell region:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Edges (tracks) over
     - After repair
     - Tightest
   * - Second floorplan, pins on the west edge (before)
     - 927
     - not recorded
     - 214 % at the 0/1 channel mouth
   * - Pins split, top pins in the west margin
     - 165 (262)
     - 159 (261)
     - 134 % at (1296, 1195 um), the 0/1 channel mouth
   * - No cells in the 0/1 and 1/2 channels
     - 31 (32)
     - 28 (33)
     - 113 % at (29, 1210 um), the west margin's mouth
   * - No cells in the west margin
     - 7 (7)
     - 5 (5)
     - 102 % at (1195, 1354 um), beside the fault collectors
   * - Fault-collector regions 150 um up
     - 1 (1)
     - 1 (1)
     - 102 % at (1267, 1238 um), above the 0/1 channel mouth
   * - No cells within 30 um of the mouths
     - 7 (9)
     - 9 (9)
     - 104 % at (2520, 1238 um), the 2/3 channel's west end
   * - No cells in the 2/3 channel
     - 2 (2)
     - 1 (1)
     - 103 % at (58, 1195 um)
   * - Same, Metal3 adjustment 0.25
     - 1 (1)
     - 1 (1)
     - 101 % at (2448, 1238 um)
   * - Same, Metal3 adjustment 0.2
     - 0
     - 0
     - 103 % at (2448, 1238 um)
   * - Top clock pins on Metal5 and Metal4
     - 1 (1)
     - 1 (1)
     - 103 % at (1282, 1238 um), above the 0/1 channel mouth
   * - Same, no cells within 60 um of the mouths
     - 2 (2)
     - 1 (1)
     - 106 % at (2405, 1296 um)
   * - Same, fault-collector regions 200 um up (kept)
     - 0
     - 0
     - 104 % at (2448, 1238 um)

Every edge left over in the last rows had free tracks, at one track over in
the corridor just above a channel mouth. The last track was first taken by
holding back less of Metal3 at the top (0.2 instead of 0.3), where the
floorplan changes had already taken the overflow from 927 edges to one or
two. With the top's clock pins moved to the trunk layers one edge came back
above the 0/1 channel mouth, and lifting the fault-collector regions to
200 um cleared it. A result this close to the capacity moves with any change
of the placement.

Detailed route and finish
-------------------------

The top was first routed without the clock pin change, with the layout
scripts of commit f6c44cb (``make pfb_top-finish pfb_top-gds pfb_top-views
pfb_top-trunks``), and given to the sign-off command::

   signoff run signoff/pfb_top.toml --only placement,macros,grid,routing,antenna,parasitics,slack,electrical,clocks --out build/pd/so_top

The detailed route closed on its second iteration, the router's check,
the wiring check and the antenna check found nothing, and the flow's slack
at the slow corner was 0.351 ns for setup and 0.343 ns for hold. The first
sign-off run failed the electrical group on one net:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_reorder/_0439_/A_N 0.9878 ns (at most 0.9), u_reorder/g_bank[1].u_bank/_109_/A 0.9875 ns (at most 0.9)

The net is the SRAM wrappers' port disable, which an or2_2 drives to the two
reorder banks and the golden copy over 1.2 mm with 250 fF of wire. Test mode
holds it constant in both modes, so only the repair with the test controls
free sees it, and on extracted wires the flow read 0.85 ns, under the limit.
The repair after detailed routing now keeps the 10 % slew and load margin of
the repair on global routes, and put one buffer on that net. The partition's
layout did not change with it (same DEF). The second run passed every
group, at 0.549 ns of setup and 0.118 ns of hold slack, with 9 trunk
segments with violations, 4 of them where the root nets leave the Metal2 and
Metal3 clock pins.

The top's clock pins were then moved to Metal5 (``clk_samp``) and Metal4
(``clk_ring``) at double width, as the partition's, with the fault-collector
regions at 200 um (see the global route above). The third run, on that
layout, passed every group:

.. code-block:: text

   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   figures: die_area_um2=9.5038e+06 core_area_um2=9.3551e+06 cell_area_um2=2.4324e+05 wire_length_um=1.4757e+06 period_ns=7.407 setup_slack_ns=0.46578 hold_slack_ns=0.1017

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
   * - func, slow
     - 0.466 ns
     - 0.369 ns
   * - func, fast
     - 2.301 ns
     - 0.102 ns
   * - shift, slow
     - 2.659 ns
     - 0.369 ns
   * - shift, fast
     - 4.716 ns
     - 0.102 ns

The top has 11,856 placed cells with 243,240 um2 of cell area (65.9 % of
the core with the macros), 1,476 mm of signal wire and 95,900 vias. The
detailed route closed with no marker, and the wiring and antenna checks
found nothing. The slack figures rest on the partition's timing views, not
on flat timing. The trunk report counts 7 segments with violations on 126
trunk nets (556 pin stacks built): Metal4 and Metal5 tapers of up to 0.96 um
where the two root nets leave their pins, two single-width Metal5 pieces of
0.15 um on tree nets, and 2 on the net into the scrubber's clock gate, whose
CLK pin takes no via stack.

.. image:: img/pfb_top_routed.png

Not run here: drc and lvs of the GDS, and the function, equivalence and
structure groups of the sign-off.

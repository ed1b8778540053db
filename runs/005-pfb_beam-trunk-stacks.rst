Clock trunks at the tree's pins
===============================

The trunk report failed the routed partition on short segments where the
trunks drop onto the Metal1 pins of the tree's buffers: via landings and
jogs on Metal2 and Metal3, and single-width Metal4 tapers that the router
draws next to a pin. The report itself was not changed.

Fix
---

Before detailed routing, ``flow/trunk_pins.tcl`` draws a via stack on every
trunk pin of the tree's buffers and clock gates, as a wire of the trunk net:
a first via inside one of the pin's Metal1 shapes, on a crossing of the
Metal2 and Metal3 tracks, the kit's minimum-area vias up to Metal3, and a
0.96 um Metal4 stub at the trunk rule's width. The router keeps these wires
and joins the trunk to the stubs on Metal4 at double width. The tree's cells
are then fixed and left out of later repairs, so that the stacks stay on
their pins. The partition was rebuilt with it at commit 59eda4a (``make
pfb_beam-finish pfb_beam-gds pfb_beam-views pfb_beam-trunks``, four
threads), first in a scratch folder and then in the flow's own:

.. code-block:: text

   trunk pin stacks: 766 built, 3 pins without a place, such as u_fft/u_engine/u_clock_gate/u_cell/CLK
   trunk nets 117, segments with violations 11

.. list-table::
   :header-rows: 1

   * - Layer
     - Routed partition, Metal3 clock pins
     - Metal5 clock pins
     - Metal5 clock pins and pin stacks
   * - Metal2
     - 80
     - 90
     - 1
   * - Metal3
     - 129
     - 121
     - 3
   * - Metal4
     - 180
     - 164
     - 4
   * - Metal5
     - 5
     - 2
     - 3
   * - Total
     - 394
     - 377
     - 11

The router's check and the antenna check stay at 0, and the sign-off groups
pass on the partition with the stacks:

.. code-block:: text

   PASS  antenna, parasitics, electrical, slack, clocks, routing, power, ir
   figures: wire_length_um=1.3032e+06 power_mw=24.181 period_ns=7.407 setup_slack_ns=0.50742 hold_slack_ns=0.090033

At the top the same step built 556 stacks, and with the top's clock pins
also on Metal5 and Metal4 the report counts 7 segments with violations on
126 trunk nets (``006-pfb_top-route.rst``).

What remains
------------

.. list-table::
   :header-rows: 1

   * - Nets
     - Segments
     - Cause
   * - ``clk_samp``, ``clk_ring``
     - 2 Metal4 tapers of 0.96 um
     - The route drops from the Metal5 pin to Metal4 inside the pin and
       tapers there. A Metal5 stub drawn from the pin into the core was not
       kept: the router routed these two nets anew.
   * - ``clknet_leaf_0_clk_samp``, ``clknet_leaf_1_clk_samp``
     - 7 on Metal2 to Metal5, up to 0.93 um
     - They feed the clock gates of the FFT engine and the checksum units.
       The gate's CLK pin (0.31 x 0.44 um) holds no crossing of the Metal2
       and Metal3 tracks with room for a first via, so it gets no stack. A
       stack off the tracks there led the router to route the whole net
       anew, with more segments (12 in all).
   * - ``clknet_6_13__f_clk_samp``
     - 1 Metal5 taper of 0.14 um
     - A single-width piece where the route joins a stub.

The three clock gates' CLK pins and the port pins are what is left.
Clock gates placed on a site where a track crossing falls inside the pin
would take a stack, and so would the root nets if the root buffer stood
beside the clock pin; neither was tried.

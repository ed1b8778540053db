pfb_beam with the split pin plan
================================

The partition was rebuilt from the current RTL (commit 7846f1c, with
``make synth-beam``) through placement, clock tree, routing, GDS and views,
four threads, with the layout scripts of commit d24d482::

   make synth-beam
   make pfb_beam-detail_place pfb_beam-abstract pfb_beam-check
   make pfb_beam-finish pfb_beam-gds pfb_beam-views pfb_beam-trunks
   signoff run signoff/pfb_beam.toml --only parasitics,power,ir,slack,electrical,clocks,routing,antenna --out build/pd/so_beam

The synthesis and the layout up to the views took about three minutes.

Diode names
-----------

A full sign-off run of the routed partition before this one stopped power
and IR drop, and failed the parasitics check on 81 nets:

.. code-block:: text

   error run: the parasitics do not fit the layout (instance coef_addr\[0\]_diode:A not found)
   fail fast_1p32V_m40C: 81 of 29979 loaded nets have no or partial parasitics: coef_addr[0], coef_addr[1], ...

The antenna diode beside each input port, and the buffer that the clock tree
stage puts on an input that case analysis holds, were named after the port,
so their names carried the port's bus brackets (``coef_addr[0]_diode``,
``coef_data[26]_buffer7872``), which the parasitics and the netlist spell
differently. The flow now numbers the cells it inserts: ``input_diode_N``,
``input_buffer_N``, ``partition_load_diode_N`` at the top and
``clock_sinks_buffer_N``. The routed DEF has 86 ``input_diode_N``, 3
``input_buffer_N`` and no instance of the flow's own with a bracket in its
name.

Pin plan and clock pins
-----------------------

The pins now sit in the north-west corner on two edges, each edge an ordered
group, and the two clock pins are on Metal5 at double width (0.4 x 1.6 um):

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Pins, in order
   * - west, from south to north
     - y 963.14 to 1163.14 um, Metal3
     - ``in_*``, ``rst_samp_n``, ``out_*``, ``chk_*``, ``coef_*`` (113),
       and ``clk_samp`` at y 1013.04 um and ``clk_ring`` at y 1160.46 um
       on Metal5
   * - north, from west to east
     - x 20 to 100 um, Metal2
     - ``rst_ring_n``, ``ring_*``, ``scan_en``, ``test_mode``, ``scan_*`` (33)

The north group holds only the ring and scan pins because at the top the
north edges of partitions 2 and 3 both open into the west end of the 2/3
channel, beside the channel stream. With the coefficient pins there as well,
about 190 nets would cross the west end of that 49 um channel, which offers
187 horizontal tracks at the top's routing adjustments of this run.

The floorplan check now reads ``PIN_SIDES``, ``PIN_WEST_SPAN``,
``PIN_NORTH_SPAN`` and ``CLOCK_PIN_LAYER``. Its tests fail a west pin beyond
its span, a north pin beyond its span or on the west edge, a clock pin on
another layer, a missing ``PIN_SIDES`` and a top pin on the south edge below
a channel between partitions. The placed partition passes every check:

.. code-block:: text

   utilization  PASS  51.9 % of the free core (target 52 %, within 3 points)
   pin sides    PASS  148 pins on their edges
   chains       PASS  6 chains of 788, 789, 788, 789, 788, 320 flops

The placer and the router both take the Metal5 clock pins. The root nets now
leave the pins on Metal5 at double width, and the two single-width Metal4
tapers of 11.8 and 8.8 um at the old Metal3 clock pins are gone. A taper of
0.96 um stays where the route drops from the pin to Metal4
(``005-pfb_beam-trunk-stacks.rst``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Routed partition before
     - This run
   * - Die
     - 1177.92 x 1183.14 um
     - 1178.40 x 1183.14 um
   * - Setup slack, func, slow (sign-off)
     - 0.343 ns
     - 0.516 ns
   * - Hold slack, fast (sign-off)
     - 0.105 ns
     - 0.107 ns
   * - Parasitics
     - fail, 81 nets
     - pass
   * - Power, IR drop
     - not run (error)
     - 24.18 mW, 0.073 %
   * - Router markers, antenna
     - 0, 0
     - 0, 0
   * - Signal wire, vias
     - 1,303 mm
     - 1,303 mm, 218,765
   * - Trunk segments with violations
     - 394
     - 377

All eight sign-off groups passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: wire_length_um=1.3031e+06 power_mw=24.18 period_ns=7.407 setup_slack_ns=0.51592 hold_slack_ns=0.10669

Not run here: drc and lvs of the GDS, and the function, equivalence and
structure groups.

pfb_beam sign-off on the routed layout
======================================

The routed partition (``build/route/pfb_beam/9_final.def``, the placement of
the redone floorplan) was given to the sign-off command in two groups::

   signoff run signoff/pfb_beam.toml --only slack,electrical,clocks --out build/route/signoff_timing
   signoff run signoff/pfb_beam.toml --only placement,macros,grid,routing,antenna --out build/route/signoff_layout

The configuration then named the DEF as ``build/layout/pfb_beam/pfb_beam.def``,
which pointed at the routed DEF for these runs. It now names the routed DEF
and GDS directly.

First runs
----------

The first timing run could not read the DEF: the power grid's TopVia1 arrays
name the kit's via rule ``viaTop1Array``, which the flow platform's technology
LEF calls ``viagen56``. The configuration has since been set to read the kit's
technology and cell views, and a copy of the DEF with the rule renamed served
the timing runs in between.

On that copy, slack and clocks passed, and electrical failed:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 11 pins over; worst u_filter/u_delay_line/u_lane0/_107_/B 1.392 ns (at most 0.9)
   fail slew/shift/slow_1p08V_125C: 11 pins over; worst u_filter/u_delay_line/u_lane0/_107_/B 1.392 ns (at most 0.9)

The net is the SRAM wrappers' port disable, which scan_en and test_mode hold
constant in both modes. One one-times inverter drove five AND gates spread
over 440 um of the macro column. The flow's timer skips limits on nets held
constant, so no repair had touched it. The flow now repairs slew and load
limits with the test controls free and then reads the constraints again.

Final runs
----------

Both groups pass on the final DEF, whose clock ports keep the tree's root as
their buffer, read with the kit's views:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 91 s
   PASS  slack        39 of 39 items passed, 92 s
   PASS  clocks       16 of 16 items passed, 180 s
   figures: period_ns=7.407 setup_slack_ns=0.34255 hold_slack_ns=0.10508

   PASS  placement    3 of 3 items passed, 12 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  macros       7 of 7 items passed, 27 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  routing      6 of 6 items passed, 198 s

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
   * - func, slow
     - 0.343 ns
     - 0.314 ns
   * - func, typical
     - 3.390 ns
     - 0.212 ns
   * - func, fast
     - 4.166 ns
     - 0.105 ns
   * - shift, slow
     - 4.324 ns
     - 0.314 ns
   * - shift, typical
     - 5.057 ns
     - 0.212 ns
   * - shift, fast
     - 5.406 ns
     - 0.105 ns

Clock latency 1.35 ns at the slow corner, skew 0.24 ns, clock pin slew 73 ps
at the typical corner, port skew 0.10 ns. On the DEF before, with a port
buffer behind each clock root, the figures were 0.387 ns of setup and
0.128 ns of hold slack, 1.76 ns of latency and 0.12 ns of skew. The routing
group measured 1,303 mm of signal wire and noted that its checker held nets
with a non-default rule to the LEF's spacing rather than to the rule's.

Not run here: drc and lvs on the merged GDS, power and IR drop, and the
trunk report, which fails at the buffers' pins (see the routing record).

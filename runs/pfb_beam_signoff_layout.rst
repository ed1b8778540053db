pfb_beam sign-off on the routed layout
======================================

The routed partition (``build/route/pfb_beam/9_final.def``, the placement of
the redone floorplan) was given to the sign-off command in two groups::

   signoff run signoff/pfb_beam.toml --only slack,electrical,clocks --out build/route/signoff_timing
   signoff run signoff/pfb_beam.toml --only placement,macros,grid,routing,antenna --out build/route/signoff_layout

The configuration names the DEF as ``build/layout/pfb_beam/pfb_beam.def``,
which pointed at the routed DEF for these runs.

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

Both groups pass on the unchanged DEF with the kit's views:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 101 s
   PASS  slack        39 of 39 items passed, 101 s
   PASS  clocks       16 of 16 items passed, 200 s
   figures: period_ns=7.407 setup_slack_ns=0.3866 hold_slack_ns=0.12765

   PASS  placement    3 of 3 items passed, 15 s
   PASS  grid         7 of 7 items passed, 30 s
   PASS  macros       7 of 7 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 51 s
   PASS  routing      6 of 6 items passed, 216 s

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
   * - func, slow
     - 0.387 ns
     - 0.328 ns
   * - func, typical
     - 3.442 ns
     - 0.227 ns
   * - func, fast
     - 4.089 ns
     - 0.128 ns
   * - shift, slow
     - 4.368 ns
     - 0.328 ns
   * - shift, typical
     - 5.083 ns
     - 0.227 ns
   * - shift, fast
     - 5.417 ns
     - 0.128 ns

Clock latency 1.76 ns at the slow corner, skew 0.12 ns, clock pin slew 71 ps
at the typical corner, port skew 0.04 ns. The routing group measured
1,307 mm of signal wire and noted that its checker held nets with a
non-default rule to the LEF's spacing rather than to the rule's.

Not run here: drc and lvs on the merged GDS, power and IR drop, and the
trunk report, which fails at the buffers' pins (see the routing record).

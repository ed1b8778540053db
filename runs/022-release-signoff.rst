Release 1.2: sign-off and hand-off from a clean checkout
========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
1807303 with an empty build folder. It rebuilt both levels from synthesis
to GDS as released, applied ECO 1 to their routed databases, ran the
sign-off command at its release bars on all four configurations, the clock
trunk reports of the released and the ECO'd levels, the testbench as
released and as patched, the ECO's tests on release 1.1's RTL and the
project's own checks at both, and ended with all 16 steps passed in 70
minutes. The ECO'd DEFs of both levels are byte for byte those of the
record runs (``runs/021-eco1.rst``).

``make handoff`` then built the 44 hand-off views of the ECO'd levels from
that build folder in 4 minutes, in a clean clone of commit 2dc298c, and
``make integration-tables`` wrote the integration notes' tables from it;
the committed tables are that output. The release commit's own hand-off
would have taken the copied views from release 1.1's route folder, since
the ECO's make include, which names the ECO, comes after the hand-off's:
a trial hand-off in the working build stopped on a missing trunk report
under that folder. Commit 2dc298c sets the name where the hand-off reads
it and changes nothing that the release run built.

.. code-block:: text

   SIGNOFF PASS pfb_beam_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS pfb_beam: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS pfb_top_eco1: 33 passed; not applicable: rebuilt
   SIGNOFF PASS pfb_top: 32 passed; not applicable: frozen, rebuilt

   signoff: eco1-route-beam passed in 157 s
   signoff: signoff-beams passed in 1039 s
   signoff: eco1-route-top passed in 184 s
   signoff: signoff-tops passed in 1618 s
   signoff: eco1-trunks passed in 32 s
   signoff: eco1-on-release passed in 119 s
   signoff: own-checks passed in 246 s
   signoff: eco1-own-checks passed in 225 s
   16 passed, 0 failed

   trunk nets 133, violations 0 ... (pfb_beam after ECO 1)
   trunk nets 118, violations 0 ... partition landings 0 of 8 (pfb_top after ECO 1)
   FLAT TIMING PASS: func slow_1p08V_125C: setup 0.035 ns (total 0.000), hold 0.290 ns (total 0.000)
   FLAT TIMING PASS: func fast_1p32V_m40C: setup 2.603 ns (total 0.000), hold 0.095 ns (total 0.000)
   FLAT TIMING PASS: shift slow_1p08V_125C: setup 4.032 ns ..., test controls 2.355 ns (to scan_out[25])
   FLAT TIMING PASS: capture slow_1p08V_125C: setup 8.677 ns (total 0.000), hold 0.290 ns (total 0.000)
   cell budget PASS: 27890 cells against 27890 planned (+0.0 %, at most +2.0 %)
   cell budget PASS: 7519 cells against 7519 planned (+0.0 %, at most +2.0 %)
   pfb_top: floorplan and scan targets met

The ECO configurations pass their ``[frozen]`` tables (ports, pins, pin
order and outline of release 1.1's routed DEF), their size goals, the
record of ``runs/signoff.csv`` and the planted findings (one fault at the
partition, five at the top). Release 1.1's configurations pass on the
databases that the same run rebuilt from the frozen files.

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check)
     - ``pfb_beam_eco1``
     - goal
     - ``pfb_top_eco1``
     - goal
   * - cells added
     - 293
     - at most 500
     - 3,101
     - at most 5,500
   * - cells removed
     - 218
     - at most 440
     - 2,474
     - at most 5,000
   * - cells resized
     - 7
     - at most 100
     - 12
     - at most 500
   * - cells moved
     - 4
     - at most 50
     - 2
     - at most 200
   * - nets rerouted
     - 926
     - at most 1,250
     - 7,653
     - at most 9,700

Release 1.1 against release 1.2
-------------------------------

Both columns come from this run: release 1.1's configurations on the
rebuilt databases, and the ECO configurations. Setup is at the slow corner,
hold at the fast one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfb_beam`` 1.1
     - ``pfb_beam`` 1.2
     - ``pfb_top`` 1.1
     - ``pfb_top`` 1.2
   * - setup, func
     - +0.513 ns
     - +0.510 ns
     - +0.630 ns
     - +0.167 ns
   * - setup, shift
     - +4.676 ns
     - +4.642 ns
     - +2.643 ns
     - +2.626 ns
   * - setup, capture
     - +12.355 ns
     - +12.191 ns
     - +13.994 ns
     - +10.723 ns
   * - hold, every mode
     - +0.111 ns
     - +0.111 ns
     - +0.140 ns
     - +0.136 ns
   * - static IR drop
     - 0.055%
     - 0.055%
     - 0.127%
     - 0.127%
   * - power on the workload (top with its partitions)
     - 26.1 mW
     - 26.2 mW
     - 120.8 mW
     - 121.3 mW
   * - placed standard cells without fill
     - 33,589
     - 33,664
     - 11,941
     - 12,568
   * - clock slew
     - 132 ps
     - 132 ps
     - 141 ps
     - 141 ps
   * - trunk report violations
     - 0
     - 0
     - 0
     - 0

Flat timing across both levels, functional mode: setup +0.478 ns at
release 1.1 and +0.035 ns after ECO 1 (slow corner), hold +0.097 and
+0.095 ns (fast corner); shift +4.045 and +4.032 ns, test controls +2.649
and +2.355 ns; capture +8.797 and +8.677 ns. The top's functional setup
falls most, on the distributor's new repeat-window decode (from
``u_distributor/expected[0]`` to ``slot_data[2][2]``), and flat timing
leaves 35 ps; both pass.

Hand-off manifest
-----------------

.. code-block:: text

   run          runs/022-release-signoff
   commit       180730357efc800304e506ee446787db1d045bff (clean)
   hand-off     2dc298c3628bff4e9962e9305da886929c88e8df (clean)
   sign-off     SIGNOFF PASS pfb_beam_eco1: 32 passed; not applicable: rebuilt, levels
   sign-off     SIGNOFF PASS pfb_top_eco1: 33 passed; not applicable: rebuilt

   per level (pfb_beam, pfb_top): LEVEL.gds, LEVEL.lef, LEVEL.v, LEVEL.pg.v,
   LEVEL.trunks.txt, LEVEL.scan_chains.txt, grade.tcl, and for each corner
   (slow, typ, fast) LEVEL_CORNER.lib, LEVEL_CORNER.spef and
   LEVEL_MODE_CORNER.sdc for the modes func, shift and capture: 44 views

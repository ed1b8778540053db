Release 1.4: sign-off and hand-off from a clean checkout
========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
d7049c2 with an empty build folder. It rebuilt release 1.1's levels from
the frozen files, applied ECO 1, ECO 2 and ECO 3 in turn to their routed
databases, ran the sign-off command at its release bars on all eight
configurations, the clock trunk reports of every level, the testbench as
released and as patched by each ECO, each ECO's tests and checks on the
release before it, and the project's own checks at all four, and ended
with all 28 steps passed in 129 minutes. ``make handoff`` then built the
hand-off views of ECO 3's levels in the same clone, which is the release
commit itself, and ``make integration-tables`` wrote the integration notes'
tables from it; both were given ``RELEASE_RUN=runs/029-release-signoff``,
since the release commit still named release 1.3's run as the default, and
the committed tables are that output.

The partitions' four runs found no locked limits beside the clone to
compare with, so their ``lock`` check was not applicable; they were put
there before the tops' runs, whose ``lock`` passed. Every configuration's
``lock`` passes in the working build and in CI.

.. code-block:: text

   SIGNOFF PASS pfb_beam_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS pfb_beam: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS pfb_beam_eco2: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS pfb_beam_eco3: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS pfb_top_eco2: 33 passed; not applicable: rebuilt
   SIGNOFF PASS pfb_top_eco1: 33 passed; not applicable: rebuilt
   SIGNOFF PASS pfb_top: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS pfb_top_eco3: 33 passed; not applicable: rebuilt

   signoff: synth passed in 7 s
   signoff: layout-beam passed in 7 s
   signoff: route-beam passed in 104 s
   signoff: eco1-route-beam passed in 118 s
   signoff: eco2-route-beam passed in 228 s
   signoff: eco3-route-beam passed in 260 s
   signoff: signoff-beams passed in 1797 s
   signoff: layout-top passed in 3 s
   signoff: route-top passed in 94 s
   signoff: eco1-route-top passed in 147 s
   signoff: eco2-route-top passed in 348 s
   signoff: eco3-route-top passed in 398 s
   signoff: signoff-tops passed in 2459 s
   signoff: trunks passed in 20 s
   signoff: eco1-trunks passed in 19 s
   signoff: eco2-trunks passed in 21 s
   signoff: eco3-trunks passed in 21 s
   signoff: bench passed in 76 s
   signoff: eco1-bench passed in 78 s
   signoff: eco2-bench passed in 146 s
   signoff: eco3-bench passed in 131 s
   signoff: eco1-on-release passed in 85 s
   signoff: eco2-on-release passed in 160 s
   signoff: eco3-on-release passed in 153 s
   signoff: own-checks passed in 209 s
   signoff: eco1-own-checks passed in 218 s
   signoff: eco2-own-checks passed in 215 s
   signoff: eco3-own-checks passed in 194 s
   28 passed, 0 failed

   release 1.3: unit beam_ring failed, as it must
   release 1.3: bench test=registers failed, as it must
   release 1.3: bench test=reset_ring failed, as it must
   release 1.3: bench test=input_faults failed, as it must
   trunk nets 133, violations 0: segments 0, via pads 0, patches 0 ... (pfb_beam after ECO 3)
   trunk nets 118, violations 0: segments 0, via pads 0, patches 0, partition landings 0 of 8 (pfb_top after ECO 3)
   FLAT TIMING PASS: func slow_1p08V_125C: setup 0.365 ns (total 0.000), hold 0.291 ns (total 0.000), ...,
     required setup margin 0.300 ns
   FLAT TIMING PASS: func fast_1p32V_m40C: setup 2.621 ns (total 0.000), hold 0.096 ns (total 0.000)
   TRIPLICATE CHECK PASS: 79 bits, 0 bits sharing logic cells, 0 shared logic cells, 202 shared repeaters,
     least distance 78.3 um (bit collector mask[16])
   cell budget PASS: 28001 cells against 28001 planned (+0.0 %, at most +2.0 %)
   cell budget PASS: 9173 cells against 9173 planned (+0.0 %, at most +2.0 %)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfb_beam_eco2``
     - ``pfb_beam_eco3``
     - ``pfb_top_eco2``
     - ``pfb_top_eco3``
   * - setup, ``func`` slow corner (ns)
     - +0.499
     - +0.502
     - +0.475
     - +0.526
   * - hold, fast corner (ns)
     - +0.112
     - +0.112
     - +0.122
     - +0.129
   * - power on the workload (mW)
     - 26.3
     - 26.3
     - 122.4
     - 122.4
   * - static IR drop
     - 0.055%
     - 0.055%
     - 0.127%
     - 0.127%
   * - cells after synthesis
     - 28,007
     - 28,001
     - 9,160
     - 9,173
   * - cells added, removed, resized, moved by the ECO
     - 971, 676, 20, 6
     - 1,245, 1,206, 4, 1
     - 5,685, 3,229, 26, 42
     - 411, 423, 16, 5
   * - nets rerouted by the ECO
     - 2,615
     - 3,583
     - 11,132
     - 1,688

Every routed DEF of the run (release 1.1's, ECO 1's, ECO 2's and ECO 3's,
both levels) equals the working build's byte for byte; ECO 1's and ECO
2's there were made before the ECO stage gained the far-register move,
which only ECO 3 sets. The run's figures equal the working build's
records in ``runs/signoff.csv``.

Stage timing against sign-off
-----------------------------

``make eco3-check-correlation`` compares the ten worst functional setup
endpoints at the slow corner of each level. As after ECO 2, the partition's
stage is 19 to 33 ps optimistic on the coefficient SRAM's read paths and
53 and 68 ps pessimistic on a filter control address and
``u_filter/u_output/sum_q[29]``, and the top's stage 16 to 97 ps
pessimistic on the collector counts and the distributor's decodes; the
cause is the two extractions (``runs/025-eco2.rst``).

Not run
-------

The simulator's four-state run of ``registers`` (``make bench-poppy``) is
outside ``make signoff`` and was not rerun; it is a listed miss in the
README.

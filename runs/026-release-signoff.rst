Release 1.3: sign-off and hand-off from a clean checkout
========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
95be38c with an empty build folder. It rebuilt release 1.1's levels from
the frozen files, applied ECO 1 and then ECO 2 to their routed databases,
ran the sign-off command at its release bars on all six configurations,
the clock trunk reports of every level, the testbench as released and as
patched by each ECO, each ECO's tests and checks on the release before it,
and the project's own checks at all three, and ended with all 22 steps
passed in 113 minutes. ``make handoff`` then built the 44 hand-off
views of ECO 2's levels in the same clone, which is the release commit
itself, and ``make integration-tables`` wrote the integration notes'
tables from it; the committed tables are that output.

An earlier release run, of commit 20ad7b7, passed every step but one:
release 1.1's ``pfb_top`` failed its faults check, since the fault
``top_ring_pins_channel`` failed without the fault on a missing partition
netlist. The fault check leaves built files over 1 MB out of its copies of
the project once the project passes 3 GB, which the build with ECO 2 does.
Commit 95be38c lists the files that the layout faults read (``needs``),
and the faults check then passed 7 of 7 in that build. Nothing else
changed between the two runs.

.. code-block:: text

   SIGNOFF PASS pfb_beam_eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS pfb_beam: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS pfb_beam_eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS pfb_top_eco2: 33 passed; not applicable: rebuilt
   SIGNOFF PASS pfb_top_eco1: 33 passed; not applicable: rebuilt
   SIGNOFF PASS pfb_top: 32 passed; not applicable: frozen, rebuilt

   signoff: synth passed in 9 s
   signoff: layout-beam passed in 9 s
   signoff: route-beam passed in 152 s
   signoff: eco1-route-beam passed in 160 s
   signoff: eco2-route-beam passed in 319 s
   signoff: signoff-beams passed in 1641 s
   signoff: layout-top passed in 5 s
   signoff: route-top passed in 130 s
   signoff: eco1-route-top passed in 168 s
   signoff: eco2-route-top passed in 365 s
   signoff: signoff-tops passed in 2182 s
   signoff: trunks passed in 33 s
   signoff: eco1-trunks passed in 32 s
   signoff: eco2-trunks passed in 33 s
   signoff: bench passed in 112 s
   signoff: eco1-bench passed in 134 s
   signoff: eco2-bench passed in 200 s
   signoff: eco1-on-release passed in 111 s
   signoff: eco2-on-release passed in 250 s
   signoff: own-checks passed in 236 s
   signoff: eco1-own-checks passed in 242 s
   signoff: eco2-own-checks passed in 230 s
   22 passed, 0 failed

   trunk nets 133, violations 0: segments 0, via pads 0, patches 0 ... (pfb_beam after ECO 2)
   trunk nets 118, violations 0: segments 0, via pads 0, patches 0, partition landings 0 of 8 (pfb_top after ECO 2)
   FLAT TIMING PASS: func slow_1p08V_125C: setup 0.328 ns (total 0.000), hold 0.291 ns (total 0.000), ...,
     required setup margin 0.300 ns
   FLAT TIMING PASS: func fast_1p32V_m40C: setup 2.607 ns (total 0.000), hold 0.097 ns (total 0.000)
   FLAT TIMING PASS: shift slow_1p08V_125C: setup 3.899 ns ..., test controls 2.194 ns (to scan_out[25])
   FLAT TIMING PASS: capture slow_1p08V_125C: setup 8.582 ns (total 0.000), hold 0.291 ns (total 0.000)
   TRIPLICATE CHECK PASS: 79 bits, 0 bits sharing logic cells, 0 shared logic cells, 201 shared repeaters,
     least distance 78.3 um (bit collector mask[16])
   cell budget PASS: 28007 cells against 28007 planned (+0.0 %, at most +2.0 %)
   cell budget PASS: 9160 cells against 9160 planned (+0.0 %, at most +2.0 %)
   chains PASS 4 chains of 716, 698, 498, 559 flops (pfb_top after ECO 2)
   regions PASS 3 fault collector regions at least 50 um apart

Each ECO 2 configuration passes its ``[frozen]`` table (ports, pins, pin
order and outline of release 1.2's routed DEF), its size goals, the top's
setup goal of +0.40 ns, the record of ``runs/signoff.csv`` and its planted
findings (one at the partition, two at the top). The mutant draws of both
ECO 2 levels catch 26 of 30 and 17 of 20; the survivors in ECO 2's logic are
treated in ``runs/027-eco2-mutant-survivors.rst``.

ECO figures
-----------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check)
     - ``pfb_beam_eco2``
     - goal
     - ``pfb_top_eco2``
     - goal
   * - cells added
     - 971
     - at most 1,500
     - 5,685
     - at most 9,000
   * - cells removed
     - 676
     - at most 1,300
     - 3,229
     - at most 6,500
   * - cells resized
     - 20
     - at most 200
     - 26
     - at most 500
   * - cells moved
     - 6
     - at most 100
     - 42
     - at most 200
   * - nets rerouted
     - 2,615
     - at most 3,200
     - 11,132
     - at most 15,000

The edit script's own counts are in ``runs/025-eco2.rst``.

Release 1.2 against release 1.3
-------------------------------

Both columns come from this run: release 1.2's ECO 1 configurations on the
rebuilt databases, and the ECO 2 configurations. Setup is at the slow
corner, hold at the fast one. The scrub gap and the collector figures come
from the ECO 2 tests run on each release (``runs/024-eco2-findings.rst``
for release 1.2; for release 1.3 the triplicate check of this run and
``make eco2-unit-scrub_upset`` in the build of the first release run, from
the same sources).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfb_beam`` 1.2
     - ``pfb_beam`` 1.3
     - ``pfb_top`` 1.2
     - ``pfb_top`` 1.3
   * - setup, func
     - +0.510 ns
     - +0.499 ns
     - +0.167 ns
     - +0.475 ns
   * - setup, shift
     - +4.642 ns
     - +4.644 ns
     - +2.626 ns
     - +2.514 ns
   * - setup, capture
     - +12.191 ns
     - +12.201 ns
     - +10.723 ns
     - +10.404 ns
   * - hold, every mode
     - +0.111 ns
     - +0.112 ns
     - +0.136 ns
     - +0.122 ns
   * - static IR drop
     - 0.055%
     - 0.055%
     - 0.127%
     - 0.127%
   * - power on the workload (top with its partitions)
     - 26.2 mW
     - 26.3 mW
     - 121.3 mW
     - 122.4 mW
   * - placed standard cells without fill
     - 33,664
     - 33,959
     - 12,568
     - 15,024
   * - clock slew
     - 132 ps
     - 143 ps
     - 141 ps
     - 141 ps
   * - trunk report violations
     - 0
     - 0
     - 0
     - 0
   * - longest time between two rewrites of a word across one scrubber
       upset (unit test ``scrub_upset``)
     -
     -
     - 123.2 us (48 of 57 runs over 100 us)
     - 49.0 us (57 runs, none over)
   * - fault collector bits whose copies share logic cells, shared cells,
       least distance between copies
     -
     -
     - 77 of 77, 478 cells, 3.8 um
     - 0 of 79, 0 cells, 78.3 um

Flat timing across both levels, functional mode at the slow corner: setup
+0.035 ns after ECO 1 and +0.328 ns after ECO 2, against the required
+0.30 ns; hold at the fast corner +0.095 and +0.097 ns; shift +4.032 and
+3.899 ns, test controls +2.355 and +2.194 ns; capture +8.677 and
+8.582 ns. The top's functional setup is now bound by the collector count
(``u_collector1/count[9]``), no longer by the distributor's repeat window.

Stage timing against sign-off
-----------------------------

The ten worst functional setup endpoints at the slow corner of each level,
in the ECO 2 stage's own timing after routing and in sign-off's (``make
eco2-check-correlation``; slack in ns):

``pfb_beam``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off slack (ns)
     - Stage slack (ns)
     - Stage minus sign-off (ns)
   * - ``u_filter/u_coef_store/u_memory/rd_data[15]$_DFF_P_``
     - 0.499
     - 0.531
     - +0.031
   * - ``u_filter/u_coef_store/u_memory/rd_data[6]$_DFF_P_``
     - 0.513
     - 0.532
     - +0.019
   * - ``u_filter/u_coef_store/u_memory/rd_data[5]$_DFF_P_``
     - 0.516
     - 0.543
     - +0.027
   * - ``u_filter/u_coef_store/u_memory/rd_data[13]$_DFF_P_``
     - 0.525
     - 0.557
     - +0.031
   * - ``u_filter/u_coef_store/u_memory/rd_data[12]$_DFF_P_``
     - 0.526
     - 0.557
     - +0.031
   * - ``u_filter/u_coef_store/u_memory/rd_data[10]$_DFF_P_``
     - 0.531
     - 0.563
     - +0.032
   * - ``u_filter/u_coef_store/u_memory/rd_data[9]$_DFF_P_``
     - 0.536
     - 0.567
     - +0.031
   * - ``u_filter/u_coef_store/u_memory/rd_data[14]$_DFF_P_``
     - 0.543
     - 0.576
     - +0.033
   * - ``u_filter/u_output/sum_q[29]$_DFFE_PP_``
     - 0.545
     - 0.479
     - -0.066
   * - ``u_filter/u_coef_store/u_memory/rd_data[7]$_DFF_P_``
     - 0.551
     - 0.582
     - +0.031

``pfb_top``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off slack (ns)
     - Stage slack (ns)
     - Stage minus sign-off (ns)
   * - ``u_collector1/count[9]$_DFF_PN0_``
     - 0.475
     - 0.420
     - -0.055
   * - ``u_collector1/count[15]$_DFF_PN0_``
     - 0.503
     - 0.439
     - -0.064
   * - ``u_distributor/store_tags[2]$_DFF_PN0_``
     - 0.519
     - 0.469
     - -0.051
   * - ``u_distributor/handoff_tags[1]$_DFF_PN0_``
     - 0.521
     - 0.473
     - -0.048
   * - ``u_collector2/irq$_DFF_PN0_``
     - 0.521
     - 0.470
     - -0.052
   * - ``u_collector1/count[30]$_DFF_PN0_``
     - 0.525
     - 0.465
     - -0.060
   * - ``u_distributor/handoff_tags[3]$_DFF_PN0_``
     - 0.539
     - 0.480
     - -0.059
   * - ``u_collector1/count[31]$_DFF_PN0_``
     - 0.542
     - 0.483
     - -0.059
   * - ``u_collector0/count[15]$_DFF_PN0_``
     - 0.593
     - 0.503
     - -0.090
   * - ``u_reorder/g_bank[1].u_bank/rd_data[31]$_DFF_P_``
     - 0.623
     - 0.650
     - +0.027

The stage reads the same Liberty views, capacitance scale, derates and
uncertainty as sign-off, so what remains is the extraction. Sign-off
extracts with the kit's rules file and gives each cut of Via1 to Via4
20 ohm; the flow extracts with the flow platform's rules and the technology
LEF's cut resistances. Over all nets the flow's extraction has 3.9% more
capacitance than sign-off's in the partition and 1.7% more at the top, and
a fifth and a third of sign-off's resistance. To show that this alone
makes the differences, each level's routed database was timed in one
session with the functional constraints at the slow corner, once with the
stage's parasitics and once with sign-off's:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - with the stage's parasitics minus with sign-off's (ns)
     - stage minus sign-off in the table
   * - ``u_filter/u_coef_store/u_memory/rd_data[15]`` (partition)
     - +0.031
     - +0.031
   * - ``u_filter/u_output/sum_q[29]`` (partition)
     - -0.054
     - -0.066
   * - ``u_collector1/count[9]`` (top)
     - -0.026
     - -0.055
   * - ``u_collector0/count[15]`` (top)
     - -0.064
     - -0.090

The SRAM read paths climb through several vias to the macro's pins, so
sign-off's cut resistance makes them slower there. On the logic paths the
flow's larger capacitance makes each stage slower, by 2 to 10% of wire
capacitance on the collector count's data nets and about 12% on the top's
clock trunk nets, whose wires are drawn at double width. That session
leaves out some of sign-off's own settings, so its absolute slacks are not
sign-off's, and at the top it accounts for part of each difference only;
the rest was not traced.

Pictures
--------

.. image:: img/pfb_top_eco2.png
   :width: 600

.. image:: img/pfb_beam_eco2.png
   :width: 400

Each level after ECO 2 with ECO 2's new cells highlighted, drawn by ``make
eco2-pictures`` in the build of the first release run, whose DEFs of both
ECO 2 levels equal this run's byte for byte.

Hand-off manifest
-----------------

.. code-block:: text

   run          runs/026-release-signoff
   commit       95be38c8df3e532ed577fde1b8417a4bafecf50b (clean, /var/cache/pfb/release/r10)
   hand-off     95be38c8df3e532ed577fde1b8417a4bafecf50b (clean, /var/cache/pfb/release/r10)
   sign-off     SIGNOFF PASS pfb_beam_eco2: 32 passed; not applicable: rebuilt, levels
   sign-off     SIGNOFF PASS pfb_top_eco2: 33 passed; not applicable: rebuilt

   per level (pfb_beam, pfb_top): LEVEL.gds, LEVEL.lef, LEVEL.v, LEVEL.pg.v,
   LEVEL.trunks.txt, LEVEL.scan_chains.txt, grade.tcl, and for each corner
   (slow, typ, fast) LEVEL_CORNER.lib, LEVEL_CORNER.spef and
   LEVEL_MODE_CORNER.sdc for the modes func, shift and capture: 44 views

   pfb_beam/pfb_beam.gds                   42820292  31da10f965d43956cb8e97f33f63e2effdd2ec9238c085e72e2f265077e2c977
   pfb_beam/pfb_beam.v                      7386325  9a91ae9e0201b364e45da2e0dc5cf505ef1f6d88443b5cb4600e95a5d66a7c29
   pfb_top/pfb_top.gds                     85174462  8423cfcf6a93dc2188f32a6020abb687048211131d4fba3f28e2d72e9c4dccbe
   pfb_top/pfb_top.v                        2110843  1b837f08dca4fa7aa965ed90d1d73da0321502af9188a0e0b7f9af596332ac21

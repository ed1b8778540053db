First placement of both levels
==============================

Both levels were placed again from the first synthesis with one weighted
checksum, with the layout scripts of commit 9857df6, four threads and the
committed functional constraints::

   make BUILD=build/layout/synth_run synth-beam synth-top
   make pfb_top-detail_place pfb_beam-check pfb_top-check \
     BEAM_NETLIST=build/layout/synth_run/synth/pfb_beam/pfb_beam.v \
     TOP_NETLIST=build/layout/synth_run/synth/pfb_top/pfb_top.v

The synthesis went to a folder of the layout's own because ``make
synth-beam`` first stopped with no source files: the design files
``designs/pfb_beam.json`` and ``design.json`` were not yet in the checkout.
The netlists have 24,597 cells (4,260 registers) for the partition and 7,265
cells (2,371 registers) for the top. Once the design files were committed,
``make synth-beam synth-top`` gave the same netlists byte for byte, and
``make pfb_beam-check pfb_top-check`` from them repeated every figure below.

Partition
---------

.. image:: img/pfb_beam_placed.png

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die
     - 1177.92 x 1183.14 um (1.394 mm2)
   * - Core
     - 1157.76 x 1160.46 um
   * - Standard cells, scan flops at their swapped size
     - 456,764 um2
   * - SRAM column with halos
     - 722.83 x 637.88 um
   * - Band 0 (frame memory and delay line 1)
     - y 652.84 to 1011.94 um, 359.10 um high
   * - Band 1 (coefficients and delay line 0)
     - y 169.00 to 327.76 um, 158.76 um high
   * - West column
     - x 10 to 445 um, full height
   * - Pins
     - 148, west edge, y 903.14 to 1163.14 um

The band heights now follow the area of the units that face each band's
SRAM pins: 105,502 um2 for the frame memory's and delay line 1's registers,
the butterfly, the skid buffer and lane 1, and 47,494 um2 for the
coefficients' and delay line 0's registers and lane 0. Each band's own units
fill 41 % of it, and both bands are over the 100 um minimum.

Utilization is standard-cell area over the free area (core less macros and
halos), with each cell counted in the region that holds its centre:

.. list-table::
   :header-rows: 1

   * - Region
     - First placement
     - After detailed placement and repair
   * - Whole core
     - 51.9 % (target 52 %)
     - 55.4 %
   * - West column
     - 51.5 %
     - 53.8 %
   * - Band 0
     - 51.7 %
     - 56.4 %
   * - Band 1
     - 54.1 %
     - 61.0 %

.. image:: img/pfb_beam_density.png

At first placement no 50 um bin is over 90 % full and the fullest is at
72 %. After repair one bin is over 90 %, in the strip below the coefficient
SRAM's pins:

.. code-block:: text

   bins of 50 um over 90 % full: 1 of 339
     95 % at x 910 y 311 um
     90 % at x 660 y 311 um

Top
---

.. image:: img/pfb_top_placed.png

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die
     - 3775.68 x 2517.12 um (9.504 mm2), 3:2
   * - Core
     - 3755.52 x 2491.02 um
   * - Partitions
     - ``u_beam0`` to ``u_beam2`` R0 at y 49.14 um and x 71.04, 1298.88 and
       2526.72 um; ``u_beam3`` MX at x 2526.72, y 1281.42 um
   * - Channels
     - 49.92 um between the south partitions, 49.14 um below partition 3
   * - Keep-out
     - x 1158.6 to 1358.6 um, y 1578.1 to 1778.1 um
   * - Corridor
     - 345.8 um from the south partitions to the keep-out
   * - Standard cells after repair
     - 224,038 um2, 10,332 cells

The channels were 40 um in the run before. They are now at the 50 um limit
and on the site grid, because the top's global route overflowed at their
north ends and the 40 um channel left partitions 1 to 3 off the top's
track grid. With partition 3 at its new place, the TopMetal2 straps at an
offset of 20 um crossed the ends of its TopMetal1 straps, and 23 vias were
left out. The offset is now 10 um, and the power grid has every via.

Timing
------

Slow corner with the grade, ideal clocks, parasitics estimated from the
placement, after setup repair. The top's figures rest on the partition's
timing model written from its placed database, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS
     - TNS
     - Worst path
   * - ``pfb_beam``
     - +0.574 ns
     - 0
     - coefficient SRAM to its output register
   * - ``pfb_top``, constraints as committed
     - -5.972 ns
     - -10.467 ns
     - ``scan_in[26]`` to its first flop, timed on clk_samp
   * - ``pfb_top``, scan bit 26 on clk_ring
     - +0.124 ns
     - 0
     - ``scan_out[0]`` from partition 0

Both levels are within the placed-timing budget (WNS of -0.37 ns or better)
once the top's constraints time scan bits 26 and 27 on clk_ring. The two
failing top endpoints are the scan port budgets of chain 26, which the
committed constraints take as a clk_samp chain.

Scan chains
-----------

Every chain now ends on a flop with an asynchronous reset that is not a
synchronizer stage. Before, partition chains 0 and 3 ended on
``u_fft/u_engine/u_butterfly/difference_ac_q[4]`` and
``u_filter/u_lane0/u_multiply_i/high_product[7]`` and top chain 27 on
``u_scrubber.coef_data[60]``, none of them reset:

.. list-table::
   :header-rows: 1

   * - Four-state reset check of the placed netlists
     - Checks with a control output unknown
   * - Chains of the run before
     - 777 of 777 (``scan_out`` bits 0, 3, 6, 9, 12, 15, 18, 21, 27)
   * - This run
     - 0 of 777

.. list-table::
   :header-rows: 1

   * - ``pfb_top`` bits
     - Level
     - Clock
     - Flops each
   * - 0 to 4, 6 to 10, 12 to 16, 18 to 22
     - partitions 0 to 3, chains 0 to 4
     - clk_samp
     - 788 or 789
   * - 5, 11, 17, 23
     - partitions 0 to 3, chain 5
     - clk_ring
     - 318
   * - 24, 25
     - top
     - clk_samp
     - 690, 689
   * - 26, 27
     - top
     - clk_ring
     - 496, 496

Each level's chains, with clock, length, first and last flop, are in
``build/layout/<level>/reports/scan_chains.txt``, which the scan shift
simulation compares with the chains it traces.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets, ``pfb_beam``
     - pass
   * - Floorplan and scan targets, ``pfb_top``
     - pass
   * - Scan shift, ``pfb_beam`` (6 chains, 4,260 flops)
     - pass
   * - Scan shift, ``pfb_top`` (28 chains, 19,411 flops)
     - pass
   * - Four-state reset check, placed netlists
     - pass

Not run
-------

Clock tree, routing, hold, the scan shift mode's timing, the early sign-off
run, the equivalence check of the placed netlist, the power grid and IR drop,
and DRC were not run on these databases.

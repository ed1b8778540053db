First synthesis of both levels
==============================

Both levels were synthesized at full size from commit 258ac75 at the slow
corner (1.08 V, 125 C) with the grade applied, four threads and the
functional constraints, and each netlist was proved equal to its RTL::

   make synth equivalence
   make BUILD=build/study/checksumsN synth-beam pfb_beam_PARAMETERS=NUM_CHECKSUMS=N    (N = 1, 2, 3)
   signoff run signoff/pfb_beam.toml --early build/synth/pfb_beam/pfb_beam.v --out build/early/pfb_beam
   signoff run signoff/pfb_top.toml --early build/synth/pfb_top/pfb_top.v --out build/early/pfb_top

The partition was synthesized as its own level. At the top it is a black
box with no timing view, so the top's figures leave out the four
partitions. Synthesis took 12 s of CPU for the partition and 3 s for the
top.

Partition cells
---------------

Counts are of the netlist with ``NUM_CHECKSUMS`` = 1, by instance. Logic
cells leave out buffers and tie cells. The SRAM wrappers' output registers
are counted with their unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Logic cells
     - Registers
   * - Input queue and filter control
     - ``u_filter/u_control``
     - 932
     - 887
     - 274
   * - Delay line (2 SRAMs)
     - ``u_filter/u_delay_line``
     - 239
     - 154
     - 75
   * - Coefficients and their crossing (1 SRAM)
     - ``u_filter/u_coef_store``
     - 279
     - 227
     - 121
   * - MAC lane 0
     - ``u_filter/u_lane0``
     - 2,592
     - 2,542
     - 248
   * - MAC lane 1
     - ``u_filter/u_lane1``
     - 2,512
     - 2,473
     - 244
   * - Branch output, rounding and saturation
     - ``u_filter/u_output``
     - 577
     - 554
     - 87
   * - Ring node and clk_ring registers
     - ``u_filter/u_registers``
     - 1,070
     - 980
     - 275
   * - clk_samp registers, counters and their crossings
     - ``u_filter/u_registers_samp``
     - 917
     - 864
     - 303
   * - Reset synchronizers (4)
     - ``u_filter/u_reset_*``
     - 8
     - 8
     - 8
   * - FFT engine (1 SRAM)
     - ``u_fft/u_engine``
     - 8,798
     - 8,557
     - 1,620
   * - of which the complex multiplier
     - ``u_fft/u_engine/u_multiplier``
     - 5,100
     - 5,043
     - 412
   * - of which the butterfly
     - ``u_fft/u_engine/u_butterfly``
     - 1,527
     - 1,496
     - 176
   * - of which the skid buffer
     - ``u_fft/u_engine/u_skid``
     - 667
     - 667
     - 645
   * - Energy check
     - ``u_fft/u_energy``
     - 3,793
     - 3,692
     - 545
   * - Checksum 1 (on the FFT multiplier)
     - ``u_fft/g_checksum[0].u_checksum``
     - 1,928
     - 1,897
     - 318
   * - FFT core glue (verdict, injection, output registers)
     - ``u_fft``
     - 1,014
     - 953
     - 144
   * - Wiring between the units
     - ``u_filter``, ``u_fft``, ``pfb_beam``
     - 50
     - 30
     - 0
   * - Partition
     - ``pfb_beam``
     - 24,709
     - 23,818
     - 4,262

Synthesis counts the four SRAM macros as cells too (24,713). The area is
789,266 um2, of which 404,199 um2 are standard cells and the rest the four
macros.

Weighted checksums
------------------

Checksum 1 shares the FFT's complex multiplier in stage 3, while every
further checksum brings its own multiplier of about 5,000 cells:

.. list-table::
   :header-rows: 1

   * - ``NUM_CHECKSUMS``
     - Checksum units
     - Partition cells
     - Registers
     - Area (um2)
     - Timing estimate after layout
   * - 1
     - 1,928
     - 24,713
     - 4,262
     - 789,266
     - met, 0.16 ns to spare
   * - 2
     - 1,875 + 6,544
     - 31,640
     - 5,020
     - 885,528
     - met, 0.08 ns to spare
   * - 3
     - 1,891 + 6,521 + 6,703
     - 38,662
     - 5,778
     - 983,269
     - met, 0.20 ns to spare

One checksum is nearest the planned 18,000 cells per partition and is the
setting in the RTL. Even so the partition is 37% over the plan: the two MAC
lanes (5,100 cells), the FFT's complex multiplier (5,100) and the energy
check's three squarers (1,900) cost what the review found for an IHP cell
library without adder cells. The sign-off limit of the partition is 36,000
cells, and 24,713 is within it.

Top cells
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - Distributor
     - 598
     - 225
   * - Corridor pipes, 4 x (to and from the partition), input faults
     - 568
     - 568
   * - Reorder buffer (2 SRAMs)
     - 692
     - 247
   * - Scrubber and golden copy (1 SRAM)
     - 2,913
     - 652
   * - Ring node and top registers
     - 1,137
     - 234
   * - Fault collector, 3 copies
     - 225
     - 225
   * - Fault mask and status transfers
     - 655
     - 205
   * - Synchronizers, voting and glue
     - 470
     - 15
   * - Top
     - 7,258
     - 2,371

The top is 7,265 cells with its three macros, against a plan of 12,000, and
its area is 502,866 um2 without the partitions.

Timing
------

Slow corner with the grade (cell derate 1.134 late, 0.95 early), ideal
clocks. The estimate after layout counts the buffers and wires that
placement adds; the slack before repair is the netlist as written, with
wires by fan-out and no buffering of wide nets:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate after layout
     - WNS before repair
     - TNS before repair
     - Failing endpoints before repair
   * - ``pfb_beam``
     - met, 0.16 ns to spare
     - -1.312 ns
     - -79.70 ns
     - 152
   * - ``pfb_top``
     - met, 0.74 ns to spare
     - -0.070 ns
     - -0.21 ns
     - 3

The partition's worst paths before repair:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Unit
     - Slack
   * - ``u_fft/u_energy/latched_energy[0]``
     - ``u_fft/u_energy/lower_bound[39]``
     - energy check, E_in minus the tolerance
     - -1.312 ns
   * - ``u_filter/u_registers_samp/tol_checksum[4]``
     - ``u_fft/g_checksum[0].u_checksum/lower_bound_q[32]``
     - checksum 1, bound from the tolerance
     - -1.170 ns
   * - ``u_filter/u_lane0/operand_coef[9]``
     - ``u_filter/u_lane0/u_multiply_q/high_product[18]``
     - MAC lane 0 product
     - about -1.0 ns
   * - ``u_fft/u_engine/u_multiplier/held_q[3]``
     - ``u_fft/u_engine/u_multiplier/real_high[23]``
     - FFT complex multiplier (latest path of the estimate)
     - about -0.9 ns

The worst path ends in a four-input NOR driving nine loads with a slew of
1.2 ns, which placement buffers. The first placement of the partition, from
a synthesis with the same settings a few RTL commits earlier (24,597
cells), met the clock with +0.574 ns (run record of the first placement),
so no path was returned to the RTL. The top's three failing endpoints are
the voted fault counters (``u_collector*/count[31]``), 70 ps short before
repair. The energy and checksum
bound registers are loaded every clock although the bounds are needed only
at the end of stage 3; they are the first place to gain time if routing
takes the margin.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Time
   * - ``pfb_beam``
     - equivalent (exit 0), 4 macros compared at their pins
     - 11 s
   * - ``pfb_top``
     - equivalent (exit 0), 7 boxes (3 SRAMs, 4 partitions) compared at their pins
     - 4 s

Both proofs list both clocks, with the control rule off, ``scan_en`` held
at 0 and ``scan_out`` taken off both sides. They take the RTL's unknown
values as free: ``skid_buffer.sv`` can read its 20-entry array past the end
(``head_data``), which gives x in simulation and any value in the netlist.
A first proof failed at the delay line's address, because the RTL of the
sample queue changed between the synthesis and the reference; both now come
from one checkout.

Early sign-off
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - lock
     - sdc
     - constrained
     - exceptions
     - Verdict
   * - ``pfb_beam``
     - pass
     - 23 of 23
     - 19 of 19
     - 3 of 3
     - PARTIAL
   * - ``pfb_top``
     - pass
     - 23 of 23
     - 12 of 12
     - 3 of 3
     - PARTIAL

At the top the partitions have no Liberty yet, so their paths were not
judged, and the scan outputs have no driver before stitching.

Not run
-------

Hold was not timed (synthesis times setup only). The crossing and structure
checks, gate-level simulation and all layout checks were not run on these
netlists. The top was timed without the partitions' timing model.

ECO 3 on release 1.3's routed databases
=======================================

ECO 3 applies the patches in ``eco/eco3`` after ECO 1's and ECO 2's to a
copy of the frozen sources, synthesizes both levels of the copy, and edits
ECO 2's routed database of each level (``make eco3-route-beam
eco3-route-top``, ``flow/eco3.mk``). It mends three faults at the ports of
release 1.3 (DR-46, DR-68 to DR-70): a read cut at a ring node damaged the
cutting packet's header, the clk_ring copies of clk_samp counters read 0 in
the first packet after ``rst_ring_n``, and a rotation closed early within 48
rotations of ``rst_samp_n`` left the partitions that had started a clock
behind the others.

The RTL changes are small: two conditions in ``ring_node``, the reset of
the copies and their handshakes (``beam_filter``, ``beam_registers``,
``pfb_top``), and in ``filter_control`` a schedule that takes every
hand-over after the fill, with a flag that keeps the slot sequences ahead of
the first frame off the lanes. Synthesis gives 28,001 cells in the
partition (six fewer than ECO 2's) and 9,173 at the top (13 more).

Tests
-----

The testbench may hold twelve runs, so the new checks are parts of
existing runs, each after a restart of both resets: ``ring_cut`` in
``registers``, ``ring_reset_copies`` in ``reset_ring`` and
``early_rotation`` in ``input_faults``, with the model's new case
``early_rotation``. Unit test ``beam_ring`` runs the cut and first-read
cases on ``pfb_beam`` alone. ``make eco3-on-release`` applies the test
patches to release 1.3's sources; each of the four fails there:

.. code-block:: text

   release 1.3: unit beam_ring failed, as it must
   ERROR ...: read cut after 2 bytes: the packet 178 003 002 00f 05a 0a5 behind it left the node as 100 003 002 00f 05a 0a5
   release 1.3: bench test=registers failed, as it must
   release 1.3: bench test=reset_ring failed, as it must
   release 1.3: bench test=input_faults failed, as it must
     %Error: reorder_buffer.sv:219: Assertion failed in tb_pfb_top.dut.u_reorder: reorder_buffer: partitions 0110 write in one clock

At the top level only partition 0's copies fail on release 1.3 in
``ring_reset_copies``: partitions 1 to 3 see the read's header later and
have refreshed their copies by then. ``beam_ring`` covers every partition's
case. The first-header reads rely on the synchronizers releasing after the
fourth edge, as simulation gives; a read one edge later passes on release
1.3 as well. ``early_rotation`` closes rotation 20 early; the other
positions of the finding (6, 8, 23 to 38) are not run.

The sign-off command's mutant draw of the ECO 3 partition moved with the
edited text of ``beam_filter``: a stuck test-mode bypass of the partition's
clk_ring view of ``rst_samp_n`` (number 14) survived, and the draw stood at
25 of 30 against 26. That bypass now clears the counter copies in test
mode, and ``test_reset`` was given a part that counts frames in test mode
with every beam muted by a golden write and reads ``FRAME_COUNT`` while
``rst_samp_n`` is low, at six phases of the copy handshake. It fails with
the mutant written by hand into a copy of the sources
(``partition 0 FRAME_COUNT reads 00000005, expected 00000000``) and passes
without it. The partition's draw then passes at 26 of 30.

Layout trials
-------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Change that followed
   * - partition, ECO 2's settings
     - routed clean, stage setup +0.463 ns; sign-off ``clocks`` failed:
       ``slew/func/typ_1p20V_25C: 151.96 ps (at most 150),
       u_filter/u_control/line_wr_addr1[0]$_DFF_P_/CLK; 2 of 4505 pins
       over``
     - registers more than 300 um from their clock leaf buffer move to a
       near leaf (``ECO_FAR_SINKS``)
   * - top, every module of the patch as changed
     - 711 endpoints patched, 2,361 cells, routed clean, but ``TRIPLICATE
       CHECK FAIL: 79 bits, 1 bits sharing logic cells, 213 shared logic
       cells``
     - no collector net stands in for a routed one, as in ECO 2
   * - top, collector nets not reused
     - 2,993 cells; 9,502 routing violations left around (1,246, 1,419)
       to (1,288, 1,460) um, "more nets than tracks", and extraction
       stopped on 2,028 shorts
     - ``pfb_top`` is not a changed module of the leaf rule at the top
   * - top, final
     - 113 endpoints patched, 329 cells, routed clean
     -

The partition's two far registers hang 345 and 465 um from the buffer of
``clknet_leaf_98_clk_samp``, whose eight pins were full, as they did in
release 1.3, whose sign-off found them within the limit. The move takes every register of the
partition farther than 300 um from its leaf buffer to the nearest leaf of
its clock with a load to spare whose buffer stands within 150 um, or to a
copy of a near leaf's buffer beside it (``eco3_clkbuf_0`` and ``_1``):

.. code-block:: text

   clock: u_filter/u_delay_line/leaving_word\[10\]$_DFFE_PP_ from clknet_leaf_98_clk_samp to eco2_clkbuf_3_net
   clock: u_filter/u_control/line_wr_addr1\[0\]$_DFF_P_ from clknet_leaf_98_clk_samp to eco3_clkbuf_0_net
   clock: u_filter/u_lane1/operand_i\[5\]$_DFF_P_ from clknet_leaf_212_clk_samp to eco3_clkbuf_1_net
   clock: u_filter/u_lane1/operand_i\[2\]$_DFF_P_ from clknet_leaf_212_clk_samp to eco3_clkbuf_1_net
   clock: u_filter/u_control/line_rd_en1$_DFF_PN0_ from clknet_leaf_212_clk_samp to eco3_clkbuf_0_net
   clock: u_filter/u_registers/u_done_sync/stage1\[4\]$_DFF_PN0_ from clknet_leaf_38_clk_ring to clknet_leaf_35_clk_ring
   clock: u_filter/u_coef_store/address_ring\[3\]$_DFF_P_ from clknet_leaf_38_clk_ring to clknet_leaf_35_clk_ring

Neither ECO 1 nor ECO 2 sets the move, so their stages are unchanged.

At the top, ``pfb_top``'s own change is the reset connection of the fault
registers' transfer. Counted as a changed module, it made every endpoint
whose cone passes the top's own glue logic and was mapped differently this
time a candidate, and the exhaustive proof could not settle the wide ones:
594 endpoints of the unchanged scrubber, 24 of the distributor and the
three collector copies' interrupts were rebuilt. The reset connection reads
other leaves than before, so random vectors show it without that rule.

Edits
-----

.. list-table::
   :header-rows: 1

   * - Figure (edit script and stage)
     - ``pfb_beam``
     - ``pfb_top``
   * - endpoints patched
     - 509
     - 113
   * - cells copied from the new synthesis
     - 1,134
     - 329
   * - registers added
     - 1 (``sequence_real``)
     - 0
   * - routed nets reused, each proved equal by enumeration
     - 165
     - 40
   * - cells created (with clock buffers and tie cells)
     - 1,137
     - 329
   * - cells swept
     - 1,205
     - 423
   * - registers moved to another clock leaf
     - 7
     - 0
   * - nets rerouted
     - 2,150
     - 816
   * - stage setup, ``func`` slow corner
     - +0.469 ns
     - +0.439 ns
   * - stage hold, ``func`` fast corner
     - +0.094 ns
     - +0.111 ns

Each edited netlist is proved equal to the patched RTL's synthesis right
after the stage (``pfb_beam_eco3_routed`` and ``pfb_top_eco3_routed``,
both EQUIVALENT). The new register joined the scan chain ahead of a flop on
its clock leaf. The triplicate check on the edited top:

.. code-block:: text

   TRIPLICATE CHECK PASS: 79 bits, 0 bits sharing logic cells, 0 shared logic cells, 202 shared repeaters,
     least distance 78.3 um (bit collector mask[16])

.. image:: img/pfb_top_eco3.png
   :width: 600

.. image:: img/pfb_beam_eco3.png
   :width: 400

The pictures show each level with ECO 3's new cells highlighted; at the
top they lie by the ring node and the fault registers' transfer, in the
partition by the filter control and the register block.

Sign-off record
---------------

The main figures in ``runs/signoff.csv`` for ``pfb_beam_eco3`` and
``pfb_top_eco3`` come from whole runs with ``--record`` in the working
build:

.. code-block:: text

   figures: ... power_mw=26.346 period_ns=7.407 setup_slack_ns=0.50181 hold_slack_ns=0.11246 ...
   SIGNOFF PASS pfb_beam_eco3: 31 passed; not applicable: rebuilt, levels, record

   figures: ... power_mw=122.41 period_ns=7.407 setup_slack_ns=0.52597 hold_slack_ns=0.12851 ...
   SIGNOFF FAIL pfb_top_eco3 (not signed off): 31 passed; failed: levels; not applicable: rebuilt, record
   PASS  levels       1 of 1 items passed, 5 s

The top's first run met the partition's report of a run before the
partition's mutant test was added, which had failed, so its ``levels``
check failed; run alone after the partition's whole run passed, it
passes. Both levels' size figures from sign-off's frozen check:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfb_beam_eco3``
     - goal
     - ``pfb_top_eco3``
     - goal
   * - cells added
     - 1,245
     - at most 2,300
     - 411
     - at most 700
   * - cells removed
     - 1,206
     - at most 2,400
     - 423
     - at most 900
   * - cells resized
     - 4
     - at most 200
     - 16
     - at most 200
   * - cells moved
     - 1
     - at most 100
     - 5
     - at most 100
   * - nets rerouted
     - 3,583
     - at most 4,300
     - 1,688
     - at most 3,400

The top's setup rose from +0.475 to +0.526 ns and its hold from +0.122 to
+0.129 ns; the partition's setup from +0.499 to +0.502 ns, its hold
unchanged at +0.112 ns. ECO 3's own checks in the working build (``make
eco3-own-checks``) passed 11 of 11, flat timing at +0.365 ns setup and
+0.096 ns hold in ``func``, and both levels' trunk reports show no
violation.

The release run (``runs/029-release-signoff.rst``) holds the runs of every
configuration from a clean checkout.

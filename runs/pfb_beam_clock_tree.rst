pfb_beam clock tree
===================

The tree was built on the detailed placement of 19 December 2026 (4,681
clk_samp sinks behind three clock gates, 318 clk_ring sinks) with clusters of
eight, a skew bound of 0.15 ns and a slew aim of 0.22 ns at the registers, and
then taken through global routing to judge it (``make -f flow/route.mk
pfb_beam-route``, four threads).

First tree
----------

With the buffers left to the tree builder, the root was a four-times buffer
315 um from the clk_samp pin, and the next level was a two-times buffer that
drove two 16-times buffers some 570 um apart. On global routes those trunk
nets reached the 0.50 ns clock slew limit, and the antenna repair put a diode
on the root trunk, which would have brought a Metal1 stub into a net that has
to stay on Metal4 and Metal5.

A bound of 150 um between tree buffers was tried next. It cut every wire but
made the tree 19 to 22 levels deep, and was dropped.

Fix
---

The root is a 16-times buffer and the tree uses only the four-, eight- and
16-times buffers (``CTS_ROOT_BUFFER``, ``CTS_BUFFERS``). The gate area of the
stronger inputs also keeps the long trunks within the antenna ratio, and the
global route then needed no diode on a clock net.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Levels
     - clk_samp latency (slow)
     - Skew
     - Worst register slew
   * - stock buffers
     - 736 + 52
     - 7 to 9
     - 2.18 to 2.30 ns
     - 119 ps
     - 170 ps
   * - 150 um bound
     - 845 + 80
     - 19 to 22
     - 3.06 to 3.12 ns
     - 61 ps
     - 128 ps
   * - strong buffers (kept)
     - 709 + 53
     - 6 to 8
     - 1.57 to 1.67 ns
     - 105 ps
     - 142 ps

Latency and skew are the tree builder's figures on placement estimates at
the slow corner. With derates the timer puts the clk_samp registers within
412 ps of each other and the clk_ring registers within 207 ps.

Timing after the tree, with the port budgets read again and setup and hold
repaired in both modes (383 hold buffers):

.. code-block:: text

   func_slow: setup worst 0.447 ns, total 0.000 ns; hold worst 0.190 ns, total 0.000 ns
   func_fast: setup worst 3.879 ns, total 0.000 ns; hold worst 0.049 ns, total 0.000 ns
   shift_slow: setup worst 4.476 ns, total 0.000 ns; hold worst 0.190 ns, total 0.000 ns
   shift_fast: setup worst 5.357 ns, total 0.000 ns; hold worst 0.049 ns, total 0.000 ns

Hold slacks include the flow's extra 0.1 ns at the SRAM clock pins.

On the redone placement (1,178 x 1,183 um) the tree first had 10 to 11 levels
on clk_samp and a latency of 1.83 to 1.92 ns. The new port buffering had put a
four-times buffer on each clock port as well, so every tree hung behind a weak
cell. The clock ports now keep the tree's root as their buffer:

.. list-table::
   :header-rows: 1

   * - Redone placement
     - Buffers
     - Levels
     - clk_samp latency (slow)
     - Skew
     - Worst register slew
   * - port buffer on the clocks
     - 615 + 57
     - 10 to 11
     - 1.83 to 1.92 ns
     - 86 ps
     - 141 ps
   * - root as the port buffer (kept)
     - 607 + 56
     - 5 to 7
     - 1.46 to 1.55 ns
     - 94 ps
     - 144 ps

.. image:: img/pfb_beam_clock.png

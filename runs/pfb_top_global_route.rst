pfb_top clock tree and global route
===================================

The top was taken from its detailed placement of 19 December 2026 through the
clock tree and into global routing (``make -f flow/route.mk pfb_top-route``),
with the routed partition's abstract and its slow, typical and fast timing
views. It was run twice: on the first floorplan, with 40 um channels between
the south partitions, and on the second, with 50 um channels.

Clock tree, first floorplan
---------------------------

The tree builder balanced the top's registers and SRAMs against the
partitions' own insertion delay of about 1.6 ns. clk_samp got 228 buffers in up
to 12 levels and clk_ring 180 buffers in up to 11. The timer puts the clk_samp
registers within 795 ps of each other and the clk_ring registers within
524 ps, derates included.

Setup in the functional mode fails on 110 endpoints, all of them crossings
between clk_samp and clk_ring that the top's constraints leave timed as
synchronous paths:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (slow)
   * - u_status_transfer.dest_data
     - 53
     - -3.9 ns
   * - u_config_transfer.dest_data
     - 43
     - -3.9 ns
   * - first stages of the ack, loaded, request and acknowledge synchronizers
     - 12
     - -4.0 ns
   * - u_scrubber.u_golden.rd_data[0] scan input, from scan_in[26]
     - 1
     - -6.8 ns
   * - scan_out (clk_ring chain, output budget on clk_samp)
     - 1
     - below 0

No path within one clock fails. Repair spent about 550 buffers on these
crossings, on top of about 300 from placement. Hold is met at both corners after 262 hold buffers, and the shift
mode meets setup by 12.6 ns.

Global route, first floorplan
-----------------------------

Global routing does not finish. With the adjustments of the partition (0.65,
0.5, 0.15) 447 nets must leave the area of the three south partitions across
351 tracks, and the route ends with 3,216 gcell edges over capacity. With 0.15
on every layer the 0/1 channel alone still needs 250 nets across 237 tracks,
and with no adjustment at all the mouth of that channel is at 280 % of what
detailed routing can fill. The router also dropped the double-width rule from
14 trunk nets in the crowded gcells.

The overflow sits at the north ends of the two channels between the south
partitions:

.. list-table::
   :header-rows: 1

   * - Region (100 um squares, lower left corner)
     - Gcell edges over capacity
     - Tracks over
   * - x 1300, y 1200 to 1300 (0/1 channel mouth)
     - 288
     - 1,660
   * - x 2600 to 2700, y 1200 to 1300 (1/2 channel mouth)
     - 167
     - 1,136
   * - x 1300 to 1400, y 1100 to 1300 (partition 1 pins)
     - 183
     - 361

Each partition brings about 150 pins within the top 280 um of its west edge,
and the 0/1 channel also carries the ring, fault and scan nets from the pins at
its south end up to the corridor. A 40 um channel offers about 83 tracks on
each vertical layer, so the two vertical layers of one channel cannot take one
partition's pins and those nets together.

Second floorplan
----------------

With 50 um channels the constraints had also gained their crossings, and
setup in the functional mode fails only at scan_out[0] to scan_out[2], by
0.09 to 0.11 ns on placement estimates: the partition's clock-to-output of
3.67 ns plus 2.4 mm of wire to the south pins, against a budget of 3.7 ns. The clock
tree has 231 and 192 buffers in up to 14 and 13 levels, since the top's
registers wait for the partitions' insertion delay.

Global routing still does not finish. With the partition's adjustments the
router finds 261 nets that must leave the area of partitions 0 and 1 across
228 tracks, and with less or no adjustment the overflow shrinks but stays:

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, above)
     - Gcell edges over capacity
     - Worst gcell
   * - 0.65, 0.5, 0.15
     - 2,235
     - 216 %
   * - 0.3, 0.3, 0.1 (now the top's setting)
     - 927
     - 214 %
   * - 0.15 on every layer
     - 758
     - 214 %
   * - none
     - 171
     - 214 %

The worst gcell is at (1296, 1195 um), where partition 1's pins meet the mouth
of the 0/1 channel, and the mouth of the 1/2 channel is next:

.. list-table::
   :header-rows: 1

   * - Region (100 um squares, lower left corner)
     - Gcell edges over capacity
     - Tracks over
   * - x 1200, y 1000 to 1200 (0/1 channel, partition 1's pins)
     - 229
     - 1,606
   * - x 2400 to 2500, y 1100 to 1200 (1/2 channel, partition 2's pins)
     - 123
     - 597

A 50 um channel offers about 104 tracks on each vertical layer. Partition 1
brings 148 pins into the 0/1 channel, and the 21 ring, fault and ring clock
and reset nets from the pins at its south end climb the same channel, so the
mouth needs about 170 of its 208 vertical tracks before any detour. The 1/2
channel carries partition 2's pins and the 58 scan and test nets in the same
way. The plan's pin placement leaves too few tracks at the channel mouths:
part of each partition's pins on its north edge next to the west corner, or
the ring and test pins elsewhere, would relieve them.

The top was not routed further.

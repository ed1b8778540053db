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
0.11 ns on placement estimates: the partition's clock-to-output of 3.67 ns
plus 2.4 mm of wire to the south pins, against a budget of 3.7 ns. The clock
tree has 231 and 192 buffers in up to 14 and 13 levels, since the top's
registers wait for the partitions' insertion delay.

Global routing still does not finish:

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, above)
     - Nets across the 0/1 channel's edge
     - Tracks
     - Gcell edges over capacity
     - Worst gcell
   * - 0.65, 0.5, 0.15
     - 261
     - 228
     - 2,235
     - 216 %
   * - 0.15 on every layer
     - over the tracks
     -
     - 758
     - 214 %
   * - none
     - over the tracks
     -
     - 171
     - 214 %

The worst gcell is at (1296, 1195 um), where partition 1's pins meet the mouth
of the 0/1 channel. About 148 of the 261 nets are partition 1's pins and
about 80 come from the ring, fault and scan pins at the channel's south end,
so the channel has to carry the length of the die for the test pins as well.
Moving the 58 scan and test pins out of the 0/1 channel (to the south end of
the west margin, say) would leave about 180 nets for the 228 tracks. The top
was not routed further.

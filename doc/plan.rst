Implementation plan
===================

Sistersville-PFB is closed on IHP SG13G2 in two levels. The partition
``pfb_beam`` holds one beam's filter bank, FFT and checkers with four SRAM
macros, and is hardened once and placed four times. The top ``pfb_top``
holds the distributor, the reorder buffer, the scrubber with the golden
copy, the triplicated fault collector and the register ring's first node,
with three SRAM macros. The function is specified in ``spec.rst`` and the
ports and registers in ``interface.rst``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Use
     - Macro
     - Count
   * - ``pfb_beam``
     - delay line, lanes 0 and 1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2 per partition
   * - ``pfb_beam``
     - coefficients
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1 per partition
   * - ``pfb_beam``
     - FFT frame memory
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1 per partition
   * - ``pfb_top``
     - reorder banks
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
   * - ``pfb_top``
     - golden coefficients
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1

The 19 macros sit behind wrappers (``sram_2p_256x32``,
``sram_1p_512x64``) that tie the BIST inputs off, tie ``A_DLY`` and
``B_DLY`` to 1, disable both ports while ``scan_en`` or ``test_mode`` is
high, and assert that the two ports never meet on one address in
functional mode. Scan shift therefore leaves memory contents alone, and
the golden copy must be loaded again after a test session.

Every SRAM output is registered by a flop with no logic in between. The
two-port macro's clock-to-output at the slow corner is 5.3 ns, or 6.0 ns
with the aging derate of 1.134, against the 7.19 ns left of the period
after uncertainty, so that flop is placed beside the macro's pins.

Clocking and modes
------------------

``clk_samp`` (7.407 ns) drives the datapath and ``clk_ring`` (40 ns,
asynchronous) the register ring, the registers, the scrubber and the
golden copy. Each level has a reset synchronizer for each domain. Clock
gates (``sg13g2_slgcp_1`` behind ``clock_gate``) stop the FFT engine, the
checksum units and the scrubber datapath when idle, and ``test_mode``
holds them open.

In ``shift`` both clocks run at 40 ns with ``scan_en`` and ``test_mode``
high. In ``capture`` ``scan_en`` is low and ``test_mode`` high, and each
40 ns capture cycle has one ``clk_samp`` pulse and one ``clk_ring`` pulse
20 ns after it, as the scan protocol of the interface specification gives.
Paths between the two clocks are therefore timed in capture as paths
between two clocks 20 ns apart, with their hold checks, and need no
exception. Both modes hold the resets high, and the resets are bounded as
in shift. Scan chains never mix clocks and hold at most 1,000 flops. A
partition has six chains (five on clk_samp, one on clk_ring); the top has
four of its own and passes the partitions' 24 through, so ``pfb_top`` has
28 scan inputs and outputs.

Reset test selection
~~~~~~~~~~~~~~~~~~~~

Each reset synchronizer (``reset_sync``) clears its domain from its fourth
stage in the functional mode and from the reset pin while ``test_mode`` is
high. Synthesis warned at both levels that this choice, which drives
asynchronous clears, was built of gates and could pulse when its select
and an arm change together. The choice is therefore an instantiated
``sg13g2_mux2_1`` (``u_test_select``: ``A0`` the fourth stage, ``A1`` the
reset pin, ``S`` ``test_mode``), which synthesis and layout keep. The
layout may give it another drive strength.

.. list-table::
   :header-rows: 1

   * - Level
     - Instance
     - Reset pin
     - Clock
     - Clear pins
   * - ``pfb_beam``
     - ``u_filter/u_reset_samp``
     - ``rst_samp_n``
     - clk_samp
     - 1,221
   * - ``pfb_beam``
     - ``u_filter/u_reset_ring``
     - ``rst_ring_n``
     - clk_ring
     - 175
   * - ``pfb_beam``
     - ``u_filter/u_reset_samp_ring``
     - ``rst_samp_n``
     - clk_ring
     - 101, through ``counts_rst_n``
   * - ``pfb_beam``
     - ``u_filter/u_reset_ring_samp``
     - ``rst_ring_n & ring_rst_n``
     - clk_samp
     - 75
   * - ``pfb_top``
     - ``u_reset_samp``
     - ``rst_samp_n``
     - clk_samp
     - 981
   * - ``pfb_top``
     - ``u_reset_ring``
     - ``rst_ring_n``
     - clk_ring
     - 406
   * - ``pfb_top``
     - ``u_reset_partition_view``
     - ``rst_samp_n``
     - clk_ring
     - none, the scrubber reads it as data

The cell is one complex gate followed by an inverter. Each arm's input
transistor lies in series with the select transistor that enables that arm,
in the pull-up as in the pull-down. While both arms are high, both arm
transistors of the pull-up are off, so no path can pull the internal node
the other way however the select and its internal complement overlap
during a change. The node floats for that overlap at most and the output
holds. The same holds with both arms low. A choice built of gates, such as
an AND-OR with an inverted select, drops for the inverter's delay when the
select changes with both arms high, which here is a clear pulse on every
register of the domain.

The scan protocol keeps the select away from a changing arm. ``test_mode``
changes only at test entry and exit, in a cycle without clock pulses and
with both reset pins low. At entry the clocks have run for eight clocks
of each with the pins low, so the fourth stage is low and both arms are
low. At exit ``scan_en`` falls first and the clocks run for two clocks of
each with the pins low, so the plain stages take the low second stage
through their functional inputs, not scan data, and both arms are again
low when ``test_mode`` falls. The reset pins are held high through scan
shift and capture, when the select does not change.

Synthesis still reports ten reset hazards in the partition, where two
ways from one signal meet at a clear, and none at the top. They come from the RTL and are the same as before this change.

- ``sync2.sv`` lines 8 and 11, ``beam_registers_samp.sv`` lines 24, 25
  and 31. These registers (the ``clk_samp`` copies of the enables and
  tolerances) are cleared by ``config_rst_n``, which ``test_mode`` reaches
  by two ways: the select of ``u_reset_ring_samp``, and the select of
  ``u_reset_ring`` through ``ring_rst_n`` and the AND with ``rst_ring_n``
  into the ``A1`` arm. Only ``test_mode`` changes, at entry and exit, and
  the second way never carries a change then. At entry and at exit
  ``rst_ring_n`` is low, so the AND holds the ``A1`` arm of
  ``u_reset_ring_samp`` low whatever ``ring_rst_n`` does, and its ``A0``
  arm is low as well. No pulse reaches these registers.
- ``beam_registers.sv`` lines 18 and 49 to 52 (``count_request``,
  ``frame_copy``, ``fail_copy``, ``sat_copy``, ``verdict_copy``). Their
  clear ``counts_rst_n`` is the AND of the fourth stages of
  ``u_reset_ring`` and ``u_reset_samp_ring``, which both turn on a clk_ring
  edge. Only opposite turns can pulse, in the functional mode, when one
  domain's reset releases on the same edge as the other's asserts. The AND
  is low before and after and may rise for a gate delay just after that
  edge. The registers are clk_ring registers already at their reset values,
  and none of them has a clock edge within that time, so they keep their
  values. In test mode both selects pass the pins, which are high, and
  ``counts_rst_n`` does not move.

Grade
-----

The 15-year grade is applied by ``constraints/grade.tcl`` over the
unmodified kit:

.. list-table::
   :header-rows: 1

   * - Item
     - Slow corner (1.08 V, 125 C)
     - Typical and fast corners
   * - Cell delay derate, late
     - 1.05 x 1.08 = 1.134
     - 1.05
   * - Cell delay derate, early
     - 0.95
     - 0.95
   * - Net delay derate
     - 0.95 / 1.05
     - 0.95 / 1.05
   * - Maximum transition
     - 0.9 ns data, 0.5 ns clock
     - 0.9 ns data, 0.5 ns clock
   * - Maximum fanout
     - 20
     - 20

Clock nets from the root to the last buffer level are routed on Metal4 and
Metal5 only, at double width and spacing. The trunk report lists every
trunk segment with its layer and width and fails on any segment elsewhere
or at single width. Hold is checked at the fast corner without the aging
derate.

Floorplan
---------

Top. The die is a 3:2 rectangle of three by two near-square tiles, one
tile for each partition. The partitions take the three south tiles and the
north-east tile; the north-west and north-middle tiles belong to the top.
The aging monitor's 200 x 200 um keep-out, centred a third in from the
west and north edges, falls on the boundary of those two tiles and has no
cells and no routing below TopMetal1. Channels between partitions are at
most 50 um wide.

A corridor of about 250 um runs west to east below the keep-out, between it
and the south partitions. It carries the sample buses from the distributor
at the west edge and the channel buses to the reorder buffer, with a
register stage at least every millimetre, and the clock trunks. The
reorder banks sit near the top region's south-east corner, beside the pins
of partitions 2 and 3, and the channel stream leaves through the channel
between partitions 2 and 3 to the east edge, registered beside the pins.
The golden copy and the scrubber sit in the north-west tile. The ring,
fault, scan and test pins are on the south edge in the west margin beside
partition 0, which is about 60 um wide, and no cells are placed in the
channels, the west margin or their mouths, so that their tracks are left to
the partitions' nets.
The three fault-collector copies are placed in separate regions at least
50 um apart.

Partitions 0 to 2 are placed R0, so their pins open into the north ends of
the west margin and of the 0/1 and 1/2 channels and onto the corridor.
Partition 3 is placed MX, so its pins sit at the south end of its west edge
and the west end of its south edge, facing the east end of the corridor.
Its south window and partition 2's north window face each other across the
west end of the 2/3 channel, beside the channel stream; no other channel
carries the pins of two partitions. The partition's outline is a whole
number of tracks (2,454 x 0.48 um by 2,817 x 0.42 um), so the mirrored pins
of partition 3 stay on the top's tracks.

Partition. The four macros stand in a column on the east side, in two
back-to-back pairs with their pins on horizontal edges, so that each logic
band between a pair sees two pin edges. From north to south: frame memory
(pins down), a band with the FFT butterfly, the skid buffer and lane 1,
delay line 1 (pins up), coefficients (pins down), a band with lane 0, and
delay line 0 (pins up). The bands hold only the logic that faces the SRAM
pins, and their height is set from the first synthesis. A logic column on
the west side runs the full height and holds the checkers, the input
register, the ring node, the crossing and the output registers.

The pins are in the partition's north-west corner. The sample bus, the
channel bus and the coefficient and verdict pins take the northern 200 um
of the west edge with ``clk_samp`` and ``rst_samp_n``, and the ring, scan
and test pins the western 80 um of the north edge with ``clk_ring`` and
``rst_ring_n``. The north edge faces the corridor. Placed on the west edge alone, one
partition's 148 pins and the top's ring and fault nets needed 261 tracks at
the mouth of the 0/1 channel, which has 228, and the top's global route
overflowed (``runs/pfb_top_global_route.rst``). The clock pins are on
Metal5 at double width, so the clock trunk leaves the pin at its own layer
and width. Metal5 beside each clock pin is blocked to the trunk's spacing of
0.42 um, and the partition's abstract, which otherwise covers every layer
that the partition uses, leaves the pin and that area open. The top's trunk
then lands on the pin at its own width and spacing. Partitions start at 52%
utilization: standard-cell area over the core less macros and halos.

Signals use Metal1 to Metal5.

Power
-----

The partition's grid runs on Metal5 (horizontal, crossing the SRAMs'
Metal4 supply pins) and TopMetal1 (vertical, the partition's supply pins).
The top adds TopMetal2 over the whole die and its own Metal5 and TopMetal1
grid for top cells; only TopMetal1 and TopMetal2 cross the keep-out. The
static IR-drop limit of 3% per rail is shared as 2.0% in the partition and
1.0% at the top, since the drops add.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Cells
     - ``pfb_beam`` 27,718 at ``NUM_CHECKSUMS`` = 1, ``pfb_top`` 7,250,
       after synthesis (``runs/015``)
   * - Utilization
     - partitions 52% at first placement
   * - Verdict
     - 12 clocks from a frame's last FFT output to ``fault_irq``:
       partition 6, top 5, spare 1
   * - Scrub pass
     - at most 50 us with ring traffic, limit 100 us
   * - Placed timing
     - within 5% of the period (WNS -0.37 ns or better) at the slow corner
       with scan, clock gates, derates and uncertainty, before routing

Cells. The first plan counted 18,000 cells for the partition at
``NUM_CHECKSUMS`` = 2. The library has no full-adder or half-adder cell, so
every adder is built of gates and each complex multiplier comes to 5,000 to
6,500 cells (DR-14). The first synthesis gave 24,713 cells at one checksum,
31,640 at two and 38,662 at three (``runs/001``), so ``NUM_CHECKSUMS`` is 1.
The checksum's input unit of DR-22 adds 2,835 cells, which brings the
partition to 27,718 (``runs/015``). The top needs 7,250 of its planned
12,000. The reset test selection cells later moved synthesis to 27,849 and
7,249 (``runs/019``), within the budget's 2%.

Verdict latency. The partition loads ``chk_valid`` at most 6 clocks after
a frame's last output, and the top loads ``fault_irq`` at most 5 clocks
after ``chk_valid``, so the verdict reaches the pin at most 11 clocks after
the frame's last FFT output, one inside the limit of 12. The bench measures
it (``FIGURE verdict_latency_cycles``).

Scrub pass. At each of the 256 addresses the scrubber needs two golden
reads and, overlapped with them, one coefficient handshake: a toggle
synchronized into clk_samp (two clocks of 7.4 ns), a write within a few
clk_samp clocks, and the acknowledge synchronized back (two clk_ring
clocks). About four clk_ring clocks per address give 1,024 clocks, or
41 us at 25 MHz.

Partition port budgets. The top launches ``in_*`` from the second stage of
its corridor pipe, at most one corridor stage (1 mm) from the partition's
pins, and captures ``out_*`` and ``chk_*`` in the first stage of its return
pipe, placed beside the pins. The partition's budgets follow from that
path at the slow corner with the grade:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the partition
     - Made up of
     - Left to the partition
   * - ``in_*``
     - input 2.5 ns
     - clock to output of the corridor flop 0.42 ns, 1 mm of buffered
       wire about 1.0 ns, clock skew between the levels 0.3 ns, 0.8 ns spare
     - 4.69 ns from pin to register
   * - ``out_*``, ``chk_*``, ``coef_ack``
     - output 1.5 ns
     - wire of up to 100 um 0.1 ns, setup of the capture flop 0.17 ns,
       clock skew 0.3 ns, 0.9 ns spare
     - 5.69 ns from clock to pin
   * - ``coef_*`` in, ``ring_*``
     - 16 ns, as the top's ring pins
     - up to 3 mm between the scrubber or the previous ring node and the
       pins, about 3 ns
     - 23 ns
   * - ``scan_*`` in shift and capture
     - 20 ns
     - the top's scan budget of 16 ns and up to 4 ns from the south edge to
       the partition's pins
     - 19 ns

``coef_ack`` is synchronized by the scrubber, so at the top it is bounded
as a crossing. The resets are bounded to 6 ns from the pins to the reset
synchronizers (20 ns in scan shift and capture, where the synchronizers
are bypassed and the pins drive every register). In the functional mode
and in shift, every path between ``clk_samp`` and ``clk_ring`` is bounded
to 6 ns, less than one ``clk_samp`` period, so that
the bits of a synchronized word and a handshake toggle arrive within one
``clk_samp`` clock of each other.

RTL freeze
----------

The RTL was first frozen at commit 7846f1c, after the partition's sign-off
from a clean checkout (``runs/007-pfb_beam-clean-signoff.rst``). A third
review of the plan then showed that the weighted checksum cannot see most
errors inside the FFT (DR-22) and that an asynchronously asserted reset can
write a valid word to a wrong SRAM address (DR-23). Their fixes change the
checksum's arithmetic, with a new input unit of about 2,800 cells, and every
reset synchronizer of both levels, which is beyond a patch on the frozen
database. The RTL was therefore reopened and frozen again at commit
25e157e; both levels were rebuilt from it. A later change to the RTL needs
a reason from a report, a review or a failing test, and is made as an ECO.

The RTL was reopened once more for the reset test selection above, because
synthesis reported the gate-built choice before the clears at both
levels. The change (commit c2a9c71) places the mux cell in
``reset_sync`` and touches no other module, and both levels are built from
it.

ECO 1 (release 1.2)
-------------------

A review of release 1.1 found five faults that need logic (DR-37 to
DR-41), and the review of this ECO's plan a sixth (DR-47): a scrub pass
that one upset can wedge or complete without all its words, a frame that a traffic
pause can build from two coefficient sets, a golden bank that is checked
before it was ever written, clk_samp tolerance copies that an upset
loosens until the next ring write, and a repeated beam-3 sample that
shifts every beam's frame grid. They are fixed as one ECO on release 1.1's
routed databases of both levels. The frozen RTL, tests and scripts stay as
they are, so that ``make`` still rebuilds release 1.1. No port of either
level changes.

The RTL and test changes are patches in ``eco/`` (``rtl.patch``,
``bench.patch``, ``unit.patch``), which make applies in that order to a
copy of ``rtl/``, ``tb/``, ``tests/``, ``model/`` and the design files
under ``build/eco1/src``. ``scripts/eco_design.py`` writes the copy's
design files for sign-off, and a copy of the testbench that opens the
patched case files from the project's root. The copy is synthesized with
the frozen synthesis script.

The edits on each routed database are found by ``scripts/eco_patch.py``.
It flattens the frozen and the new synthesis netlists and the routed
netlist, and simulates all three on the same 8,192 random values of their
leaves (register outputs, macro outputs and input ports, named alike in
all three). Half of the vectors set each leaf at random, and the other half
set the leaves mostly to 0 or mostly to 1, so that states which need many
leaves at once are reached. An endpoint (a register, macro or clock-gate
input, or an output port) takes the new netlist's logic cone if its values
differ, if its cone reads other leaves than before, or if only the new
netlist has it. Synthesis maps unchanged logic differently from run to
run, so an endpoint whose values agree but whose cone changed its shape
stays unpatched only if the cone holds no cell of a module whose RTL the
ECO changes, or if it reads at most 14 leaves and agrees on every
combination of them. The cone is copied into the database down to its leaves,
or to a routed net that carries the same 8,192 values, which the cone then
reuses. A net whose values are nearly all 0 or all 1 is never reused,
because a rare event such as a counter's last state reads 0 on every
random vector. Logic that no longer drives anything is swept. Vectors can
miss a difference (DR-50), so right after the ECO stage each edited level
is proved equal to its new synthesis, and make stops on a difference. The
equivalence and RTL checks of sign-off prove the final netlists again.

``flow/eco.tcl`` makes the edits on the database. Every new register is a
scan flop. It takes the nearest clock leaf of its clock with a load to
spare (the library allows a clock buffer eight loads), or a new leaf
buffer beside it, fed from the nearest leaf's parent, so that the new leaf
has as many buffers above it as the others. It joins the scan chain just
ahead of a near register on the same clock that is not a synchronizer's
second stage. The fill is taken out, the new cells are legalized into free
sites with every start cell held, limits are repaired on placement
estimates, and the touched nets are routed again by an incremental global
route and the detailed router. Setup and hold are repaired on extracted
wires, where a setup margin of 0.3 ns reaches only new paths, because the
released levels meet setup by more than 0.5 ns. The fill goes back, and
since the filler names follow their sites, the unchanged rows keep theirs.
The stage then writes the database, DEF, netlist, chain report, GDS and
timing views as the finish stage does.

Synthesis of the patched RTL gives 27,890 cells for the partition and
7,519 for the top (release 1.1: 27,849 and 7,249). The top's growth is the
scrubber's watchdog, word count and checked banks, flag 21 through the
three fault collectors and the transfers, and the distributor's repeat
window; the ECO's cell budget check holds both counts within 2% of these.

The ECO's sign-off configurations (``signoff/pfb_beam_eco1.toml`` and
``signoff/pfb_top_eco1.toml``) include the levels' locked limits, take
release 1.1's routed DEF as the start of a ``[frozen]`` table that keeps
ports, pins, pin order and outline, and bound the ECO's cells added,
removed and moved and nets rerouted. The top's ECO configuration times the
ECO'd partition through its views and reads its sign-off run.

ECO 3 (release 1.4)
-------------------

Simulation of release 1.3 at its ports found three faults (DR-68 to DR-70,
with DR-46): a read cut at a ring node damaged the cutting packet's header,
the clk_ring copies of clk_samp counters read 0 in the first packet after a
ring reset, and a partition that had not started its first frame took no
part in the issue schedule, so an early rotation could set the partitions'
output windows a clock apart. They are fixed as one ECO on release 1.3's
routed databases of both levels, in the manner of ECO 1 and ECO 2, with the
patches in ``eco/eco3`` applied after theirs. No port of either level
changes.

The edit script and stage are ECO 2's, with two settings of their own. At
the top ``pfb_top`` is not counted as a changed module, since its one
change there is the reset of the fault registers' transfer, whose new reset
reads other leaves and so is patched on the random vectors alone; counted,
it rebuilt every cone through the top's own glue and crowded the collector
copies' regions. In the partition a register more than 300 um from the
buffer of its clock leaf moves to a near leaf with a load to spare, or to a
copy of a near leaf's buffer, because two such pins broke the typical
clock slew limit once the routing around them changed. ECO 3's sign-off
configurations (``signoff/pfb_beam_eco3.toml`` and
``signoff/pfb_top_eco3.toml``) take ECO 2's routed DEFs as the start of
their ``[frozen]`` tables, keep the top's setup goal of +0.40 ns and bound
the ECO's size by its edit script. Synthesis of the patched RTL gives
28,001 cells for the partition and 9,173 for the top.

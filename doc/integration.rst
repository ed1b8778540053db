Integration notes
=================

``pfb_top`` is delivered as a hard block: one rectangle with its pins on
the west, east and south edges, its supply on TopMetal2 stripes over the
whole die, and a 200 x 200 um keep-out for the chip's aging monitor. It
contains the four partitions ``pfb_beam`` and 19 SRAM macros. The function
is given in the specification, and the ports, the register ring and its
register map in the interface specification.

Release 1.4 is release 1.3 with ECO 3, release 1.3 is release 1.2 with
ECO 2, and release 1.2 is release 1.1 with ECO 1, each a functional change
made on the routed databases of both levels (implementation plan, ECO 1).
Ports, pins, pin order and outline are unchanged. Every figure below that a
layout gives stands in a generated table under ``doc/tables/``, which names
its generator and run, here the release 1.4 run
``runs/029-release-signoff``; one command refreshes them all (see
Refreshing the tables).

Hand-off views
--------------

``make handoff`` runs after ``make signoff`` and copies the views of both
levels after ECO 3 (release 1.4) from that run into ``build/handoff/``
(``HANDOFF_DIR``), one folder for each level. The ECO stage writes them
from the ECO'd routed databases as the finish stage does for a built
level, and sign-off checks each ECO'd level in a configuration of its own
(``signoff/pfb_beam_eco3.toml`` and ``signoff/pfb_top_eco3.toml``).
``HANDOFF_ECO=eco2`` hands off release 1.3's levels, ``HANDOFF_ECO=eco1``
release 1.2's, and ``HANDOFF_ECO=`` with no value release 1.1's. The
hand-off builds no layout: a view that the run did not leave, or
an empty one, stops it with the file's name. The layout files and the
constraints must also match the SHA-256 that sign-off recorded for them in
the run, so a run cannot be handed off with constraints that have changed
since. ``MANIFEST.txt`` lists every file with its size and SHA-256, the
run's record and build folder, the commit that built the run and the one
that wrote the hand-off, each with the state of its checkout, and the
sign-off verdict of each configuration. The folder ``work/`` beside them
holds the logs of the hand-off's own checks and is not part of the
hand-off.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content and origin
   * - ``LEVEL.gds``
     - the GDS that sign-off checked, streamed from the routed DEF with the
       kit's cell and SRAM layouts (and in ``pfb_top`` the partition's GDS)
       merged in. The hand-off checks that every SRAM cell, and at the top
       ``pfb_beam``, has its drawn layout, and that the top's keep-out holds
       nothing below TopMetal1.
   * - ``LEVEL.lef``
     - abstract with pins and obstructions, written by the views stage
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the routed level, one corner a session (see Timing
       views)
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - routed netlist without and with the supply pins ``VDD`` and ``VSS``,
       written by OpenROAD from the routed DEF that sign-off checked. Fill
       cells are left out of both.
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's own extraction, with maximum RC at the slow corner,
       minimum RC at the fast corner and nominal RC at the typical one
   * - ``LEVEL_MODE_CORNER.sdc``, ``grade.tcl``
     - constraints of each mode (``func``, ``shift``, ``capture``) at each corner, with
       the aging grade beside them
   * - ``LEVEL.trunks.txt``
     - clock trunk report of the routed level
   * - ``LEVEL.scan_chains.txt``
     - scan chains as stitched in the layout, with the ECO's flops added

The top's LEF and Liberty serve the chip's own floorplan and timing. For
timing with the block flat, read the kit's cell and SRAM Liberty of one
corner and both netlists, link ``pfb_top``, and read the top's SPEF once and
the partition's SPEF once for each of ``u_beam0`` to ``u_beam3`` with
``read_spef -path``. The GDS of ``pfb_top`` already holds the partitions
and the SRAMs, so it replaces the abstract whole at stream-out.

The committed constraints (``constraints/LEVEL_MODE.sdc``) count the port
budgets from the mean clock arrival at the level's registers, which the
sign-off command's helper finds in the routed database when the
constraints are read. That helper belongs to the sign-off machine and is
not shipped. The hand-off therefore carries resolved constraints. For each
mode and corner, the register that the helper chose in the level's
sign-off run is taken from sign-off's record of the constraints as read,
and written into a copy of the constraints as ``-reference_pin``. The register can differ
between corners, so there is one file for each mode and corner. Each copy
sets ``::SIGNOFF_ROLE`` to its corner's role, which selects the derates of
``grade.tcl``, and sources ``grade.tcl`` from its own folder. A session on
the routed netlist and sign-off's parasitics then reads each copy alone, and
the hand-off fails unless every reference register is a register's clock
pin within 50 ps of its clock's mean arrival at that corner. The session
reads the means within a picosecond of sign-off's, but sign-off's helper
need not take the register nearest to the mean: at the top's slow corner
it took a clk_ring register 36.7 ps off it in the release 1.1 run.

Outline, keep-out and pins
--------------------------

The sample bus enters on the west edge into the distributor's input
registers, so that the down-converter can abut with its 2.6 ns input
budget. The channel stream leaves on the east edge from registers beside
the pins, for the switch across the die. The register ring, the fault
interrupt, the test controls and the scan ports are on the south edge, in
the west margin beside partition 0. ``clk_samp`` is on Metal5 and
``clk_ring`` on Metal4, each with a wider shape than the signal pins.

The keep-out holds no cells of the block and no metal below TopMetal1,
which the hand-off checks in the GDS. The block's TopMetal1 and TopMetal2
supply straps cross it. The LEF abstract obstructs every layer over the
outline but the keep-out on Metal1 to Metal5, where the chip places the
aging monitor, and a band of 10.08 um along the edges on TopMetal2 (see
Supplies). Signals use Metal1 to Metal5 inside the block and Metal2 to
Metal5 at the pins.

.. include:: tables/pins.rst

Supplies
--------

``VDD`` and ``VSS`` are pins on TopMetal2, the kit's top metal, in
horizontal stripes that run across the die (see Supply pins above). The
SRAMs' periphery and array supplies are tied to ``VDD`` inside the block.
There is no layer above the stripes, so the chip's grid must join them on
TopMetal2 at the west and east edges. The grid is drawn inside the core,
so the full-length stripes end 10.08 um short of the outline (see their
extent above). The abstract leaves that margin free on TopMetal2, and the
chip's straps run across it onto the stripes' ends. The IR-drop figures
assume that every stripe is held at the supply along its whole length.

The static drop is limited to 3% of the supply per rail. The block takes
the whole of it, from the TopMetal2 pins down: 2.0% in each
partition and 1.0% at the top, since the drops of the two levels add.
Nothing of the 3% is left for the chip's grid, whose drop up to the
TopMetal2 stripes the chip must budget on top of it. If the chip holds the
whole drop from its supply to the block's cells to 3% per rail, its grid
may take what the block leaves, which is 3% less the sum given below the
table. The power of ``pfb_top`` includes its four partitions.

.. include:: tables/supplies.rst

Clocks
------

``clk_samp`` runs at 7.407 ns (135 MHz) and ``clk_ring`` at 40 ns (25 MHz).
The two are asynchronous, and every path between them inside the block is
a synchronized crossing. The constraints carry a clock uncertainty of
0.22 ns for setup and 0.05 ns for hold on ``clk_samp``, and 1.0 ns and
0.05 ns on ``clk_ring``, on every path, the port paths included. In
``shift`` both clocks run at 40 ns and rise together. In ``capture`` they
run at 40 ns with ``clk_ring`` rising 20 ns after ``clk_samp``, and paths
between them are timed at those 20 ns (interface specification, Scan
protocol).

Each pin drives its own tree, which was built in the layout and reaches the
registers and SRAM clock pins of the top and, through each partition's clock
pin, the partition's own tree. The table gives the insertion delay from the
pin of ``pfb_top`` at each corner, measured on both netlists flat with
sign-off's parasitics and without the grade's derates.

The port budgets count from the mean insertion delay of the top's own
registers (the first row of each clock and corner), and assume that the
chip's registers at the other end of each port path are clocked at that
mean. The chip's tree should be balanced to it at every corner, because a
skew of those registers against the mean comes out of the chip's side of
the budget. The second table gives how far the block's own registers at the
ports lie from the mean.

.. include:: tables/clocks.rst

Port budgets
------------

Budgets are times outside the block, counted from a rising edge of the
port's clock at the mean insertion delay of the top's registers. An input
arrives at its pin no later than the maximum after the launching edge and
no earlier than the minimum. An output leaves the block early enough for
the chip to have the maximum before the capturing edge, and stays valid
until the minimum after it. Every input is timed with the drive of a
``sg13g2_buf_4`` and every output with a load of 20 fF, so a larger load
needs a buffer in the chip.

.. list-table:: Port budgets of ``pfb_top``
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - ``capture``
   * - ``samp_data``, ``samp_beam``, ``samp_valid``
     - ``clk_samp``
     - input 0.0 to 2.6 ns
     - input 0.0 to 2.6 ns
     - input 0.0 to 2.6 ns
   * - ``chan_data``, ``chan_tag``, ``chan_valid``
     - ``clk_samp``
     - output 0.0 to 3.7 ns
     - output 0.0 to 3.7 ns
     - output 0.0 to 3.7 ns
   * - ``fault_irq``
     - ``clk_samp``
     - output 0.0 to 3.3 ns
     - output 0.0 to 3.3 ns
     - output 0.0 to 3.3 ns
   * - ``ring_in_data``, ``ring_in_frame``
     - ``clk_ring``
     - input 0.0 to 16.0 ns
     - input 0.0 to 16.0 ns
     - input 0.0 to 16.0 ns
   * - ``ring_out_data``, ``ring_out_frame``
     - ``clk_ring``
     - output 0.0 to 16.0 ns
     - output 0.0 to 16.0 ns
     - output 0.0 to 16.0 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 4, 6 to 10, 12 to 16, 18 to 22,
       24 and 25
     - ``clk_samp``
     - input 0.0 to 2.6 ns; ``scan_out`` reads 0
     - input and output 0.0 to 16.0 ns
     - input 0.0 to 16.0 ns; ``scan_out`` reads 0
   * - ``scan_in``, ``scan_out`` bits 5, 11, 17, 23, 26 and 27
     - ``clk_ring``
     - input 0.0 to 16.0 ns; ``scan_out`` reads 0
     - input and output 0.0 to 16.0 ns
     - input 0.0 to 16.0 ns; ``scan_out`` reads 0
   * - ``rst_samp_n``, ``rst_ring_n``
     - none
     - at most 6.0 ns from the pin to every reset synchronizer, no hold
       check
     - at most 20.0 ns from the pin to every register, no hold check
     - at most 20.0 ns from the pin to every register, no hold check
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1
     - ``scan_en`` at 0, ``test_mode`` at 1

In ``shift`` and ``capture`` the functional ports keep their functional
budgets against a period of 40 ns. In ``capture`` the ``clk_ring`` budgets
count from its rising edge 20 ns into the cycle. The partitions' own budgets are derived in the
implementation plan and are met inside the block.

Resets
------

``rst_samp_n`` and ``rst_ring_n`` are active low and may be asserted at any
time, independently of each other and of either clock. Each is brought into
each clock domain of each level by a synchronizer of four flops, whose
first two stages are cleared by the pin. The figures below count the edges
of the domain's own clock.

.. list-table:: Reset requirements
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_samp_n`` (``clk_samp``)
     - ``rst_ring_n`` (``clk_ring``)
   * - Assertion
     - asynchronous, and the logic is reset after the second or third edge
       after the pin falls
     - the same
   * - Minimum low time
     - none at the pin beyond the flops' clear pulse. The clock must run
       until the reset has ended, and the logic is held in reset for at
       least one clock.
     - the same
   * - Release
     - the logic leaves reset after the fourth or fifth edge after the pin
       rises
     - the same
   * - First access
     - samples captured at the 288 clk_samp edges that follow the release
       are dropped; the first that can be taken is captured at the 289th,
       and taking starts from the first sample tagged 0
     - the first ring header after the release is served
   * - Outputs
     - ``chan_valid`` and ``fault_irq`` low within three clocks of the fall
     - ring nodes output zero bytes with the frame bit clear, and every
       beam is muted until a full scrub pass
   * - Kept
     - coefficient SRAMs, golden copy and ring registers
     - coefficient SRAMs, golden copy and the ``clk_samp`` datapath, whose
       copies of the enables and tolerances take their reset values

A source must not rely on the first or the last edge of either range. A
reset of one domain leaves the other running, and the coefficient handshake
recovers on its own, as the interface specification gives it.

After ``rst_ring_n`` the ring registers hold their reset values, so the
configuration is written again (Bring-up, step 3). The golden copy keeps
its data, but the scrubber's record of written banks is cleared, and a
standby bank counts as unwritten until one of its words is written again
or a beam selects it. Until then its errors are not seen. To have it
checked, software writes one of its words again with the value it holds.

Bring-up
~~~~~~~~

After power-up the coefficient SRAMs and the golden copy hold random data,
so every beam is muted and ``chan_valid`` stays low until the golden copy
is loaded and scrubbed into the partitions.

1. Start both clocks, assert ``rst_samp_n`` and ``rst_ring_n`` together,
   and release them. ``scan_en`` and ``test_mode`` stay low.
2. Write the golden copy through the ring. Set ``GOLD_ADDR`` to 0 and
   write ``GOLD_WDATA`` 512 times, 256 words for bank 0 and 256 for bank 1,
   whether bank 1 is used or not. The block computes the check bits, and
   ``SCRUB_STATUS[7:6]`` then reads 11.
3. Write the bank of each beam and the enable bit in ``SCRUB_CTRL``, and
   any tolerances, enables and fault mask that differ from their reset
   values.
4. Wait until ``SCRUB_STATUS`` shows every beam loaded (one pass, 42.3 us
   in the testbench's ``scrub`` run), then send samples.
5. Start the configuration read-back (see Configuration read-back).

The scrubber checks a bank only once the ring has written it since
``rst_ring_n``, or while scrubbing is enabled with a beam on that bank, so
an unused bank left with its power-up data raises no error. Bank 1 is
written all the same, because a standby bank that is checked shows its
own corruption in ``SCRUB_ERRORS``, ``DED_ADDR`` and flag 20 before a beam
is switched to it. Its 256 writes take 1,536 ring clocks (61.4 us) at each
bring-up, since a ``GOLD_WDATA`` write is one six-byte packet and the ring
moves a byte a clock. The logic that makes an unwritten bank harmless
costs two flops and a few gates. A fix by procedure alone would have cost
the same writes and would fail whenever a bring-up left them out.

Release 1.1 checks both banks always, so there bank 1 must be written. An
unwritten bank 1 gives double errors in every pass, ``fault_irq`` rises
again within a pass of every clear, ``DED_ADDR`` is overwritten, and
masking flag 20 to quiet it would hide a real double error in bank 0.

Operation
---------

A beam's bank is switched by writing its bit in ``SCRUB_CTRL``, and a
coefficient is changed by writing its golden word. A switch mutes the beam
from the start of the next pass, and a write into a bank in use mutes it at
once, until a pass has written all 256 of its words (interface
specification, Contention and ordering). A frame is emitted only if its
beam stayed loaded from the hand-over of its first sample to its first
output, so a frame that a pause of ``samp_valid`` holds across a mute is
dropped. Release 1.1 tested the mute only at those two points, and emitted
such a frame, filtered with both coefficient sets, when the beam was
loaded again before the samples resumed.

A stopped beam's slot is sent with ``samp_valid`` low. A tag 3 captured
one to three clocks after the tag 3 that closed a rotation is taken as a
repeat of beam 3, which is dropped and flags beam 3 alone. A tag 3 four or
more clocks after it is a rotation in which beams 0 to 2 stopped, and
gives them a zero sample and a flag. Release 1.1 took both as the second
case, so a repeated beam 3 sample flagged beams 0 to 2 and moved every
beam's frame grid by one sample until ``rst_samp_n``.

Faults
~~~~~~

``fault_irq`` is a level, high while any unmasked flag in ``FAULT_FLAGS``
is set. The handler reads ``FAULT_FLAGS``, writes back the bits it has
handled to clear them, and reads the partitions' counters where needed. A
golden double error (flag 20) means that the golden word at ``DED_ADDR``
must be written again. The partitions keep their last good word meanwhile.

ECO 1 added the register bits below. In release 1.1 they read 0, and
writes to bit 21 are ignored.

.. list-table:: Register bits added by ECO 1
   :header-rows: 1
   :widths: 24 12 64

   * - Register
     - Bits
     - Content
   * - ``SCRUB_STATUS`` (0x02)
     - [6], [7]
     - bank 0 and bank 1 checked, that is written by the ring since
       ``rst_ring_n`` or selected for a beam while scrubbing is enabled
   * - ``SCRUB_STATUS`` (0x02)
     - [15:8]
     - scrub passes abandoned since ``rst_ring_n``, saturating at 255;
       from release 1.3 scrub recoveries too
   * - ``FAULT_FLAGS`` (0x10)
     - [21]
     - scrub pass abandoned, from release 1.3 also a scrub recovery,
       cleared by writing 1
   * - ``FAULT_MASK`` (0x11)
     - [21]
     - 1 keeps flag 21 from ``fault_irq``

From release 1.3 on, flag 21 and ``SCRUB_STATUS[15:8]`` also count the
scrubber's recoveries: a word sent again after 32 ring clocks without
progress, a fetch restarted from the count of words handed over after a
word out of order, a queue overflow or a failed parity check, and a word
stepped back and sent again after a lane register failed its parity check.
One upset in the scrubber or in a partition's coefficient handshake causes
at most one. The pass goes on, and no beam becomes loaded by that pass,
so a beam waiting to be unmuted waits one pass more. A pass is abandoned
only when a word makes no progress after it has run 2,047 ring clocks. Across
one upset every coefficient word is still rewritten within 2,061 ring
clocks (82.4 us), against 1,543 (61.7 us) in normal operation, so the
handler only clears and records the flag. Flag 21 should stay unmasked,
because nothing else shows a lost or repeated word. If it is set again
before the passes-completed count in ``SCRUB_STATUS[31:16]`` has moved, no
pass is completing and the coefficient SRAMs are not being rewritten, which
the chip must treat as a failure of the block. In release 1.2 each of these
events abandoned the pass, and a word could wait 3,592 ring clocks
(143.7 us); in release 1.1 a pass stopped by such an upset never ended,
with ``SCRUB_STATUS[4]`` high, the pass count frozen and no flag.

From release 1.3 on, a partition's ``FRAME_COUNT``, ``FAIL_COUNT``,
``SAT_COUNT`` and ``LAST_VERDICT`` take only frames that started after its
coefficient SRAM had been written at every address in order since
``rst_samp_n``. After a sample reset they stay at 0 until that has happened
again, at most two scrub passes while scrubbing runs, though the frames are
filtered as before; a ring reset does not stop them. Software that reads
them for a rate takes its first reading after every beam shows loaded.

Configuration read-back
~~~~~~~~~~~~~~~~~~~~~~~

The configuration registers of both levels are single flops, and an upset
of one changes the block's behaviour without a flag. Software reads them
back and writes again every one that differs from the value it last
wrote. A read returns the clk_ring register. Upsets of the clk_samp copies
need no software. The tolerance copies are loaded again at every refresh
(10.24 us), and an upset of an enable copy lasts two clocks, because its
synchronizer samples the ring register in every clock.

.. list-table:: Registers read back
   :header-rows: 1
   :widths: 30 16 54

   * - Register
     - Level
     - Effect of an upset
   * - ``SCRUB_CTRL`` [0]
     - top
     - no pass starts after the one in progress
   * - ``SCRUB_CTRL`` [7:4]
     - top
     - the beam is muted for a pass and then loaded from the other bank
   * - ``FAULT_MASK``
     - top
     - a flag no longer raises ``fault_irq``
   * - ``GOLD_CHECK`` [31]
     - top
     - the next ``GOLD_WDATA`` writes take the raw check bits
   * - ``CHECK_ENABLE``
     - each partition
     - one class of check stops, or a stopped one runs
   * - ``TOL_ENERGY``, ``TOL_CHECKSUM``
     - each partition
     - a check is loosened or fails nearly every frame, from the next
       refresh

The requirements give no upset rate, so the interval follows from the
time limits that they do give. The frame verdict limit of 12 clocks is out
of reach of any read-back, since one ring read takes 11 ring clocks from
its first byte to the last byte of its answer, so an upset of
``FAULT_MASK``, ``CHECK_ENABLE`` or a tolerance changes verdicts until the
next read whatever the interval. The 100 us scrub limit sets it, through
the enable bit. When an upset clears the enable, the pass in progress
finishes and no other starts, so each word waits beyond the longest normal
gap of 1,543 ring clocks (specification, Checkers) for as long as the
upset stands, and one clock more for the next pass to start. Of the 2,500
ring clocks in 100 us, that leaves 956 (38.2 us) from the upset to the
write that restores the enable.

Software therefore reads each register of the table at least every 30 us
(750 ring clocks), and writes a differing value back within 5 us (125
clocks) of the answer. The answer is back 11 clocks after the read
starts, and a write to a top register takes effect 7 clocks after its
first byte, so the enable is set again at most 750 + 11 + 125 + 7 = 893
clocks after the upset, and every coefficient word is rewritten within
1,543 + 893 + 1 = 2,437 ring clocks (97.5 us). The 15 reads, three at the
top and three in each partition, take 90 of every 750 ring clocks.

A bank bit is taken at the start of the next pass, and the beam is loaded
from the other bank at the end of that pass, at least 1,030 clocks after
the upset, because a pass that loads a beam hands over all 256 words and
takes at least 1,029. The restoring write comes
before that, so the pass after it switches the beam back while it is
muted, and no frame filtered with the other bank is emitted.
``SCRUB_STATUS`` can show the beam loaded for one ring clock between the
two passes.

``GOLD_CHECK`` is also written to 0 before every golden-copy update that is
not meant to be raw. When ``FAULT_MASK`` reads wrong, ``FAULT_FLAGS`` is
read as well, and every flag that the intended mask leaves open is handled
as if ``fault_irq`` had risen. Release 1.1 loads the tolerance copies only
at a ring write, so there an upset of a copy stands until the next
tolerance write, and the read-back cannot see it. Software for release 1.1
therefore also writes one tolerance again in every sweep, which reloads
both copies.

Scan test
---------

The block has full scan with 28 chains, each on one clock and at most
1,000 flops long. The partitions' chains run through the top to pins of
their own (``pfb_top`` bits ``6 i`` to ``6 i + 5`` are partition ``i``'s
chains 0 to 5), and the top adds four chains.

.. list-table:: Test controls by mode
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - ``rst_samp_n``, ``rst_ring_n``
   * - functional
     - 0
     - 0
     - 7.407 ns and 40 ns
     - as the application needs
   * - scan shift
     - 1
     - 1
     - both 40 ns
     - held high
   * - scan capture
     - 0
     - 1
     - one pulse of each in a 40 ns cycle, ``clk_ring`` 20 ns after
       ``clk_samp``
     - held high

While ``test_mode`` is high the clock gates are held open, the reset
synchronizers are bypassed so that the reset pins drive every register,
and both ports of every SRAM are disabled, so shift and capture leave the
memory contents alone. Each ``scan_out`` port reads 0 while ``scan_en`` is
low. The chains end on flops with an asynchronous reset, so ``scan_out`` is
known after reset.

.. include:: tables/scan_chains.rst

ECO 1 put each new flop on a chain of its own clock: partition chain 5 went
from 324 to 332 flops, and the top's chains 24, 25 and 27 from 691, 690 and
498 to 701, 692 and 536 (20,383 flops in all, against 20,301). ECO 2 did the
same: partition chains 1, 2 and 3 went from 832, 831 and 832 to 835, 839 and 836 flops,
and the top's chains 24, 25 and 27 from 701, 692 and 536 to 716, 698 and
559 (20,487 flops in all). Six collector flops moved to chains near their
copy's region. ECO 3 added one flop to partition chain 3, from 836 to 837
(20,491 flops in all). Partition ``i``'s chains are on bits ``6 i`` to ``6 i + 5``
as before.

A test session follows the scan protocol of the interface specification.
``scan_en`` and ``test_mode`` change only in cycles without clock pulses,
one before and one after each capture cycle, and reach every pin within
30 ns. The session ends with ``scan_en`` low, both resets low and both
clocks running for two clocks of each before ``test_mode`` falls, so every
register leaves the session at its reset value. Then release the resets
with both clocks running and run the bring-up again from step 2. The
golden copy is loaded again after every test session, as the
implementation plan requires, and the ring registers return to their reset
values, so every configuration write is repeated too.

SRAMs
-----

.. include:: tables/srams.rst

The block assumes the following of its SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Assumption
   * - Views
     - the kit's LEF, GDS and Liberty of each macro, unchanged, with the
       slow view at 1.08 V and 125 C, typical at 1.20 V and 25 C, and fast
       at 1.32 V and -55 C beside the cells' fast corner at -40 C
   * - ``A_DLY``, ``B_DLY``
     - tied to 1 in the wrappers
   * - BIST pins
     - every ``*_BIST_*`` input tied to 0, so the macros' BIST is never
       selected. The block has no memory test of its own.
   * - Test
     - both ports disabled while ``scan_en`` or ``test_mode`` is high
   * - Ports
     - the two ports of a macro never meet on one address in the same
       clock in the functional mode, which each wrapper asserts in
       simulation
   * - Outputs
     - every read port is registered by a flop placed beside its pins,
       with no logic between
   * - Layout
     - the kit's layout is taken as right, and DRC and LVS treat the
       macros as black boxes and compare their pins

Timing views
------------

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - View
     - Corner
     - Parasitics
     - Models inside
   * - ``pfb_top`` and ``pfb_beam`` Liberty
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C, one
       corner a session
     - extracted by the views stage with the kit's nominal rules, and
       the capacitance taken at 1.12 times nominal for the slow view, 1.0
       for the typical and 0.88 for the fast, as sign-off's maximum and
       minimum RC extraction
     - the kit's cell and SRAM Liberty of that corner, and in ``pfb_top``
       the partition's own view of that corner
   * - SPEF
     - one file a corner
     - sign-off's extraction, maximum RC at slow, minimum at fast
     - none
   * - SDC
     - one file a mode and corner
     - reference registers that sign-off chose at that corner in the
       level's sign-off run
     - none

From release 1.2 on the ECO stage writes every view from the ECO'd
database of its level, and the top's views take the ECO'd partition's view
of the same corner. ECO 2's and ECO 3's stages write them with sign-off's
Liberty views of the standard cells and the single-port SRAM. The Liberty views are written from the functional constraints
without the driving cells. ``scan_en`` is left free, so that the views
hold the scan paths, and ``test_mode`` is held at 0, so that a reset pin's arcs end at
the reset synchronizers as in the functional mode. The reset pins' paths
through the test-mode bypass to every clear are not in the views; flat
timing of both levels covers them in shift and capture. Their constraints read the grade with the
corner's role. A Liberty view is an abstract of the level. The
top's own sign-off timing rests on the partitions' abstracts, so its
figures are estimates. The flat timing of both netlists with sign-off's
parasitics is the check of record for paths through the partitions. No
figure here rests on a typical-only SRAM model.

Sign-off coverage
-----------------

The sign-off command checks both ECO'd levels in the release run, each in
its own configuration with the locked limits of its level, and the
hand-off's manifest gives each configuration's verdict. It covers the
testbench on the RTL and the netlists, coverage and mutants,
equivalence, clock-domain crossings, setup and hold in all three modes at every
corner, clock slew and skew, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the power grid and static IR drop, DRC and
LVS. The project's own checks add the clock trunk report, scan shift
through every chain, a four-state reset check, flat timing across both
levels and the testbench figures.

.. include:: tables/trunks.rst

The following are left to the chip:

- Density and metal fill. Sign-off DRC ran without the density rules, and
  the block has no metal fill. The chip's fill and density checks must
  cover the block's area.
- The partition and the SRAMs are black boxes in the top's DRC and LVS
  decks. The partition was checked in its own run, and the SRAMs are the
  kit's.
- The IR drop is static, with the supply pins held ideal. Current density
  and dynamic drop were not judged.
- No rule deck checks the keep-out. It is kept by placement and routing
  blockages, and the hand-off checks that the GDS holds nothing below
  TopMetal1 there.

Known weaknesses of the block:

- The checksum's part of an error shrinks with the stages it passes. It
  always catches a stage 1 error above 4,930 LSB and a stage 2 error above
  1,232 LSB. Smaller ones are left to the energy check and can pass both.
  A stored FFT input word has no check of its own.
- The trunk report holds the trunks' wires, via pads and patches on Metal4
  and Metal5 to the double spacing from the metal of other nets, and
  measures each landing on a partition's clock pin against both the
  partition's abstract and its routed metal. It does not measure spacing
  between pieces of one trunk net.
- The testbench sees the mute state only through ``SCRUB_STATUS`` reads,
  so frames handed over within one read spacing and four clocks of a mute
  change are neither required nor forbidden.
- The scrubber keeps the last corrected word of each bank for its
  write-back. An upset of that bank's write-back valid flag writes the word
  again, which restores an old golden word if software has rewritten that
  address since. The old word is a valid codeword, so nothing flags it.
- An upset of a partition filter's sample queue pointers leaves the beam's
  samples offset until ``rst_samp_n``.

Refreshing the tables
---------------------

The tables under ``doc/tables/`` are written from a release run's build
folder by

.. code-block:: text

   make integration-tables BUILD=RELEASE/build HANDOFF_DIR=WORK RELEASE_RUN=runs/NNN-NAME

where ``RELEASE_RUN`` is the run's record, which every table names.
``HANDOFF_DIR`` takes the netlists and the clock measurements, so the
release folder itself is only read. ``make handoff`` takes the same
variables.

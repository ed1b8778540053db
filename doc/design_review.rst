Design review
=============

The plan was reviewed against the requirements before design work began,
its floorplan again after the pin plan changed (DR-16 to DR-21), the whole
plan a third time (DR-22 to DR-24), the new checksum and reset scheme that
followed from that review once more (DR-25 to DR-29), and the scan capture
mode with its protocol and the reset test selection cell (DR-30 to DR-36),
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Each finding below was shown
with a failing case, and the plan carries its fix. DR-37 to DR-46 come
from a review of release 1.1, which read the released design against the
requirements, the specification, the interface specification, the plan,
the integration notes and the RTL, and traced its cases by hand. These ten
are graded high, medium or low. The five that needed logic (DR-37 to
DR-41) were fixed as ECO 1 on release 1.1's routed databases (release
1.2), each with a test that fails on release 1.1's RTL. The rest were
settled in the documents, by a software procedure or as a weakness listed
in the README with its reason, and have no test of their own. DR-47 to
DR-51 come from a review of ECO 1's changed plan by a reviewer who had no
part in it, and keep that review's grades of serious or minor. DR-52 to
DR-59 come from a review of release 1.2 and were fixed as ECO 2 on release
1.2's routed databases (release 1.3), each with a test that fails on
release 1.2 or a check that fails on its levels; DR-54 and DR-60 were found
by the triplicate check and while writing ECO 2. DR-61 to DR-67 come from a
review of ECO 2's changed plan by a reviewer who had no part in it. DR-68 to
DR-70 were found in simulation of release 1.3 and were fixed, with DR-46, as
ECO 3 on release 1.3's routed databases (release 1.4), each with a bench run
that fails on release 1.3 and a fault planted in the sign-off configuration
of its ECO 3 level. A finding
is covered by a bench run (``tb_pfb_top`` with the named ``+test``), a
unit test (``tests/unit``), one of the project's own checks or a flow run
(``runs/``). Every serious finding up to DR-36, and each of DR-37 to
DR-41, is also planted as a fault (``tests/faults``, listed under
``[[fault]]`` in the sign-off configuration of its level, for DR-37 to
DR-41 that of its ECO'd level): a patch that brings its failing case back
in a copy of the project, which the named run or test must catch in every
sign-off run. DR-30 and DR-31 were faults of the scan protocol, not of the
design, and are held by the flat timing check of the test controls
instead.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Beam ``b`` arrives in bus clock ``4 s + b``, so frames starting at
       beam sample ``16 b`` start at clocks 0, 65, 130 and 195. Partition
       3's output window overlaps partition 0's next one for 3 clocks in
       256, and the reorder buffer's write port gets two words.
     - serious
     - The distributor gathers a rotation and hands all four samples over
       in one clock; every partition has the same register stages to and
       from the top.
     - ``workload`` and ``input_faults`` (gaps in ``samp_valid``), with the
       reorder buffer's collision assertion on; fault
       ``distributor_rotation`` fails ``workload``
   * - DR-02
     - Port B is busy with stage 2 writes for the butterfly latency ``D``
       past the 64 clocks of stage 2 reads, so ``16 + ceil(D/4)`` branch
       outputs arrive for a 16-entry skid buffer; one sample is lost in
       every frame.
     - serious
     - Skid buffer of ``16 + ceil(D/4)`` entries (20 planned) with an
       overflow assertion; the port schedule is given clock by clock in the
       specification.
     - ``workload`` with the overflow assertion on; fault
       ``skid_buffer_depth`` fails it
   * - DR-03
     - A full-scale branch output (I = Q = 32,767) rotated by ``W64^8``
       gives 46,340, which does not fit 16 bits; a strong carrier clips in
       every frame and trips the energy check.
     - serious
     - Branch outputs are rounded and limited to +-16,383 (one guard bit),
       and saturations are counted.
     - ``full_scale``; fault ``branch_output_limit`` fails it
   * - DR-04
     - ``E_in`` and ``x[m_j]`` of frame ``t`` are overwritten by frame
       ``t + 1``, whose first input arrives before frame ``t``'s verdict,
       so every compare fails.
     - minor
     - ``E_in`` and every ``x[m_j]`` are latched with parity at the frame's
       last input.
     - ``workload`` (every frame passes with all checks enabled)
   * - DR-05
     - Rounding leaves up to 10.8 LSB in a weighted checksum and about 2^23
       in the energy difference of fault-free full-scale traffic, so an
       exact compare flags nearly every frame.
     - minor
     - Separate energy and checksum tolerance registers, reset to values
       set from the reference model at full scale.
     - Model residual run (``model/README.rst``); ``workload`` and
       ``full_scale`` give no false verdict
   * - DR-06
     - Pipelined squares, a split accumulator and a wide compare need 7
       clocks from the last output to ``chk_valid``, over the partition's
       budget of 6.
     - minor
     - 40-bit accumulator closing in one clock, bounds precomputed during
       stage 3, one-clock compare; the count is in the specification.
     - ``faults`` prints ``FIGURE verdict_latency_cycles`` (at most 12 at
       the top pin)
   * - DR-07
     - A reset of clk_ring alone drops ``coef_req``, and the running
       partitions see a toggle and write address 0 with stale data in all
       beams. A reset of clk_samp alone makes ``coef_ack`` match
       ``coef_req``, so a word counts as written by logic in reset.
     - serious
     - Each side sees the other's synchronized reset, ignores toggles
       during it, takes the other's level as reference after release, and
       the scrubber sends the word again.
     - ``handshake`` (each reset alone at several handshake phases, then
       every coefficient checked through the filter output after one pass)
       and unit test ``coef_crossing``; fault ``scrubber_partition_reset``
       fails ``handshake``, and fault ``coef_ring_reset`` fails
       ``coef_crossing``, which counts the extra write, while ``handshake``
       passes with it because the rewritten word is the one held
   * - DR-08
     - A bank switch at scrub address 100 leaves a beam filtered with a
       mix of two banks for a whole pass, emitted as valid and passing
       every check.
     - serious
     - A switch, or a ring write to a bank in use, is latched at the start
       of the next pass; the beam's ``chan_valid`` and verdicts stay low
       until a full pass has written all 256 words.
     - ``bank_switch``: every emitted frame compared with a bit-exact
       channel model for the set in use at its hand-over; its second part
       rewrites the bank in use by ring writes (word 150 alone with the pass
       near address 100, then the whole bank) and fails on any frame of
       mixed coefficients; fault ``bank_switch_mid_pass`` fails it
   * - DR-09
     - A single tag error resynchronized all four beams, and a stopped
       beam (tags 0, 1, 3, 0, 1, 3) made every beam resynchronize every 3
       clocks, so no beam completed a frame.
     - serious
     - A missing or repeated sample gives only that beam a zero sample and
       an input fault flag, and frame alignment is never lost. A tag 3
       captured one to three clocks after the tag 3 that closed a rotation
       is a repeated beam 3 sample, which is dropped and flags beam 3 alone.
       A tag 3 four or more clocks after it is a rotation in which beams 0
       to 2 stopped (DR-41).
     - ``input_faults``; fault ``tag_error_resync`` fails it
   * - DR-10
     - In scan shift the flops on SRAM address and enables carry shift
       data, so memories are written at random and two-port collisions
       occur.
     - minor
     - The wrappers hold both ports disabled while ``scan_en`` or
       ``test_mode`` is 1; the collision assertion is qualified by
       functional mode.
     - Scan shift simulation through every chain, with the wrapper
       assertions on
   * - DR-11
     - A ring write to golden address ``a`` that lands between the
       scrubber's read and its corrected write-back is overwritten by the
       old word.
     - minor
     - A ring write to the pending write-back address cancels the
       write-back.
     - ``scrub``
   * - DR-12
     - The plan read as if a golden word with a double error were still
       sent to the partitions.
     - minor
     - A double error skips both the write-back and the partition write
       and records the address.
     - ``scrub``
   * - DR-13
     - In a 1.0 mm partition each band between macros is 226 x 703 um, 26%
       of the standard-cell area, but lane 1, the FFT and every checker were
       placed there: 101% to 121% local utilization.
     - serious
     - Bands hold only what faces the SRAM pins; checkers go to the west
       column; band height is set from the first synthesis.
     - First placement of ``pfb_beam``: density map and utilization by
       region in its run record; fault ``band_units_crowded`` stops the
       floorplan, because the other band falls under its 100 um minimum,
       and the floorplan also stops when a band's own units fill more than
       the 52% utilization (125.5% with every unit of the partition listed
       for the two bands)
   * - DR-14
     - The library has no full-adder or half-adder cell, so a 16 x 16
       multiplier is about 1,000 cells, and the listed arithmetic sums to
       about 27,000 cells against 18,000.
     - serious
     - Checksum 1 shares the FFT multiplier in stage 3, one squarer serves
       the input energy, and the first synthesis reports each unit's count
       before ``NUM_CHECKSUMS`` and the outline are set. Function is not cut
       to meet a count.
     - First synthesis run record with a cell table by unit; the cell
       budget check (``make cell-budget``), which holds each level to the
       plan's count, catches fault ``checksum_own_multiplier`` (32,098 cells
       against 27,718)
   * - DR-15
     - The clock table put the coefficient SRAM's write port on clk_ring
       while the crossing wrote it in clk_samp; between asynchronous ports
       the no-collision rule has no meaning.
     - minor
     - Port B is clocked by clk_samp; clk_ring ends at the partitions'
       ``coef_*`` input registers.
     - Sign-off crossings check lists the handshake as qualified
   * - DR-16
     - With every partition pin on the northern part of the west edge, one
       partition's 148 pins and the top's ring and fault nets need 261
       tracks at the mouth of the 0/1 channel, which has 228, and the top's
       global route overflows. Found by the first top routing run, after the
       plan was fixed.
     - serious
     - The pins are split between the northern part of the west edge and
       the western part of the north edge, which faces the corridor; the
       clock pins are on Metal5.
     - Top global route without overflow, in its run record; fault
       ``partition_pins_west`` fails the partition's floorplan check (pin
       sides)
   * - DR-17
     - A 50 um channel has 104 tracks on each of Metal2 and Metal4, 208 in
       all. With the pins split, partition 1's west window still sends 112
       nets up the 0/1 channel, and the top's ring and fault nets at its
       south end add about 113: 108% of the mouth.
     - serious
     - The top's ring, fault, scan and test pins moved to the south edge in
       the west margin beside partition 0; no cells in the channels, the
       margin or their mouths.
     - Top global route with no edge over capacity and detailed route
       clean (``runs/006-pfb_top-route.rst``); fault
       ``top_ring_pins_channel`` fails the top's floorplan check (pins
       facing a channel)
   * - DR-18
     - Partition 2's north window and partition 3's mirrored south window
       face each other across the west end of the 2/3 channel, which the
       plan said carries only the channel stream; about 120 of 238 tracks
       there.
     - minor
     - Plan corrected; the count fits.
     - ``runs/006-pfb_top-route.rst``
   * - DR-19
     - The two windows hold 144 of the 148 pins: the clocks and resets had
       no place, and a Metal5 clock pin on the north edge would leave in
       the wrong direction.
     - minor
     - ``clk_samp`` and ``rst_samp_n`` in the west window, ``clk_ring`` and
       ``rst_ring_n`` with the north window's group; the Metal5 clock pins
       on the west edge.
     - Floorplan check (pin sides, clock pin layer)
   * - DR-20
     - Under MX a pin at height ``y`` moves to ``H - y``; with ``H`` not a
       whole number of 0.42 um tracks, partition 3's pins fall off the top's
       tracks.
     - minor
     - None needed: the outline is 2,454 x 0.48 um by 2,817 x 0.42 um.
     - Top routed clean with partition 3 placed MX
   * - DR-21
     - The west margin's width was not given; at 25 um it holds 104
       tracks against up to 120 nets of partition 0.
     - minor
     - The plan gives the margin (about 60 um), and it holds no cells.
     - ``runs/006-pfb_top-route.rst``
   * - DR-22
     - The checksum weights ``W64^(-k m)`` only reproduce ``x[m]``. A 90
       degree turn of one stage 1 butterfly output (a wrong twiddle) keeps
       the energy and reaches 16 channels ``k = 4 q + r``, whose weighted
       sum is zero: the model finds 60 of the 64 stage 1 result words and
       48 of the 64 stage 2 words blind to it with ``m = 1``.
     - serious
     - Output ``k`` weighted by ``v^k`` with ``v`` a root of unity of odd
       order, against an input sum with 64 constants formed by one
       multiplier; ``TOL_CHECKSUM`` reset to 2^21. The smallest error caught
       at each place is in the specification.
     - Model test of a turn and a bit 13 inversion at every result word of
       every stage (``tests/model``); unit test ``checksum_faults``, which
       forces the turn on stage 1 word 21 and stage 2 word 43 and fails on
       the old checksum (fault ``checksum_weights_m1``)
   * - DR-23
     - Resets were asserted asynchronously. A reset pin falling while a
       write is at an SRAM's pins clears the address registers at slightly
       different times with the write enable still high, so the golden copy
       or a coefficient SRAM can take a valid word at a wrong address, which
       nothing reloads. Static timing and zero-delay simulation do not show
       it.
     - serious
     - Four-flop reset synchronizers: two stages cleared by the pin hold a
       reset of any width until a clock edge samples it, and two plain
       stages apply it, so registers and SRAM pins change only just after
       clock edges.
     - Unit test ``sram_pins``: the bench's reset runs with a check bound
       to both SRAM macros that a write port's pins change only at its
       clock edge; it fails on the old synchronizers (fault
       ``reset_sync_async``)
   * - DR-24
     - With reset applied at clock edges, the partition's clk_samp view of
       the ring reset, taken after its clk_ring synchronizer, could come
       later than a ``coef_req`` change caused by the same reset, and the
       partition wrote the held word once more. Found by the filter unit
       test while DR-23 was fixed.
     - minor
     - The view starts at the pin and ends after the clk_ring
       synchronizer's release; the partition listens again seven clk_samp
       clocks after both resets.
     - Unit tests ``pfb_filter`` and ``coef_crossing`` (the ring reset swept
       over a whole transfer in 1.3 ns steps)
   * - DR-25
     - The checksum tolerance of 2^20 rested on the old checksum's bound;
       the same method gives 67.2 LSB for the new one, above the 64 LSB
       tolerance.
     - minor
     - ``TOL_CHECKSUM`` resets to 2^21 (128 LSB).
     - Model tolerance study; bench ``workload`` and ``full_scale`` without
       a false verdict
   * - DR-26
     - The specification did not say which errors the checksum must catch.
       An error's part in the sum shrinks by up to 0.0099 for a stored
       input word and 0.040 for a stage 1 result, so an inversion of bit 11
       of a stored word can pass both checks.
     - minor
     - The specification gives the smallest factor and the size always
       caught at each place; stored input words, which carry no spare bit,
       are left to the energy check and listed as a weakness.
     - Model fault test (sizes above the thresholds always fail)
   * - DR-27
     - The scrubber's view of the clk_samp reset and the depth of the
       ``coef_ack`` synchronizer were not stated. Taken from the top's
       synchronized reset, the view could come one clk_ring clock after a
       cleared acknowledge, and a word would count as written by a
       partition in reset.
     - serious for the documents, not for the design: its view comes from
       the pin
     - The specification names the pin as the view's source and shows that
       the view changes no later than the cleared acknowledge.
     - Unit test ``reset_view``: short ``rst_samp_n`` pulses at many
       clk_samp phases during transfers through the whole top, with
       synchronizer models that take a change within a window of a clock
       edge at that edge or the next, and every acknowledge that the
       scrubber accepts held to a write of that word. Fault
       ``partition_view_late`` fails it in every seeded run. Bench
       ``reset_samp`` (second part) pulses ``rst_samp_n`` during transfers
       with the plain synchronizers, which always resolve in the same
       clock, so the fault passes it.
   * - DR-28
     - The crossing's argument needs the partition's clk_ring input register
       for ``coef_req``, which the specification did not state, and its
       clock condition was the wrong one.
     - minor
     - Input registers and the release condition (one clk_ring period under
       seven clk_samp periods) stated.
     - Unit test ``coef_crossing``
   * - DR-29
     - The reset latencies were given as single clock counts and named the
       wrong flop for metastability; a source timed to the boundary clock
       could lose a header or shift the sample start.
     - minor
     - Latencies given as ranges (assertion after the second or third edge,
       release after the fourth or fifth), and sources told not to rely on
       the boundary clock.
     - Bench ``reset_ring`` and ``handshake`` (ring monitor from the fourth
       edge after release)
   * - DR-30
     - The scan protocol let ``scan_en`` change 10 ns before a rising edge,
       between capture's ``clk_ring`` pulse at 20 ns and the next shift edge
       at 40 ns. Flat at the slow corner the enable reaches the farthest
       scan enable pin 12.55 ns after the port, and 310 pins in
       ``u_beam2`` and ``u_beam3`` took the functional input at the first
       shift edge (worst -1.16 ns). Every mode holds ``scan_en`` by case
       analysis, so no timing check saw it.
     - serious for the documents, not for the design: the enable tree is
       unchanged and meets the protocol as now stated
     - ``scan_en`` and ``test_mode`` change only in a cycle without clock
       pulses, 10 ns after its start, one before and one after each capture
       cycle, and must reach every pin within 30 ns.
     - Flat timing in the shift mode times both controls from the port to
       every pin under that bound at every corner; at a 20 ns bound it
       fails (-5.384 ns at ``scan_out[10]``, slow corner).
   * - DR-31
     - After capture the top's ``scan_out`` gates open only when
       ``scan_en`` arrives (9.37 ns from the port to ``scan_out[25]``), so a
       tester strobing the first unload bit at the shift budget's 24 ns,
       after a late ``scan_en`` change, reads 0 on every chain.
     - serious for the documents, not for the design
     - The protocol strobes that bit 24 ns into the cycle without pulses
       that follows capture, 14 ns after ``scan_en`` changes.
     - The same flat check bounds ``scan_en`` to every ``scan_out`` port to
       14 ns (the 30 ns less the 16 ns output budget).
   * - DR-32
     - The plan's reset selection text had the reset pins high and both
       arms high at test entry, where the protocol holds them low.
     - minor
     - Text rewritten: at entry and exit both arms are low.
     - Bench ``test_reset`` enters and leaves test mode in that order.
   * - DR-33
     - At test exit with ``scan_en`` still high, the reset synchronizers'
       plain stages keep scan data however long the pins are low, so a
       stage holding 1 releases its domain's clears when ``test_mode``
       falls, for a clock or two.
     - minor
     - ``scan_en`` falls first, then the clocks run two clocks of each with
       the resets low, and only then does ``test_mode`` fall.
     - By reasoning on the protocol's order; bench ``test_reset`` follows
       it but never raises ``scan_en``, since the RTL has no chains.
   * - DR-34
     - The interface claimed every register works in test mode as in the
       functional mode, but ``GOLD_RDATA``, ``GOLD_RCHECK`` and the
       scrubber's registers read the golden copy's SRAM, which test mode
       disables.
     - minor
     - Those registers are named as exceptions in the scan protocol.
     - None; a document change.
   * - DR-35
     - The capture budgets of the ``clk_ring`` ports counted from the 20 ns
       edge with no stated strobe time, so a strobe 16 ns before the next
       ``clk_ring`` edge would fall after the next shift edge had changed
       the output.
     - minor
     - The protocol applies inputs before the capture cycle and strobes
       its outputs 24 ns into the cycle without pulses that follows it.
     - Sign-off's ``capture`` mode, whose periodic clocks give each port
       less time than the protocol does.
   * - DR-36
     - The plan and a run record quoted the synthesis tool's message codes,
       which belong with the tools.
     - minor
     - The messages are kept as log excerpts in ``tools/README.rst`` and
       described in words elsewhere.
     - None; a document change.
   * - DR-37
     - During a scrub pass, an upset of a partition's ``coef_store``
       ``settle`` count inside the toggle's synchronizer window makes
       ``request_seen`` copy the toggle without a capture, so the word is
       never written and ``coef_ack`` never toggles. An upset that sets
       ``waiting[b]`` between passes stops the pass the same way, and one
       that moves ``reserved`` by two stops the fetch or overflows the
       two-entry queue, which skips addresses. A stopped pass never ends,
       and the next pass cannot start until it does. ``SCRUB_STATUS[4]``
       stays 1, the pass count freezes, nothing is flagged, and the coefficient SRAMs, which
       carry no check bits, are not rewritten again until a reset.
     - high
     - Pass watchdog of 2,048 ring clocks, against a longest normal pass of
       1,542, and an abandon at once when the queue overflows. An abandoned
       pass sets no beam loaded, clears the waiting, resend, fetch, queue
       and reservation state, and takes the synchronized ``coef_ack``
       levels as the new references. It is counted in
       ``SCRUB_STATUS[15:8]`` and sets ``FAULT_FLAGS[21]``, which raises
       ``fault_irq``. A word is rewritten at least every 1,543 ring clocks
       (61.7 us) in normal operation and every 3,592 (143.7 us) across one
       such upset. The word count of DR-47 completes the fix, and
       ``reserved`` is cleared at every pass start.
     - Unit test ``scrub_upset``, runs ``settle``, ``waiting``,
       ``reserved_low`` from 2 and from 1, ``reserved_end`` and
       ``reserved_high``, each of which fails on release 1.1; fault
       ``eco1_pass_watchdog`` fails it (``make eco1-on-release``,
       ``runs/020-eco1-findings.rst``)
   * - DR-38
     - ``samp_valid`` stops in mid-frame, software switches the beam's bank
       (or writes a word of the bank in use), waits until ``SCRUB_STATUS``
       shows the beam loaded, and resumes. The mute was sampled only at the
       frame's hand-over and at its first output, both unmuted, so the
       frame left valid and unflagged with branches filtered by two
       coefficient sets. This is DR-08's failure by a path its fix did not
       cover. In steady traffic the two points are about 360 clocks apart,
       shorter than any mute, so ``bank_switch`` passed.
     - medium
     - The reorder buffer clears a beam's unmuted frame state in every
       clock in which the beam's loaded flag is low, so a frame is emitted
       only if its beam stayed loaded from hand-over to first output.
     - ``bank_switch`` (a pause in frame 88 of beam 1 across a bank switch
       must not emit that frame, and every frame matches one set) and unit
       test ``reorder``; fault ``eco1_mute_while_unloaded`` fails
       ``bank_switch``
   * - DR-39
     - The integration notes' bring-up wrote bank 1 only if it was used,
       but the scrubber reads both banks at every address. Bank 1's
       power-up data gave double errors in every pass, ``fault_irq`` rose
       again within a pass of each clear, ``SCRUB_ERRORS[31:16]`` soon
       saturated and ``DED_ADDR`` was overwritten, and masking flag 20 would
       hide a real double error in bank 0. The bench always loaded all 512
       words.
     - medium
     - Fixed in logic. A bank is checked only once the ring has written it
       since reset, raw writes included, or while ``SCRUB_CTRL.enable`` is
       set and a beam selects it, and ``SCRUB_STATUS[7:6]`` show the
       checked banks. This costs two flops and a few gates. A fix by
       procedure alone would cost 256 more ring writes at every bring-up
       (61.4 us) and is easily left out. The bring-up still writes both
       banks, so that a standby bank's own corruption is seen before it is
       switched in. After ``rst_ring_n`` a standby bank counts as unwritten
       until it is written again or selected.
     - ``scrub``, whose first part leaves bank 1 unwritten for three passes
       with no error counted or flagged, then raw-writes invalid codewords
       at golden addresses 293 and 456, which are counted and flagged with
       ``DED_ADDR`` naming one and ``SCRUB_STATUS[7:6]`` at 11; unit test
       ``golden_unused`` with random power-up words in bank 1; fault
       ``eco1_checked_banks`` fails ``golden_unused``
   * - DR-40
     - The clk_samp copies of ``TOL_ENERGY`` and ``TOL_CHECKSUM`` were loaded
       only at a ring write, and a ring read returns the clk_ring register.
       An upset of bit 31 of the checksum copy kept checksum 1 from failing
       until the next tolerance write or ``rst_ring_n``. An upset that sets
       one of bits 24 to 31 of that copy widens the tolerance to 9 to 1,025
       times its reset value of 2^21, and one of bits 27 to 31 of the energy
       copy to 9 to 129 times 2^24. A cleared bit 21 of the checksum copy failed
       nearly every frame, with no register to explain it.
     - medium
     - The clk_ring side sends both tolerances again every 256 ring clocks
       (10.24 us) through the existing toggle, and a ring write in the
       clock of a refresh toggles once. The copies are loaded 14.8 to 29.6
       ns after the toggle, and a ring register cannot change again for 40
       ns, so no verdict uses a torn value.
     - Unit test ``tolerance_upset``, runs ``checksum``, ``energy`` and
       ``sweep``; fault ``eco1_tolerance_refresh`` fails it
   * - DR-41
     - After the tag 3 that completes a rotation the expected tag is 0, so
       a second tag 3 counted as a skip. Beams 0 to 2 got a zero sample and
       a flag, beam 3's copy passed unflagged, and every beam's frame grid
       stayed one sample off until ``rst_samp_n``, against DR-09's rule.
       The same tags come from a source whose beams 0 to 2 stop for one
       rotation.
     - low
     - A tag 3 less than four clocks after the tag 3 that closed the
       previous rotation is a repeat of beam 3. It is dropped, beam 3 is
       flagged, nothing is handed over and the grid is kept. Four clocks or
       more after it, the tag 3 is a rotation in which beams 0 to 2
       stopped, because a stopped beam's slot must be sent with
       ``samp_valid`` low. A stopped beam still costs only its own slot.
       DR-09 is restated to match. A real repeat sent four or more clocks
       after the closing sample is read the same way (case B of DR-51).
       Beams 0 to 2 then get a zero sample and a fault flag, and every
       beam's frame grid moves by one rotation until ``rst_samp_n``. This
       case remains a limitation.
     - ``input_faults`` (a repeat in the next clock and three clocks later,
       and tag 3 alone four clocks apart) and unit test ``distributor``;
       fault ``eco1_repeated_tag`` fails ``input_faults``
   * - DR-42
     - ``CHECK_ENABLE`` reaches clk_samp through plain synchronizers
       without a toggle, while the interface specification said that the
       datapath never takes a value that changes without one.
     - low
     - The RTL stands and the document was corrected. Each bit is a static
       level with its own synchronizer and gates only its own class in the
       clock of the verdict. An upset of a clk_samp copy lasts two clocks,
       because the synchronizer samples the ring register again in every
       clock.
     - None; a document change.
   * - DR-43
     - The clk_ring configuration registers of both levels (``SCRUB_CTRL``
       enable and bank bits, ``FAULT_MASK``, ``GOLD_CHECK[31]``,
       ``CHECK_ENABLE`` and the tolerances) are single flops. An upset of
       ``SCRUB_CTRL.enable`` stops scrubbing after the pass in progress
       without a flag, and one of a bank bit moves a beam to the other set
       after one muted pass.
     - high
     - Not protected in the ECO. Triplicating them would add 600 flops and
       their voters to the routed levels, two more copies of 28 flops at
       the top and of 68 in every partition, where ECO 1 adds eight. The
       integration notes give software a read-back of these registers
       every 30 us instead, which keeps every coefficient word rewritten
       within 100 us across an upset of the enable and restores a bank bit
       before its beam is loaded with the other set.
     - None; a software procedure (integration notes, Configuration
       read-back).
   * - DR-44
     - The write-back registers keep the last corrected word of each bank.
       An upset of ``writeback_valid`` writes that word again, which
       restores an old golden word if software has rewritten that address
       since.
     - low
     - Listed in the README's weaknesses. It takes a ring write to
       exactly the address held for the bank and then an upset of that one
       flop before the scrubber corrects another word of the bank. ECO 1
       was kept to the logic of DR-37 to DR-41, so that the edits on the
       routed databases stay small. Fixed in ECO 2 with DR-59.
     - Unit test ``scrub_upset``, run ``writeback_valid_late`` (ECO 2)
   * - DR-45
     - An upset of a partition filter's sample queue pointers leaves the
       beam's samples offset until ``rst_samp_n``.
     - low
     - Listed in the README's weaknesses. The queue holds a sample only
       while the lanes are busy with the one before, as after a rotation
       closed early, and a repair must tell a wrong count from samples that
       really wait there, which takes a new check in every partition. ECO 1
       kept its partition change to the tolerance refresh, and
       ``rst_samp_n`` clears the offset.
     - None
   * - DR-46
     - A ``FAULT_FLAGS`` or ``FAULT_COUNT`` read in the first packet after
       ``rst_ring_n`` returns 0.
     - low
     - ECO 3 (release 1.4): the top's clk_ring copy of both registers and
       its handshake are cleared by the clk_ring view of ``rst_samp_n``
       only, so they keep following the clk_samp registers through a ring
       reset.
     - ``reset_ring`` (its part ``ring_reset_copies``); fault
       ``eco3_top_copies`` fails it
   * - DR-47
     - The watchdog and the overflow abandon of DR-37 leave other upsets
       that let a scrub pass complete without all 256 words, as found in
       simulation. An upset of ``fetch_address`` from 10 to 74 in mid-pass
       sends 192 words and skips addresses 10 to 73, and the beams are set
       loaded with no abandon. One of ``fifo_count`` from 1 to 0 with
       address 100 queued skips address 100, and one from 2 to 3 overflows
       the queue by itself. Setting ``last_sent`` in mid-pass completes the
       pass after 49 words. If beam 3 was switched to bank 1 at the start
       of such a pass, beam 3 becomes loaded with stale words, which is
       DR-08's failure.
     - serious
     - The scrubber counts the words sent in the pass. A word is popped
       only when the address at the head of the queue equals the count, a
       mismatch abandons the pass, and a pass completes only when the count
       reaches 256.
     - Unit test ``scrub_upset``, new runs ``fetch_address``,
       ``fifo_low``, ``fifo_high`` and ``last_sent``; fault
       ``eco1_order_check`` fails it. Upsets of the mute state
       (``bank_in_use``, ``missed``, ``loaded``) and of a queued word's data
       remain, as the specification lists.
   * - DR-48
     - No abandon at the level of a pass can meet the requirements' 100 us
       after an upset. Any bound must exceed the longest pass of 1,542 ring
       clocks, so the longest time between two rewrites of a word is at
       least 1,542 + 1,543 + 2 = 3,087 clocks (123.5 us). With the bound of
       2,048 it is 3,592 clocks (143.7 us).
     - serious
     - Not made in ECO 1. A timeout per word (for example 16 ready clocks
       without progress) that sends the waiting lanes again, or fetches
       again from the count of words sent, would bound the gap near 1,564
       clocks (62.6 us). It reworks the scrubber's pass control, because
       the word must be held for a resend and the fetch restarted in
       mid-pass, and that goes beyond the smallest change that recovers the
       scrubber. The specification gives the gap after one upset (143.7 us,
       once per upset) beside the 100 us limit, and the README lists it as
       open against the requirement. Fixed in ECO 2 (DR-52).
     - Unit test ``scrub_upset``, which measures the gap
   * - DR-49
     - The triplicated fault collector is not triplicated in the netlist,
       because synthesis shares the D logic of the three copies. In release
       1.1's routed top all three copies of ``flags[20]`` take their D from
       one net, driven by one voter gate and one inverter. The frozen and
       the new synthesis share one D net across the three copies for every
       flag, mask and count bit of the collector, and ECO 1's flag 21, mask
       21 and ``irq`` registers share theirs too. One transient in a shared
       gate sets or clears a flag in all three copies, and the vote cannot
       correct it. Equivalence cannot see this.
     - serious
     - Not fixed in ECO 1. The logic of the three copies must be kept apart
       in synthesis (a hierarchy kept per copy, or dont_touch), with a
       netlist check that their input cones share no cell. That changes
       the frozen synthesis, which an ECO on the routed database cannot
       carry for the existing bits. Listed in the README as open. Fixed in
       ECO 2 (DR-53), which showed that an ECO can carry it by creating
       each copy's cone anew.
     - None; found by reading the routed netlist.
   * - DR-50
     - A fault of the ECO method. The comparison of endpoints on 1,024
       random vectors left 21 changed endpoints of the top unpatched. Among
       them are bits 0 to 2 of ``u_distributor/handoff_first``, which differ
       on 1 vector in 4,096 (a tag 3 at ``e = 0`` one clock into the repeat
       window at rotation 0), and ``u_registers/u_ring_node/read_hold[13]``,
       so ``SCRUB_STATUS[13]`` would never read 1, as well as bits of
       ``fetch_address`` and of the write-back registers. The reuse of
       routed nets matched by the same vectors has the same blind spot.
       Only sign-off's equivalence check would have caught them.
     - serious
     - Every endpoint is compared on 8,192 vectors, half of them with
       leaves mostly 0 or mostly 1. An endpoint whose cone reads other
       leaves than before is patched whatever the vectors show. The edited
       netlist of each level is proved equal to the new synthesis right
       after the ECO stage, and make stops there on a difference.
     - Equivalence checks ``pfb_beam_eco1_routed`` and
       ``pfb_top_eco1_routed`` in make, and sign-off's equivalence and RTL
       checks
   * - DR-51
     - The reading of a repeated tag 3 (DR-41) relies on rules of the
       source that the interface specification did not state as musts. It
       allowed at most one rotation in four clocks on average and said
       that a stopped beam's slot is normally sent with ``samp_valid`` low.
       In case A, beams 0 to 2 are stopped and beam 3 is sent in
       back-to-back pairs followed by 7 idle clocks, which is legal on
       average. ECO 1 drops every second sample of beam 3 and flags beam
       3. In case B, a real repeat sent after three or more clocks with
       ``samp_valid`` low still reads as a rotation in which beams 0 to 2
       stopped. Beams 0 to 2 get zero samples and fault flags, and every
       beam's frame grid is shifted until ``rst_samp_n``.
     - minor
     - The interface specification now requires the tag-3 samples of
       consecutive rotations to be at least four clocks apart and a stopped
       beam's slot to be sent with ``samp_valid`` low, which rules out case
       A. Case B remains a limitation, recorded under DR-41 and in the
       README's weaknesses.
     - None; a document change.
   * - DR-52
     - After one upset that stops a scrub pass, a coefficient word can wait
       3,592 clk_ring clocks (143.7 us) for its rewrite, above the 100 us of
       the requirements, because release 1.2 abandons the pass and starts
       the next one from address 0 (DR-48).
     - serious
     - ECO 2. A word that makes no progress for 32 ready clocks is sent
       again to the lanes still waiting, and the fetch restarts from the
       count of words handed over, so the pass goes on. An out-of-order
       head, a full queue or a lone bank 1 word restarts the fetch the same
       way, a count with a parity bit lets a pass that lost
       ``pass_running`` resume, and the 2,048-clock watchdog only ends a
       pass that recoveries do not move on. The longest time between two
       rewrites across one upset of any scrubber register is 2,061 clocks
       (82.4 us), 1,543 clocks (61.7 us) in normal operation
       (specification, bound across one upset).
     - Unit test ``scrub_upset``, whose every run measures the gaps and
       fails above 100 us and above the passes measured in the run; it
       fails on release 1.2's RTL (``make eco2-on-release``). Fault
       ``eco2_word_timeout``.
   * - DR-53
     - The three fault collector copies share their next-state logic in
       the netlist (DR-49). In release 1.2's routed top every one of the 77
       triplicated bits shares logic cells between its copies, 478 logic
       cells in all, so one transient can change all three copies.
     - serious
     - ECO 2. The collector module is kept whole by synthesis in each of
       its three places, the verdict qualifier that was one gate outside
       the copies is made in each copy, and the edit script creates every
       copy's cone anew, with no net of a copy standing in for a routed
       one, and sweeps the shared cones. Buffers and inverters that only
       repeat one register or port are that source's wiring and are
       allowed (specification, fault collector).
     - The project's triplicate check (``make eco2-triplicate``) on the
       routed top: it fails on release 1.2 and passes on ECO 2. Fault
       ``eco2_shared_collector`` takes the kept border away and fails the
       same check on the synthesized top.
   * - DR-54
     - ECO 1 placed the three copies of its new collector registers
       (``flags[21]``, ``mask[21]``) outside the copies' regions, copies 1
       and 2 3.8 and 3.9 um apart, against the plan's 50 um. One particle
       strike can upset two copies of such a bit, and the vote then keeps
       the wrong value. Found by the triplicate check.
     - serious
     - ECO 2 moves every copy of a collector bit that stands closer than
       50 um to another to the middle of its own copy's region, with a
       clock leaf and a scan position near it, and places the copies of
       new collector registers there too.
     - The triplicate check's least distance of 50 um, which fails on
       release 1.2's routed top (3.8 um) and passes on ECO 2.
   * - DR-55
     - ECO 1 took the top's functional setup slack at the aged slow corner
       from +0.630 to +0.167 ns, and flat timing from +0.478 to +0.035 ns,
       on its repeat-window decode in the distributor
       (``u_distributor/expected[0]`` to ``slot_data[2][2]``) and the
       collector count. Little margin is left for 15 years of aging
       spread.
     - serious
     - ECO 2. The distributor decodes the repeat window, the repeat tag
       and the slot write enables one clock ahead into registers, so a new
       sample's tag meets registered decodes only, and the collector count
       is incremented in two 16-bit halves with the carry and saturation
       read from registers. The ECO stage also repairs its new logic on
       placement estimates.
     - Flat timing with a required functional setup margin of +0.30 ns at
       the slow corner, which fails on release 1.2 (+0.035 ns), and the
       goal ``setup_slack_ns`` of at least +0.40 ns in ``pfb_top_eco2``.
       No fault is planted: taking the fix out needs a new layout, which a
       planted fault cannot build.
   * - DR-56
     - The flow's timing after ECO 1's stage read +0.405 ns on the path
       that sign-off read at +0.167 ns, since sign-off takes 1.12 times the
       extracted capacitance at the slow corner and its own Liberty views
       of the standard cells and the single-port SRAM, and the stage's
       repairs time on nominal parasitics and the kit's views. Every repair
       aims short on such a path.
     - medium
     - ECO 2's stage times and repairs with sign-off's Liberty views and
       with each corner's capacitance scaled as sign-off takes it, by
       settings of its own (``ECO_CAP_SCALE``, the stage's library lists);
       ECO 1's stage is unchanged.
     - The correlation of the stage's ten worst setup endpoints with
       sign-off's (``make eco2-check-correlation``, run record of release
       1.3).
   * - DR-57
     - Release 1.2's release commit would have built its hand-off from
       release 1.1's route folder; the views came from a later commit.
     - low
     - The hand-off takes ECO 2's levels by default, and the release
       commit is the one that builds it.
     - The manifest of release 1.3's hand-off, which names the release
       commit.
   * - DR-58
     - The simulator's four-state run of bench test ``registers`` fails on
       an unknown coefficient word. The unknown is the simulator's: a
       real SRAM holds ones and zeros, and the same run passes with any
       definite content. But with real power-up content the partitions'
       ``SAT_COUNT`` counts the limited branch outputs of frames filtered
       with unloaded coefficients, and ``FRAME_COUNT``, ``FAIL_COUNT`` and
       ``LAST_VERDICT`` take their verdicts, until ``rst_samp_n`` (two-state
       runs from preset and random power-up content: ``SAT_COUNT`` 17 to
       1,823 after loading). No flag, collector verdict or output word is
       computed from unloaded coefficients.
     - medium
     - ECO 2 in the partition. It marks its coefficient set complete once
       words 0 to 255 have been written in order since ``rst_samp_n``, and
       its counters take only frames that started with the mark set
       (specification, complete coefficient set). The four-state run of
       ``registers`` stays failing as a listed miss.
     - Bench run ``reset_ring``, whose third part starts with every
       coefficient SRAM holding preset words (``+coef_preset``) and no beam
       loaded; it fails on release 1.2. Fault ``eco2_unloaded_counts``.
   * - DR-59
     - The scrubber's held write-back address and codeword have no reset,
       so an upset of ``writeback_valid`` before the first correction in a
       bank writes their power-up content into the golden copy, and one
       after a write-back writes the old word again (DR-44).
     - low
     - ECO 2. Both are reset, and a write-back needs a second flag set
       with the held word and cleared when it is done or cancelled, so an
       upset of either flag alone writes nothing.
     - Unit test ``scrub_upset``, runs ``writeback_valid_early``,
       ``writeback_held_early``, ``writeback_valid_late`` and
       ``writeback_held_late``; the first and third fail on release 1.2.
   * - DR-60
     - An upset that sets ``pass_running`` while scrubbing is off, after a
       completed pass, completes a pass with no word handed over, and can
       set loaded a beam whose golden bank the ring wrote in the meantime.
       Found while writing ECO 2.
     - serious
     - ECO 2 clears the word count at the end of every pass, so such a
       pass has no sound count and ends by the word timeout without
       loading a beam.
     - Unit test ``scrub_upset``, run ``pass_running_off``.
   * - DR-61
     - ECO 2's first plan: an upset that clears ``pass_running`` in the
       clock of a hand-over with no read in flight stops the scrubber's
       datapath clock, so the partitions are sent the previous word again
       and the resumed pass goes on after a word that was never sent. That
       word waits two passes (up to 3,086 clocks, 123.4 us).
     - serious
     - No word is handed over while ``pass_running`` is low, also in the
       clock in which an upset clears it; the resumed pass fetches the word
       again from the count.
     - Unit test ``scrub_upset``, run ``pass_running_gated``, which fails
       on the first plan's RTL.
   * - DR-62
     - ECO 2's first plan: an upset of a queued word's double-error flag
       (``fifo_double0``, ``fifo_double1``, ``half_double``) withholds that
       word from every beam on its bank for the pass with no recovery,
       count or flag, and an upset of a lane's ``coef_addr`` writes the word
       at another address; either word waits two passes. The bench's
       passes of 1,029 clocks hid the skipped pass from a fixed 2,500-clock
       check.
     - serious
     - A parity bit for each queue entry and for the held bank 0 word,
       checked at the head, restarts the fetch from the count on a
       mismatch; a parity bit for each lane's address and data, checked
       while the lane waits, steps the count back by one so that the word is
       read and sent again. The bank select of each beam is held in three
       voted registers, since an upset of it sent the beam the other bank's
       words for the rest of the pass. The bench checks each gap against the
       passes measured in the run.
     - Unit test ``scrub_upset``, runs ``fifo_double0``, ``fifo_double1``,
       ``half_double``, ``fifo_parity``, ``half_parity``, ``coef_addr``,
       ``coef_data``, ``lane_parity``, ``fifo_data``, ``half_data`` and the
       ``bank_in_use`` runs.
   * - DR-63
     - ECO 2's first plan: one upset of the distributor's new held decodes
       (``handoff_tags``, ``store_tags``) gives an extra or a lost hand-over
       or a stale slot with no input fault flag, and every beam's frame grid
       stays one rotation off until ``rst_samp_n``. Release 1.2 flagged the
       same outcome of an upset of ``expected``.
     - minor
     - A decode check compares the held decodes with the decode of the
       rotation registers, off the timing-critical paths, and flags all four
       beams one clock later on a mismatch. The grid shift itself remains,
       as after an upset of ``expected`` or ``rotation``.
     - Unit test ``distributor``, six upsets of the held decodes.
   * - DR-64
     - The partition's complete-set mark is a single flop: an upset that
       sets it early lets the counters take frames filtered with power-up
       coefficients until the next ``rst_samp_n``, and one that clears it
       stops all counting until the next complete pass.
     - minor
     - Listed in the README's weaknesses. The counters are diagnostics; no
       flag, verdict at the collector or output word depends on the mark.
     - None
   * - DR-65
     - The rule for the partition counters in ECO 2's first text named a
       synchronizer and a clearing by ``rst_samp_n`` that the RTL does not
       have, and the interface specification's counter rows were not
       updated.
     - minor
     - The specification describes the mark in clk_samp, taken when a
       frame's first sample is issued, and the interface specification's
       rows say that only counted frames count. The mark is cleared by
       ``rst_samp_n`` with the counters, not by ``rst_ring_n``: a first
       version cleared it by the ring reset, which stopped the clk_samp
       counters for a pass after every ring reset although the SRAM keeps
       its words, and left the testbench no way to see a tolerance written
       right after a ring reset (a mutant of ``tolerance_toggle``'s reset
       that release 1.2's bench catches).
     - None; a document change.
   * - DR-66
     - The three collector copies share their clock tree and their reset
       synchronizer, and the triplicate check traces the data inputs only,
       so the sentence that no gate outside a copy feeds more than one copy
       did not hold.
     - minor
     - The specification now limits the statement to the data inputs and
       says that the clock and the reset are shared, as by every register of
       the clock domain.
     - None; a document change.
   * - DR-67
     - The muting paragraph and the interface specification's contention
       row still unmuted a beam after any pass that wrote its 256 words,
       while ECO 2 keeps it muted after a pass with a recovery.
     - minor
     - Both say that a pass with a recovery sets no beam loaded.
     - None; a document change.
   * - DR-68
     - A read that a ring node answers, cut after two to five bytes by a
       packet with ``done`` set, has its register bytes put on the cutting
       packet: its header leaves as a register byte. With ``done`` cleared
       the next node serves it (a top ``ID`` read returns 0x5046_4242), and a
       byte with bit 7 set turns it into a write to another register.
     - serious
     - ECO 3: the node puts read data only on bytes without the frame bit,
       so a cutting packet with ``done`` set passes unchanged, at the top's
       node and every partition's.
     - ``registers`` (its part ``ring_cut``) and unit test ``beam_ring``;
       fault ``eco3_ring_cut`` fails ``registers``
   * - DR-69
     - The partition's counter copies and their handshake were cleared by
       ``rst_ring_n``, so ``FRAME_COUNT``, ``FAIL_COUNT``, ``SAT_COUNT`` and
       ``LAST_VERDICT`` read 0 in the first packet after a ring reset (the
       partition's case of DR-46).
     - minor
     - ECO 3: the copies and their handshake are cleared by the clk_ring
       view of ``rst_samp_n`` only.
     - ``reset_ring`` (its part ``ring_reset_copies``, which sees partition
       0 fail on release 1.3) and unit test ``beam_ring`` (every partition's
       case); fault ``eco3_partition_copies`` fails ``reset_ring``
   * - DR-70
     - A rotation closed early within 48 rotations of ``rst_samp_n`` made
       the partitions that had started wait one clock in their queues, a
       wait that steady traffic never drains, while those that started
       later did not wait. Partition 1's output windows then ended a clock
       after partition 2's began, the reorder buffer's assertion fired and
       a word of every round was lost.
     - serious
     - ECO 3: every hand-over after the delay lines are cleared goes
       through the queue and the issue schedule, before the partition's
       first frame as an empty slot sequence, so every partition's samples
       wait the same clocks.
     - ``input_faults`` (its part ``early_rotation``, with the model's case
       of that name); fault ``eco3_early_rotation`` fails ``input_faults``

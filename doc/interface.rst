Sistersville-PFB interface specification
========================================

This document gives what is seen at the ports and registers of both
levels, fully enough to verify the block from. The function behind it
(number formats, filter, FFT, checks) is in the specification
(``spec.rst``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup / hold)
     - Domain
   * - ``clk_samp``
     - 7.407 ns (135 MHz)
     - 0.22 / 0.05 ns
     - sample bus, partitions' datapaths, distributor, reorder buffer,
       fault collector
   * - ``clk_ring``
     - 40 ns (25 MHz), asynchronous to ``clk_samp``
     - 1.0 / 0.05 ns
     - register ring, registers, scrubber, golden copy, the partitions'
       ``coef_*`` input registers

The modes are ``func`` (``scan_en`` and ``test_mode`` low), ``shift``
(both high, both clocks at 40 ns) and ``capture`` (``scan_en`` low,
``test_mode`` high, both clocks at 40 ns, ``clk_ring`` 20 ns after
``clk_samp``), as the scan protocol below gives. All inputs and outputs are
sampled and launched on the rising edge.

Ports of ``pfb_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_samp``
     - in
     - 1
     -
     - west
     - sample clock
   * - ``rst_samp_n``
     - in
     - 1
     - async
     - west
     - clk_samp domain reset, active low
   * - ``samp_data``
     - in
     - 24
     - clk_samp
     - west
     - sample, I in [23:12], Q in [11:0]
   * - ``samp_beam``
     - in
     - 2
     - clk_samp
     - west
     - beam tag of the sample
   * - ``samp_valid``
     - in
     - 1
     - clk_samp
     - west
     - a sample is on the bus
   * - ``chan_data``
     - out
     - 32
     - clk_samp
     - east
     - channel word, I in [31:16], Q in [15:0]
   * - ``chan_tag``
     - out
     - 8
     - clk_samp
     - east
     - ``{beam[1:0], channel[5:0]}``
   * - ``chan_valid``
     - out
     - 1
     - clk_samp
     - east
     - a channel word is on the stream
   * - ``clk_ring``
     - in
     - 1
     -
     - south
     - ring clock
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - south
     - clk_ring domain reset, active low
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - clk_ring
     - south
     - register ring input
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - clk_ring
     - south
     - register ring output
   * - ``fault_irq``
     - out
     - 1
     - clk_samp
     - south
     - high while an unmasked fault flag is set
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - south
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28, 28
     -
     - south
     - scan chains: bits ``6 i .. 6 i + 5`` are partition ``i``'s, bits
       24 to 27 the top's own

Ports of ``pfb_beam``
---------------------

The pins are in the partition's north-west corner, on the west and north
edges, as the implementation plan gives them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_samp``, ``clk_ring``
     - in
     - 1, 1
     -
     - clocks
   * - ``rst_samp_n``, ``rst_ring_n``
     - in
     - 1, 1
     - async
     - resets, synchronized inside
   * - ``in_data``
     - in
     - 24
     - clk_samp
     - beam sample
   * - ``in_valid``
     - in
     - 1
     - clk_samp
     - one sample every rotation
   * - ``in_first``
     - in
     - 1
     - clk_samp
     - the sample is sample 0 of a frame
   * - ``out_data``
     - out
     - 32
     - clk_samp
     - FFT output word
   * - ``out_channel``
     - out
     - 6
     - clk_samp
     - channel of ``out_data``
   * - ``out_valid``
     - out
     - 1
     - clk_samp
     - 64 consecutive clocks per frame
   * - ``chk_valid``
     - out
     - 1
     - clk_samp
     - one pulse per frame verdict
   * - ``chk_fail``
     - out
     - 4
     - clk_samp
     - failing classes, valid with ``chk_valid``; 0 from reset until the
       first verdict
   * - ``coef_addr``, ``coef_data``
     - in
     - 8, 32
     - clk_ring
     - coefficient word from the scrubber, held from request to
       acknowledge
   * - ``coef_req``
     - in
     - 1
     - clk_ring
     - toggles once per word
   * - ``coef_ack``
     - out
     - 1
     - clk_samp
     - toggles once per word written
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - clk_ring
     - ring input
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - clk_ring
     - ring output
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     -
     - scan chains, five on clk_samp and one on clk_ring

Scan ports stand in the RTL with ``scan_out`` driven low; the chains are
stitched in the layout. Every chain ends on a flop with an asynchronous
reset, so ``scan_out`` is known after reset. At the top each ``scan_out``
bit passes an AND gate with ``scan_en``, placed beside the partition pin or
flop that drives it, so every ``scan_out`` port of ``pfb_top`` reads 0
while ``scan_en`` is low. A partition's own ``scan_out`` pins follow their
chains in every mode.

.. list-table::
   :header-rows: 1

   * - ``pfb_top`` scan bits
     - Chains
     - Clock
   * - 0 to 4, 6 to 10, 12 to 16, 18 to 22
     - partitions 0 to 3, chains 0 to 4
     - ``clk_samp``
   * - 5, 11, 17, 23
     - partitions 0 to 3, chain 5
     - ``clk_ring``
   * - 24, 25
     - top
     - ``clk_samp``
   * - 26, 27
     - top
     - ``clk_ring``

Sample stream
-------------

A sample is captured at a rising edge of ``clk_samp`` when ``samp_valid``
is high. The tag rules, frame alignment and start after reset are in the
specification (Distributor). The source completes at most ``n / 4 + 4``
rotations in any ``n`` consecutive clocks. The tag-3 samples of consecutive rotations must be at
least four clocks apart, and a stopped beam's slot must be sent with
``samp_valid`` low, because a tag 3 captured one to three clocks after the
one that closed a rotation is taken as a repeat of beam 3.

Channel stream
--------------

``chan_*`` is a valid-only stream: a word is transferred in every clock in
which ``chan_valid`` is high, and there is no back-pressure. Round ``f``
carries frame ``f`` of beams 0, 1, 2 and 3, in the order beam 0 channels 0
to 63, beam 1 channels 0 to 63, and so on, leaving out the words of muted
beams. Address 0 of a round is loaded into ``chan_*`` 7 clocks after beam
3's partition loads the round's last FFT output. In steady traffic every
clock carries a word. Frame ``f`` of beam
``b`` is the 64 samples of rotations ``64 f + 16 b`` to
``64 f + 16 b + 63``.

Register ring
-------------

The ring is byte-wide on ``clk_ring``. A packet is six bytes; the first
has the frame bit set, the others have it clear. Bytes with the frame bit
clear outside a packet are idle and pass unchanged.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: [7] write, [6] done, [5:3] hop count, [2:0] zero
   * - 1
     - register address
   * - 2 .. 5
     - data, least significant byte first

Every node delays every byte by one clock. The ring runs from
``ring_in`` through the top node (hop 0) and partitions 0 to 3 (hops 1 to
4) to ``ring_out``, so a byte leaves ``ring_out`` five clocks after it
entered ``ring_in``. A node that receives a header with ``done`` clear
serves the packet if the hop count is 0 and sets ``done``; otherwise it
decrements the hop count. A packet with ``done`` set passes unchanged, also
where it cuts a read that the node is answering, and one that reaches
``ring_out`` with ``done`` clear addressed no node.

A read is answered in flight: the serving node replaces bytes 2 to 5 with
the register's value, taken whole when byte 2 passes. A write takes effect
in the clock after byte 5 has passed the node. A frame bit inside a packet
starts a new packet, and the cut packet has no effect. Unused addresses
read as 0 and ignore writes. Write-only registers and bits outside a
register's fields read 0. Writes to read-only registers and bits, and a
``GOLD_CMD`` write with bit 0 clear, have no effect.

Top registers (hop 0)
---------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5046_4254
     - fixed value
   * - 0x01
     - ``SCRUB_CTRL``
     - RW
     - 0
     - [0] enable; [4 + b] bank used by beam ``b``
   * - 0x02
     - ``SCRUB_STATUS``
     - RO
     - 0
     - [3:0] beams loaded (not muted); [4] pass running; [6] bank 0
       checked; [7] bank 1 checked; [15:8] scrub recoveries and passes
       abandoned, saturating at 255; [31:16] passes completed. The loaded
       bits that a pass sets and its count in [31:16] change in the same
       clock.
   * - 0x03
     - ``SCRUB_ERRORS``
     - RO
     - 0
     - [15:0] single errors corrected; [31:16] double errors found
   * - 0x04
     - ``DED_ADDR``
     - RO
     - 0
     - [8:0] golden address of the last double error; [31] set once one
       was found
   * - 0x05
     - ``GOLD_ADDR``
     - RW
     - 0
     - [8:0] golden address of the next ring access
   * - 0x06
     - ``GOLD_WDATA``
     - WO
     -
     - writes ``{check, data}`` to ``GOLD_ADDR``, then increments
       ``GOLD_ADDR``; ``check`` is the SEC-DED code of the data, or
       ``GOLD_CHECK[6:0]`` when ``GOLD_CHECK[31]`` is set
   * - 0x07
     - ``GOLD_CHECK``
     - RW
     - 0
     - [6:0] check bits for raw writes; [31] raw write enable
   * - 0x08
     - ``GOLD_CMD``
     - WO
     -
     - writing 1 reads ``GOLD_ADDR`` into ``GOLD_RDATA`` and
       ``GOLD_RCHECK`` without correction, within 8 ring clocks, then
       increments ``GOLD_ADDR``
   * - 0x09
     - ``GOLD_RDATA``
     - RO
     - 0
     - data of the last ring read of the golden copy
   * - 0x0A
     - ``GOLD_RCHECK``
     - RO
     - 0
     - [6:0] check bits of the last ring read
   * - 0x10
     - ``FAULT_FLAGS``
     - RO, W1C
     - 0
     - [5 b + c] beam ``b``, class ``c``: 0 energy, 1 checksum,
       2 accumulator parity, 3 delay-line parity, 4 input; [20] golden
       double error; [21] scrub recovery or pass abandoned. Writing 1
       clears a flag.
   * - 0x11
     - ``FAULT_MASK``
     - RW
     - 0
     - same layout; 1 keeps the flag from ``fault_irq``
   * - 0x12
     - ``FAULT_COUNT``
     - RO
     - 0
     - failing verdicts, saturating at 0xFFFF_FFFF

Partition registers (hops 1 to 4)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5046_4242
     - fixed value
   * - 0x01
     - ``CHECK_ENABLE``
     - RW
     - 0xF
     - [0] energy, [1] checksums, [2] accumulator parity, [3] delay-line
       parity
   * - 0x02
     - ``TOL_ENERGY``
     - RW
     - 0x0100_0000
     - energy tolerance, 32 bits
   * - 0x03
     - ``TOL_CHECKSUM``
     - RW
     - 0x0020_0000
     - checksum tolerance, 32 bits, in units of 2^-14 of a sample LSB
   * - 0x04
     - ``INJECT``
     - RW
     - 0
     - [4:0] armed faults (specification, Fault injection); a bit reads
       1 until its fault is applied, and 0 from 5 ring clocks after it
   * - 0x05
     - ``FRAME_COUNT``
     - RO
     - 0
     - verdicts of counted frames (see below)
   * - 0x06
     - ``FAIL_COUNT``
     - RO
     - 0
     - verdicts of counted frames with a failing class
   * - 0x07
     - ``SAT_COUNT``
     - RO
     - 0
     - saturated branch outputs of counted frames
   * - 0x08
     - ``LAST_VERDICT``
     - RO
     - 0
     - [3:0] ``chk_fail`` of the last verdict of a counted frame

The top's ``FAULT_FLAGS`` and ``FAULT_COUNT`` live in clk_samp. A write
of ``FAULT_FLAGS`` or ``FAULT_MASK`` acts in clk_samp within 5 ring clocks
and 3 ``clk_samp`` clocks, and a read reflects a clk_samp change within 8
ring clocks, also across ``rst_ring_n``, so a read in the packet right after
a clearing write may still show the flag. A golden double error and a scrub recovery or
abandoned pass reach flags 20 and 21 by the same path as a write.
``fault_irq`` is loaded 5 clk_samp clocks after the capture of a sample that
sets an unmasked input fault flag. Input fault flags are recorded whatever
the muting; ``FAULT_COUNT`` counts the failing verdicts
that pass muting, whatever the mask. The passes-completed count wraps; the
error counts and the count of recoveries and abandoned passes saturate.

A golden bank is checked (``SCRUB_STATUS[6]`` for bank 0, ``[7]`` for bank
1) once a ``GOLD_WDATA`` write has gone into it since ``rst_ring_n``, and
while ``SCRUB_CTRL.enable`` is set with a beam on it (specification,
Scrubber). No bank is checked after reset, and the banks that beams use are
checked from the write that enables scrubbing. The golden copy keeps its
data through ``rst_ring_n`` but the record of written banks does not, so
after a ring reset a standby bank that holds data counts as unwritten. Its
errors are not seen until one of its words is written again, or while it is
selected for a beam. To have a standby bank checked after a ring reset,
software rewrites one of its words (one write is enough) or selects it.
Release 1.1 had no checked banks, no abandoned passes and no flag 21: its
``SCRUB_STATUS`` read 0 in bits 5 to 15, and ``FAULT_FLAGS`` and
``FAULT_MASK`` bit 21 read 0 and ignored writes.

A frame is counted when the partition's coefficient SRAM has received a
complete set of words before the frame's first sample is issued to the
filter lanes. Only counted frames change ``FRAME_COUNT``, ``FAIL_COUNT``,
``SAT_COUNT`` and ``LAST_VERDICT``. The verdicts of other frames still
reach the top on ``chk_valid`` and ``chk_fail``. The set is complete
once words 0 to 255 have been written in ascending order since
``rst_samp_n`` (specification, Polyphase filter), and it
stays complete through ``rst_ring_n`` and later passes. Release 1.2
counted every frame from ``rst_samp_n``, including frames filtered with
the power-up content of an unwritten SRAM.

The partition's counters live in clk_samp and are reset by ``rst_samp_n``;
the ring reads a copy that follows them within 16 ring clocks, also across
``rst_ring_n``, from the first packet that the node serves after it. The counters
saturate at 0xFFFF_FFFF. The configuration registers live in clk_ring and
are reset by ``rst_ring_n``, and the datapath uses clk_samp copies of them.
A ring read returns the clk_ring register.

``TOL_ENERGY`` and ``TOL_CHECKSUM`` cross together by a toggle, which a
write of either one inverts and a refresh inverts every 256 ring clocks
(10.24 us) without a write. The datapath loads both copies once the toggle
has passed the two synchronizer registers, not before the third
``clk_samp`` edge after it and by the fourth, and never takes a torn value
(specification, Configuration copies). An upset of a copy is repaired by
the next refresh. ``CHECK_ENABLE`` is a static level: each bit passes its
own two-register synchronizer without a toggle, so a change reaches the
datapath at the second or third ``clk_samp`` edge, two bits changed by one
write may take effect one clock apart, and the verdict of the frame in
progress may use either value of a bit. Release 1.1 loaded the tolerance
copies at a write only, and its interface specification said that no
configuration value crossed without a toggle, which the enables never did.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Both ports of any two-port SRAM on one address
     - never happens: the schedules exclude it, and the coefficient write
       waits for a clock in which the read is on another address. Each
       wrapper asserts it in ``func``.
   * - Ring access and scrubber on the golden copy in one clock
     - the ring access goes first; the scrubber waits one clock.
   * - Ring write to the golden address of a pending write-back
     - the write-back is cancelled, so the ring's word stays.
   * - Scrub write to a coefficient word while the filter reads the
     - the write waits for a clock in which port A is on another address;
       the read returns the old or the new word, and the frame's verdict
       is unaffected because the word is whole in either case.
   * - Bank switch mid-pass
     - takes effect at the start of the next pass; the beam is muted from
       then until the end of a pass that has written all 256 of its words
       with no recovery. Until then the beam uses its old bank: a ring
       write into the new bank does not mute it, and one into the old bank
       does. ``SCRUB_STATUS[7:6]`` follows the written select at once.
   * - Ring write to a golden bank in use, mid-pass
     - the beams using that bank are muted at once, until the end of a
       pass that started after the write and wrote all 256 of their words
       with no recovery.
   * - ``SCRUB_CTRL.enable`` cleared mid-pass
     - the pass in progress finishes, checking for the rest of the pass
       only the banks written since reset; no new pass starts.
   * - Double error during a pass
     - no write-back and no partition write at that address; in a checked
       bank the address is recorded and the error counted and flagged; a
       muted beam stays muted until a pass without one.
   * - Single error in a bank that is not checked
     - neither corrected, written back nor counted. A ``GOLD_WDATA`` write
       into the bank, raw or not, makes it checked from the next clock.
   * - Upset in a scrub pass that puts a word out of address order, brings
       a bank 1 word without its bank 0 word, overflows the two-word queue,
       or stops the pass for 32 ready clocks
     - the scrubber recovers: the lanes still waiting send their word
       again and the fetch restarts from the count of words handed over,
       and the pass goes on. No beam becomes loaded by that pass,
       ``SCRUB_STATUS[15:8]`` counts the recovery and flag 21 is set. A
       pass completes only once it has handed over the addresses 0 to 255
       in order (specification, Scrubber).
   * - Word timeout of a pass that has already run 2,047 ring clocks, not
       counting those in which the scrubber sees the partitions in reset,
       or of a pass that cannot recover
     - the pass is abandoned: no beam becomes loaded by it,
       ``SCRUB_STATUS[15:8]`` counts it, flag 21 is set, and the next pass
       starts from address 0 in the following clock. Release 1.2 abandoned
       the pass at every event of the row above, and at 2,048 ring clocks
       whether words were handed over or not.
   * - Muting while the sample stream is paused
     - a frame between its hand-over and its first output when its beam is
       muted is not emitted, and its verdict is not passed, even if the
       beam is loaded again before the stream resumes. Release 1.1 emitted
       it when the beam was loaded at both ends.
   * - Ring write of ``FAULT_FLAGS`` and a new fault on one flag
     - the flag stays set.
   * - Two partitions writing the reorder buffer in one clock
     - never happens; the reorder buffer asserts it.
   * - ``INJECT`` written while a fault is armed
     - the written bits are added to the armed ones. A bit written while it
       reads 1 arms no second fault.
   * - Ring write of a tolerance in the clock of a refresh
     - one toggle; the datapath loads the written value.

Resets and the first access
---------------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_samp_n`` low
     - ``chan_valid`` and ``fault_irq`` go low within three clocks; samples
       are not taken.
   * - First ``clk_samp`` edge after ``rst_samp_n`` rises, with a sample
     - the sample is dropped. Samples captured at the 288 clk_samp edges
       that follow the synchronized release are dropped; the first that can
       be taken is captured at the 289th, and taking starts from the first
       sample tagged 0.
   * - ``rst_ring_n`` low
     - ring nodes output zero bytes with the frame bit clear; packets in flight
       are lost; every beam is muted; both golden banks count as unwritten.
       ``INJECT`` reads 0; a fault whose write has reached clk_samp is still
       applied.
   * - First ``clk_ring`` edge after ``rst_ring_n`` rises, with a header
     - the packet is lost if its header arrives before the node's
       synchronized release (four or five clocks); the first header after it is
       served, and a read of a clk_samp register (``FAULT_FLAGS``,
       ``FAULT_COUNT``, the partition counters) returns its kept value.
   * - ``rst_samp_n`` alone, during a coefficient transfer
     - the partition ignores ``coef_req`` while in reset, takes its level
       as reference after release, and the scrubber sends the word again.
   * - ``rst_ring_n`` alone, during a coefficient transfer
     - the partition ignores ``coef_req`` while the ring side is in reset
       and takes its level as reference after release; no word is written
       from a toggle that the reset caused.

Scan protocol
-------------

Every register is on a scan chain. While ``test_mode`` is high the clock
gates are held open, both ports of every SRAM are disabled, and each reset
synchronizer passes its reset pin straight to the asynchronous clears of
its domain.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk_samp``
     - ``clk_ring``
     - ``rst_samp_n``, ``rst_ring_n``
   * - ``func``
     - 0
     - 0
     - 7.407 ns
     - 40 ns, asynchronous
     - as the application needs
   * - ``shift``
     - 1
     - 1
     - 40 ns, rising at 0 ns
     - 40 ns, rising at 0 ns
     - held high
   * - ``capture``
     - 0
     - 1
     - one pulse, rising at 0 ns
     - one pulse, rising at 20 ns
     - held high

Through a test session both clocks come from the tester with a 40 ns
period, and each cycle starts at the rising edge of ``clk_samp``. A
session starts with both resets low and both clocks running for at least
eight clocks of each. ``test_mode`` and ``scan_en`` then rise in a cycle
without clock pulses, and both resets rise in the first shift cycle.

A pattern is shifted in with one rising edge of both clocks at the start
of each cycle. ``scan_en`` changes only in a cycle without clock pulses,
10 ns after its start. It falls in such a cycle after the last shift and
rises in another after the capture cycle. In the capture cycle ``clk_samp``
pulses once at the start and ``clk_ring`` once 20 ns later. A ``clk_ring``
register therefore captures what the ``clk_samp`` registers took in the
same cycle, and a ``clk_samp`` register takes a ``clk_ring`` value at least
20 ns after its launch, so every path between the two clocks has 20 ns in
capture and is timed as such. The tester applies the functional inputs
before the capture cycle and strobes the outputs that the capture cycle
launched in the cycle without pulses that follows it, 24 ns after its
start, where it also strobes the first bit of each scan output.
``scan_en`` and ``test_mode`` must reach every register, clock gate and
SRAM pin within 30 ns of their change, before the next rising edge, and
each scan output must follow ``scan_en`` within 14 ns, before that strobe.

Both resets are held high through every capture cycle. In test mode each
reset pin drives the clears of its domain directly, so a reset taken low
clears every register of that domain at once, in both levels (the clk_ring
copies of the partition counters, ``FAULT_FLAGS`` and ``FAULT_COUNT`` with
``rst_samp_n``), and its release takes effect at once, without the synchronizers' delay. The tester
changes a reset only in a shift cycle or with the clocks stopped, at least
10 ns after a rising edge, so that the change has reached every register
20 ns later, before the next edge. With ``scan_en`` low and the clocks
running, at 40 ns or at their functional rates, the register ring and the
registers work in test mode as in the functional mode, apart from the
release above. The exceptions are ``GOLD_RDATA``, ``GOLD_RCHECK`` and the
scrubber's registers, which read the golden copy's SRAM. The datapath does
not work in test mode, since its SRAMs are disabled.

The session ends in the reverse order. ``scan_en`` falls in a cycle without
clock pulses, both resets go low, and both clocks run for at least two
clocks of each, so that every reset synchronizer's stages hold 0. With the
resets still low, ``test_mode`` falls in a cycle without clock pulses,
after which the clocks may return to their functional rates. Every
register then holds its reset value. The SRAM ports stay disabled through
the session, and the bring-up that follows it loads the golden copy again.

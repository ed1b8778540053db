Sistersville-PFB specification
==============================

Sistersville-PFB channelizes four satellite beams. Each beam is split into
64 channels by a 512-tap polyphase filter bank (64 branches of eight taps)
followed by a 64-point FFT, and every frame is checked by algorithm-based
error detection: an energy (Parseval) check, weighted output checksums and
parity on the stored state. The block is implemented on IHP SG13G2 at
135 MHz with a 15-year aging grade, in two levels: the partition
``pfb_beam``, hardened once and placed four times, and the top ``pfb_top``.

The energy check and the radix-4 schedule follow "Fault Tolerant Parallel
FFTs Using Error Correction Codes and Parseval Checks" (IEEE Transactions on
VLSI Systems, vol. 24, no. 2, 2016), sections II and III.

Ports, the register ring, the register map and the outcome of every
contention are given in the interface specification (``interface.rst``).
Floorplan, clocking and budgets are in the implementation plan
(``plan.rst``).

Number formats
--------------

All arithmetic is two's complement. Rounding is always "round half up":
a value ``v`` is divided by ``2^s`` as ``(v + 2^(s-1)) >>> s``, where
``>>>`` is an arithmetic shift (floor division).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input sample
     - 24 bits, I in [23:12] and Q in [11:0], each signed 12-bit
   * - Filter coefficient
     - signed 16-bit, scale 2^15 (Q1.15)
   * - Branch output (FFT input) ``x[n]``
     - I and Q each signed, limited to -16,383 .. +16,383
   * - FFT data word, frame memory word, ``out_data``, ``chan_data``
     - 32 bits, I in [31:16] and Q in [15:0], each signed 16-bit
   * - Twiddle ``w[e]``
     - signed 16-bit pair, scale 2^14 (Q2.14)
   * - Energy accumulators
     - unsigned 40-bit
   * - Output checksum accumulators ``C``
     - signed 40-bit, I and Q, scale 2^14
   * - Input checksum accumulators ``D``
     - signed 40-bit, I and Q, scale 2^18
   * - Latched input checksum ``D'``
     - signed 36-bit, I and Q, scale 2^14

Distributor
-----------

The sample bus carries the four beams interleaved, one sample per clock, in
the rotation 0, 1, 2, 3. A clock with ``samp_valid`` low carries no sample
and is ignored. The distributor collects one rotation and hands the four
samples to the four partitions in the same clock, so every partition
receives one sample in each rotation.

Each valid sample with tag ``t`` is compared with the expected tag ``e``
(0 at the start of a rotation):

.. list-table::
   :header-rows: 1

   * - Case
     - Action
   * - ``t = e``
     - the sample fills slot ``t``
   * - ``t > e``, except the next case
     - slots ``e`` to ``t-1`` get a zero sample and the input fault flag of
       their beams; the sample fills slot ``t``
   * - ``t = 3``, ``e = 0``, captured one to three clocks after the tag 3
       that closed the previous rotation
     - a repeated sample of beam 3: it is dropped, beam 3 gets the input
       fault flag, ``e`` stays 0 and no rotation is handed over
   * - ``t = e - 1``
     - a repeated sample: slot ``t`` is set to zero and beam ``t`` gets the
       input fault flag; ``e`` is unchanged
   * - ``t < e - 1``
     - the rotation is closed with zero samples and input fault flags in
       slots ``e`` to 3 and handed over; a new rotation starts in which
       slots 0 to ``t-1`` get zero samples and fault flags, and the sample
       fills slot ``t``

When slot 3 has been filled the rotation is handed over and ``e`` returns
to 0; otherwise ``e`` becomes ``t + 1`` (in the last case as well, in the
new rotation). A stopped beam therefore costs only its own slot, and the
other beams keep their frame alignment.

The source completes at most ``n / 4 + 4`` rotations in any ``n``
consecutive clocks, so the partition's four-entry queue (Timing below)
never overflows. A stopped beam's slot is normally sent with
``samp_valid`` low.

Repeated tag 3. A tag 3 at ``e = 0`` has two readings: a second copy of
the beam 3 sample that closed the rotation, or a rotation in which beams 0
to 2 stopped. The clock spacing tells them apart. A source whose beams 0 to
2 stopped still sends their slots with ``samp_valid`` low, so its tag-3
samples are captured four or more clocks apart, and such a sample is taken
as a rotation with beams 0 to 2 stopped (the ``t > e`` case). A tag 3 one
to three clocks after the closing one cannot belong to such a rotation, so
it is taken as a repeat: only beam 3 is flagged and the rotation count,
and with it every beam's frame grid, is unchanged. The three clocks count
from the closing sample, and a repeat does not restart them. Release 1.1
took every tag 3 at ``e = 0`` as a rotation with beams 0 to 2 stopped, so a
repeated beam 3 sample gave beams 0 to 2 a zero sample and a fault flag,
passed the copy unflagged and moved every beam's frame grid by one rotation
until ``rst_samp_n``.

The repeat window, the tag that a repeat would carry and the slot write
enables are decoded one clock ahead from the next state of the rotation
registers and held in registers, so the tag of a new sample meets
registered decodes only. Release 1.2 decoded them from the rotation state
in the clock of the sample, which put a subtraction and the 72 slot write
enables behind the input register. The ports behave the same clock for
clock.

Decode check. In every clock the held hand-over and slot write decode
(``handoff_tags``, ``store_tags``) is compared, for each of the four tags,
with the decode of the rotation registers (``aligned``, ``expected`` and
the repeat window). The result is registered together with the sample's
valid bit and tag, and in the next clock a mismatch for the tag of a valid
sample sets the input fault flag of all four beams. These flags therefore
come one clock after the flags that the tag rules give the same sample.
The slot write decode of tag 3 is not compared, since tag 3 is never
written into a slot. The check reads registers only, so the tag of a new
sample meets the held decode and nothing else in its own clock.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Content
   * - ``decode_error``
     - 4
     - mismatch of the held decode, by tag
   * - ``checked_valid``
     - 1
     - ``samp_valid`` of the sample in the compared clock
   * - ``checked_tag``
     - 2
     - tag of that sample

An upset of the held decode in the clock of a sample gives that sample an
extra or a lost hand-over, or a slot written or kept against the tag
rules, and all four beams are flagged one clock later. As after an upset
of ``expected``, every beam's frame grid then stays one rotation off until
``rst_samp_n``. An upset of a check register can flag all four beams for
one clock and has no other effect.

Frame alignment. Rotations are counted from 0 after reset. The sample of
beam ``b`` in rotation ``r`` carries ``in_first`` when ``r mod 64 = 16 b``.
A frame of beam ``b`` is the 64 samples of rotations ``64 f + 16 b`` to
``64 f + 16 b + 63``. The four partitions therefore finish their frames 16
rotations apart, and their 64-clock output windows never overlap. After a
reset a partition filters no sample before its first ``in_first``, so beam
``b``'s rotations 0 to ``16 b - 1`` belong to no frame. Those samples still
take their places in the partition's issue schedule (Timing below), so
that the four schedules stay in step whenever each partition starts.

Start after reset. Samples captured at the 288 clk_samp edges that follow
the synchronized release of ``rst_samp_n`` are dropped, so that the
partitions can clear their memories; the first that can be taken is
captured at the 289th. The first valid sample with tag 0 starts rotation 0, and samples
before it are dropped without a fault flag.

Timing. The sample that completes a rotation is captured by the input
registers at the west edge at clock edge ``E``. The partitions capture the
handed-over samples at edge ``E + 4`` (input register, gather register and
two corridor register stages). A partition needs four clocks for each
branch, so a rotation that the tag rules close early waits in a four-entry
queue at the partition's input; the latencies given below hold in steady
traffic, and a sample that waits is later by its wait. Every hand-over
after the partition's delay lines are cleared goes through the queue and
the issue schedule, also before the partition's first frame, where it is
issued as an empty slot sequence that reads and writes no SRAM. Every
partition's samples therefore wait the same clocks.

Polyphase filter
----------------

For frame ``m`` of a beam, with samples ``x_m[n]``, ``n = 0 .. 63``, branch
``n`` computes

``v_m[n] = sum over p = 0 .. 7 of c[p][n] * x_{m-p}[n]``

separately for I and Q. Samples of frames before the first frame after a
reset are zero. Coefficient ``c[p][n]`` is tap ``p`` of branch ``n``, the
prototype filter coefficient ``h[64 p + n]``. Lane 0 computes taps 0 to 3
and lane 1 taps 4 to 7. Products and sums are exact (a lane sum fits 30
bits). The branch output is

``x[n] = sat(round(v_m[n] / 2^12))``

where ``sat`` limits the value to -16,383 .. +16,383 in I and Q. Every
branch output of a counted frame (see Complete coefficient set) in which I
or Q was limited increments the saturation counter once. The limit leaves
one guard bit for the growth of a complex value under rotation by a twiddle
factor.

Delay line. Lane 0 holds taps 0 to 3 of every branch, lane 1 taps 4 to 7,
each in a 256 x 32 two-port SRAM at address ``4 n + (m mod 4)``. A stored
word is ``{7'b0, parity, sample[23:0]}`` with even parity over the sample
(``parity = ^sample``). Every tap read checks the parity. The new sample of
branch ``n`` is used as tap 0 directly and written to lane 0 over
``x_{m-4}[n]``, which is read first and written into lane 1 over
``x_{m-8}[n]`` with its stored parity bit unchanged. After every
``rst_samp_n`` both delay lines are written with zeros (whose parity is
correct) before the first sample is accepted.

Coefficient memory. Address ``4 n + j`` (``j = 0 .. 3``) holds
``{c[4+j][n], c[j][n]}``: bits [15:0] are the lane 0 coefficient and
[31:16] the lane 1 coefficient of tap slot ``j``. Port A is read every
clock by the lanes. Port B is written by the coefficient crossing from the
scrubber.

Complete coefficient set. The partition records, in clk_samp, whether
its coefficient SRAM holds a complete set. Every write of port B is
compared with the address last written in sequence. A write of address 0
starts a sequence. A write of the next address extends it, and a write of
the same address again leaves it as it is. Any other write ends it, so
that the next sequence must start at address 0. The write that extends a
sequence to address 255 marks the set complete. The mark is cleared by
``rst_samp_n``, which clears the counters that it qualifies, so after a
sample reset the counters wait for the next complete sequence, at most two
scrub passes while scrubbing runs. A ring reset leaves the mark, since the
SRAM keeps its words and the clk_samp side keeps running through it. Both
resets are asserted at power-up, so the mark starts cleared.

In the clock in which the filter issues a frame's first sample to the
lanes, the frame takes the mark as its counted bit. The bit goes down the
lanes with the branch index to the branch outputs and is held from the
frame's last branch output to its verdict. The core gives that verdict
153 clocks after the last branch output, before the next frame's last
branch output. The saturation counter counts only the limited branch
outputs of counted frames. The frame and failure counters and the last
verdict take only the verdicts of counted frames. The datapath, the
checks and the verdict at the partition's ports do not depend on the
bit. The top mutes frames by its own loaded flags, which rise a few
clocks after the partition's mark because the acknowledge has to cross
back, so a frame that starts in between is counted by the partition and
muted by the top.

Radix-4 FFT
-----------

The FFT works in place on 64 words of the frame memory in three stages.
In stage ``s`` (1, 2, 3) the span is ``L = 64 / 4^(s-1)`` (64, 16, 4) and
the quarter ``Q = L / 4`` (16, 4, 1). For every group ``g`` of ``L`` words
(base ``g L``) and every ``n = 0 .. Q-1``, a butterfly reads the words at
``a = g L + n``, ``b = a + Q``, ``c = a + 2 Q`` and ``d = a + 3 Q`` and
forms

.. code-block:: text

   t0 = xa + xb + xc + xd
   t1 = xa - j xb - xc + j xd
   t2 = xa - xb + xc - xd
   t3 = xa + j xb - xc - j xd

where ``j (r + j i) = -i + j r``. Each ``t_q`` is scaled by 1/4 with
rounding, ``u_q = (t_q + 2) >>> 2`` in I and Q, and rotated by the twiddle
``w[e]`` with ``e = (q n 4^(s-1)) mod 64``:

.. code-block:: text

   y_I = (u_I w_I[e] - u_Q w_Q[e] + 2^13) >>> 14
   y_Q = (u_I w_Q[e] + u_Q w_I[e] + 2^13) >>> 14

``y_q`` is written to word ``a + q Q``. The twiddle table holds
``w_I[e] = round(16384 cos(2 pi e / 64))`` and
``w_Q[e] = round(-16384 sin(2 pi e / 64))`` for ``e = 0 .. 63``, rounded
to the nearest integer (no value lies halfway). ``w[0] = (16384, 0)``
leaves ``u`` unchanged, so stage 3 needs no multiplication.

After stage 3 word ``p`` holds channel ``k = rev4(p)``, where ``rev4``
reverses the three base-4 digits of ``p``:
``X'[k] = (1/64) sum over n of x[n] W64^(n k)`` up to rounding, with
``W64 = exp(-2 pi j / 64)``. Inputs are limited to 16,383 in I and Q, so
every intermediate value stays within 23,200 and fits 16 bits.

Stage 1 reads ``x[n]``, ``x[n+16]`` and ``x[n+32]`` from the frame memory
and takes ``x[n+48]`` straight from the filter, so the last 16 branch
outputs of a frame are never stored. Stage 3 reads one word per clock and
streams the results out in word order ``p = 0 .. 63``, one per clock, with
``out_channel = rev4(p)``.

Frame memory port schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Port A reads and port B writes. Clock 0 is the edge at which the partition
captures the last sample of frame ``m`` in steady traffic, and the times are
the edges at which the macro samples its ports. Frame ``m`` uses one
64-word half of the memory and frame ``m+1`` the other.

.. list-table::
   :header-rows: 1

   * - Clocks
     - Port A (read)
     - Port B (write)
   * - -167 .. -104
     - stage 3 of frame ``m-1``
     - stage 2 results of ``m-1`` until -160; the skid buffer drains
       ``x[2] .. x[25]`` of ``m`` from -159 to -136; then ``x[k]`` at
       ``4 k - 236``
   * - -103 .. -46
     - idle
     - ``x[k]`` of ``m`` as it arrives, ``x[47]`` at -48
   * - -45 .. 17
     - stage 1: butterfly ``n`` reads words ``n``, ``n+16``, ``n+32`` at
       ``4 n - 45 .. 4 n - 43``
     - stage 1 results at ``4 n - 33 + q``, from -33 to 30
   * - 21 .. 84
     - stage 2, one read per clock
     - 31 and 32: the skid buffer drains ``x[0]``, ``x[1]`` of ``m+1``;
       33 .. 96: stage 2 results
   * - 89 .. 152
     - stage 3: word ``p`` at ``89 + p``
     - 97 .. 120: the skid buffer drains ``x[2] .. x[25]`` of ``m+1``;
       then ``x[k]`` at ``4 k + 20``
   * - 153 .. 210
     - idle
     - ``x[k]`` of ``m+1`` as it arrives

Output word ``p`` is loaded into ``out_*`` at clock ``97 + p``, the last at
160, and the verdict at 165.

``D`` is the butterfly's read-to-write latency, 12 clocks. While port B
is held by stage 2, the branch outputs of frame ``m+1`` (one every four
clocks) wait in a skid buffer of 20 entries, against ``16 + ceil(D / 4)``
= 19; two entries drain in the gap between the stage 1 and stage 2 writes,
so 18 are used in steady traffic. An assertion fires if it ever overflows. No port pair of
any SRAM is ever on one address in the same clock; every SRAM wrapper
asserts this. A wrapper holds its read data while the read port is idle,
and holds both ports disabled while ``scan_en`` or ``test_mode`` is 1.

Output timing. The last FFT output of frame ``m`` (word ``p = 63``) is
loaded into the partition's ``out_*`` registers exactly 160 clocks after
the partition captured the frame's last sample. With the distributor's
four stages, that is edge ``E + 164`` for a frame whose last sample
completed its rotation at edge ``E``.

Checkers
--------

Energy check. ``E_in`` is the sum over the 64 branch outputs of a frame of
``x_I[n]^2 + x_Q[n]^2``; ``E_out`` is the sum over the 64 FFT outputs of
``X'_I[k]^2 + X'_Q[k]^2``. Both are exact, in 40-bit accumulators. The
energy check fails when ``|E_in - 64 E_out| > TOL_ENERGY``, evaluated
without overflow. ``E_in`` is latched, with its parity bit, at the frame's
last input, because the next frame's first branch outputs arrive before the
verdict. The bounds ``E_in - TOL_ENERGY`` and ``E_in + TOL_ENERGY`` are
computed while stage 3 runs, so the final compare takes one clock.

Weighted checksums. ``NUM_CHECKSUMS`` (range 1 to 3; 1 in this
implementation, chosen at the first synthesis) checksums compare a weighted
sum of the FFT outputs with the same sum formed from the FFT inputs.
Checksum ``i`` (``i = 1 .. NUM_CHECKSUMS``) weights output ``k`` by
``v^k``, where ``v = exp(-2 pi j / r)`` is a root of unity of odd order
``r`` = 3, 5 and 7 for checksums 1, 2 and 3. The output sum is

``C_i = sum over k of X'[k] * u[k mod r]``

with the weight ``u[t] = (round(16384 cos(2 pi t / r)),
round(-16384 sin(2 pi t / r)))``, computed exactly as
``(X'_I u_I - X'_Q u_Q, X'_I u_Q + X'_Q u_I)`` and accumulated in 40 bits.
For checksum 1 the weights are (16384, 0), (-8192, -14189) and
(-8192, 14189). Because ``X' = X / 64``,

``sum over k of v^k X'[k] = sum over n of x[n] c[n]``, with
``c[n] = (1 - v^64) / (64 (1 - v W64^n))``.

The input sum is ``D_i = sum over n of x[n] * a[n]``, with
``a[n] = (round(2^18 Re c[n]), round(2^18 Im c[n]))`` (19-bit signed; for
checksum 1 the largest part is -185,956, at ``n = 43``), computed exactly as
``(x_I a_I - x_Q a_Q, x_I a_Q + x_Q a_I)`` and accumulated in 40 bits. One
multiplier forms the four products of a branch output in the four clocks
that every branch takes. At the frame's last input ``D_i`` is rounded to
the output scale, ``D'_i = (D_i + 8) >>> 4``, and latched with parity.
The checksum fails when ``|C_i,I - D'_i,I| > TOL_CHECKSUM`` or the same
holds for Q. Checksum 1 uses the FFT's complex multiplier, which is idle in
stage 3.

The weights are chosen so that no error inside the FFT can cancel. An error
``e`` made at one butterfly output of stage 1, or in one stored word,
reaches the 16 (or 64) outputs that depend on it as a geometric sequence,
and its part in ``C_i`` is ``e (1 - v^64) / (16 (1 - v^4 W16^n))`` or the
like, which is never zero because ``v^64`` is not 1. An error in stage 2
or 3 reaches 4 outputs or one, with the same result. Weights ``W64^(-k m)``,
which reproduce a single input ``x[m]``, are blind to most stage 1 errors
(a 90 degree turn of one output, for example), since their sum over the
affected outputs vanishes.

The part of an error that reaches checksum 1 shrinks with the stages it
passes. The table gives, for an error ``e`` in I or Q at each place, the
smallest change of the larger of ``C_I`` and ``C_Q`` over all positions of
that place, and the error size above which the checksum always fails
(tolerance plus the largest fault-free residual, 128 + 67.2 LSB, divided by
the factor). Smaller errors are left to the energy check and may pass both.

.. list-table::
   :header-rows: 1

   * - Place of the error
     - Smallest factor
     - Always detected above
   * - FFT output word
     - 0.866
     - 225 LSB
   * - stage 2 result
     - 0.158
     - 1,232 LSB
   * - stage 1 result
     - 0.0396
     - 4,930 LSB
   * - stored input word ``x[n]``
     - 0.0099
     - beyond the input range

A stored input word has no check of its own, since the frame memory word
carries no spare bit, and the input sum is formed from the branch output
before it is stored.

Tolerances. Both tolerance registers reset to values set from the
reference model: ``TOL_ENERGY`` to 2^24, against a largest fault-free
residual of about 2^22.6 found over full-scale random, tone and searched
frames, and ``TOL_CHECKSUM`` to 2^21 (128 LSB), above the bound of 67.2 LSB
that holds for any input and each of the three checksums. An inversion of
bit 13 in any one stage 1 result changes checksum 1 by at least 2.5 times
this tolerance. The study is in ``model/README.rst``.

Configuration copies. The checks use clk_samp copies of ``CHECK_ENABLE``,
``TOL_ENERGY`` and ``TOL_CHECKSUM``. Each enable bit is a static level that
passes its own two-register synchronizer, without a toggle, and is used in
the clock in which the verdict is loaded. A verdict loaded within three
clk_samp clocks of a change may therefore use the old or the new bit, and
two bits changed by one write may take effect one clock apart. The two
tolerances cross as a pair by a toggle: the clk_ring side inverts it at a
ring write of either tolerance and at a refresh every 256 clk_ring clocks
(10.24 us), and the clk_samp side loads both copies from the clk_ring
registers when the synchronized toggle differs from the last one taken. A
refresh in the clock of a tolerance write is that write's own toggle. An
upset of a copy thus lasts until the next refresh at most.

No verdict uses a torn tolerance. The copies are loaded at the third or
fourth clk_samp edge after the clk_ring edge that inverted the toggle (the
fourth where the first synchronizer register goes metastable), 14.8 to
29.6 ns after it. A clk_ring tolerance register changes only in the clock of a
ring write to it, which inverts the toggle in that clock, so the next
change comes one clk_ring period (40 ns) after a toggle at the earliest,
after the load. Each load takes whole values, and a toggle level lasts at
least 40 ns, so two toggles in consecutive clk_ring clocks are both seen
and taken in order. Release 1.1 loaded the copies only at a ring write, so
an upset lasted until the next tolerance write or ``rst_ring_n``. An upset
of bit 31 of the checksum copy, for example, kept checksum 1 from ever
failing.

Accumulator parity. Every accumulator and latched check register (the two
energy accumulators, the latched ``E_in``, the input and output checksum
accumulators and the latched ``D'_i``) carries an even parity bit written
with every update and checked in every clock. A mismatch flags the frame
whose values the register holds: the ``E_in`` accumulator and the input
checksum accumulators flag the frame being input, and the latched ``E_in``
and ``D'_i``, the ``E_out`` accumulator and the output checksum
accumulators flag the frame waiting for its verdict. The latched ``E_in``
and ``D'`` are loaded a few clocks after the frame's last input (4 and 7
clocks), and an upset in that gap flags the frame then waiting for its
verdict, whose values they still hold. Frames overlap, so one upset fails
one frame only.

Delay-line parity. A parity mismatch on any tap read of a frame flags
that frame.

Verdict. Each frame gives one pulse on ``chk_valid`` with ``chk_fail``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Class
   * - 0
     - energy check
   * - 1
     - any weighted checksum
   * - 2
     - accumulator parity
   * - 3
     - delay-line parity

A class whose bit in ``CHECK_ENABLE`` is 0 never fails. ``chk_valid`` is
loaded at most 6 clocks after the ``out_*`` registers are loaded with the
frame's last output. The count from the last output:

.. list-table::
   :header-rows: 1

   * - Clock
     - Step
   * - 0
     - last output in ``out_*``; its square enters the pipeline
   * - 1
     - square of I and Q registered
   * - 2
     - sum of squares registered
   * - 3
     - ``E_out`` accumulator closes (one-clock 40-bit add); checksum
       products of the last output accumulated
   * - 4
     - compares against the precomputed bounds registered
   * - 5
     - ``chk_valid`` and ``chk_fail`` loaded

Fault injection. Each bit written to ``INJECT`` arms one fault. The write
reaches the clk_samp domain at the edge that loads its arm pulse, the third
clk_samp edge after the ring register takes it. Bits 0, 1, 2 and 4 go to
the next frame whose first branch output enters the FFT after the write
reaches clk_samp, and bit 3 to the next frame whose first sample is issued
to the filter lanes after it. For a frame whose first sample the partition
captures at edge ``C`` and issues without a wait, the write must have
reached clk_samp by edge ``C + 12`` for bits 0, 1, 2 and 4, and by edge
``C - 1`` for bit 3. A sample that waits in the queue moves both edges by
its wait.

.. list-table::
   :header-rows: 1

   * - Bit
     - Fault
     - Class that must fail
   * - 0
     - bit 30 of the ``E_in`` accumulator is inverted once, with its parity
       kept consistent
     - energy
   * - 1
     - bit 24 of checksum 1's I output accumulator is inverted once, with its
       parity kept consistent
     - checksum
   * - 2
     - the parity bit of the ``E_out`` accumulator is inverted once
     - accumulator parity
   * - 3
     - the next word written to delay-line lane 0 gets the inverted parity
     - delay-line parity (in each of the next seven frames)
   * - 4
     - bit 13 of I of one stage 1 result is inverted
     - checksum, and energy where the data gives it

An armed bit reads as 1 until the fault is applied. Bits 0 and 1 act at
the frame's first update of that accumulator and invert the bit in the
value that the update writes, bit 2 at the first update of
``E_out`` (the mismatch lasts one clock), and bit 4 on stage 1 result
word 0. A fault still armed across a ``rst_samp_n`` reset is applied after
it.

Top
---

Reorder buffer. Partition outputs are written into one of two 256-word
banks at address ``{beam, channel}``, while the other bank is read in
natural order, address 0 to 255, one word per clock. The banks swap when
beam 3 has written the last channel of a round, so a round leaves as soon
as it is complete, also at the end of a burst. Address 0 of a round is
loaded into ``chan_*`` 7 clocks after beam 3's partition loads the round's
last FFT output. A word is emitted with ``chan_valid`` only
if its beam's frame was written into that bank and not muted.
``chan_tag = {beam, channel}`` and ``chan_data`` is the FFT output word.
In steady traffic the stream carries 1,000 words per 1,000 clocks. An
assertion fires if two partitions ever write in one clock.

Muting. A beam is muted while its coefficients are not known to be whole:
after a ``rst_ring_n`` reset, from the start of the first pass with a new
bank select, and from a ring write to the golden bank that it uses, until
the end of a scrub pass that started after that event, wrote all 256 of
its words and had no recovery (Scrubber). A ring write mutes at once, because the pass in progress may
carry the new word to the partition. A frame of a beam is emitted, and its
verdict passed to the fault collector, only if the beam stayed unmuted in
every clock from the hand-over of the frame's first sample to the writing
of its first output into the reorder buffer. The mute state is kept in
clk_ring by the scrubber and reaches the reorder buffer through a
two-register synchronizer, two or three clk_samp clocks after it changes.
The reorder buffer records a frame as unmuted at its hand-over, clears the
record of both frames of a beam in every clock in which the beam is muted,
and tests it again at the first output. In steady traffic the two ends are
about 360 clocks apart, but a pause of the sample stream can hold a frame
between them for any time. Release 1.1 sampled the mute state only at the
two ends, so a frame held across a bank switch or a rewrite of a word in
use by such a pause left valid and unflagged with branches filtered by two
coefficient sets.

Scrubber. The golden copy holds two banks of 256 coefficient words, bank 0
at golden addresses 0 to 255 and bank 1 at 256 to 511, each word
``{25'b0, check[6:0], data[31:0]}`` protected by the SEC-DED code below.
While ``SCRUB_CTRL.enable`` is 1, the scrubber runs passes over the
addresses 0 to 255 back to back. At each address it reads both banks,
corrects a single error and writes the corrected word back, and sends each
partition the word of the bank that its beam uses. A double error is
counted, its golden address recorded, and neither the write-back nor the
partition write is done, so the partition keeps its last good word. Errors
are counted and corrected in checked banks only (below). The bank select
bits are latched at the start of each pass.

Pass timing. A word's handshake (Coefficient crossing) takes 4 to 6
clk_ring clocks from one ``coef_req`` toggle to the next: the partition's
clk_ring input register, two clk_samp synchronizer registers, a clock to
capture, the write (a clock later where the filter reads that address), and
two clk_ring synchronizer registers for the acknowledge. The golden reads
run up to two addresses ahead, and the port needs at most 5 clocks per
address (two reads, two write-backs and one ring access, since a ring
packet takes six clocks), so a word never takes more than 6. The first
toggle comes 5 clocks after the start of the pass, 6 where a ring access
takes the clock of the first read, and the pass ends with the last
acknowledge, so a pass takes 1,029 clocks (41.2 us) at 4 clocks per word
and 1,542 clocks (61.7 us) at most. A word with a double error is not
sent, which shortens the pass. The testbench's ``scrub`` run measures
42.3 us. Passes follow each other with one clock between them, so in normal
operation a coefficient word is rewritten at least every 1,543 clk_ring
clocks (61.7 us), against the 100 us limit.

Pass start. A pass starts in the clock after ``pass_running`` is found low
while ``SCRUB_CTRL.enable`` is 1. A fresh start sets the word count and
``last_sent`` to 0, latches the bank selects, clears ``missed``, and starts
the fetch at address 0 with an empty queue, no scrub read in flight and a
reservation count of 0. Words left in the queue from the previous pass are
dropped there. A start is not fresh, but resumes the pass, when the word
count is sound (its parity bit agrees, see below) and lies between 1 and
255. This happens only after an upset has cleared ``pass_running`` in the
middle of a pass. A resumed pass keeps its count, ``last_sent``, the bank
selects in use and the ``missed`` bits, and restarts the fetch from the
count as described under Recovery. It is counted as a recovery.

No word is handed over while ``pass_running`` is low, also in the clock in
which an upset has cleared it. The scrubber's datapath clock runs only
while a pass runs, a ring access is pending or a read or write-back is in
flight. A hand-over in a clock with none of these would move the count on
and toggle ``coef_req`` while the lane registers keep the previous word,
and the resumed pass would go on after a word that was never sent. Held
back, the word is sent by the resumed pass, which fetches it again from
the count.

Word count. The scrubber counts the words that it hands to the partitions
in a pass (``words_sent``, 9 bits) and keeps a parity bit
(``words_parity``) equal to the XOR of the count's bits, written with every
change of the count. The count is sound while the two agree. A word is
handed over only while a pass runs, only if the head of the queue passes
its parity check (Queue and lane parity), and only if the head's address
equals the count. A pass completes once the count has reached 256, the word
of address 255 has been handed over (``last_sent``) and every lane has its
acknowledge, unless in that clock a waiting lane fails its parity check or
a bank 1 word of address 255 arrives without its bank 0 word (Queue and
lane parity). The count, its parity bit and ``last_sent`` are cleared when
a pass completes, at a fresh start and at an abandon, so between passes the
count is 0.

Queue and lane parity. Each of the two queue entries carries a parity bit
(``fifo_parity``) over its address, both data words and both double-error
flags. The bank 0 word held for the push (``half_data``, ``half_double``)
carries its own parity bit (``half_parity``), written with it from the
corrected word. At the push the entry's bit is ``half_parity`` XOR the
parity of the address, the bank 1 word and its double-error flag, so that
an upset of the held bank 0 word between its read and the push is seen as
well. The check is made whenever the head is ready for a hand-over. A head
that fails it is not handed over, and the fetch restarts from the count
(Recovery), so the word is read again from the golden copy.

Each lane keeps a parity bit (``lane_parity``) over its ``coef_addr`` and
``coef_data`` bits, written with them at the hand-over. While a lane waits
for its acknowledge, its three registers are checked in every clock. A
lane that fails the check may have given its partition a wrong address or
wrong data, and a second request would send the same registers again.
The scrubber therefore steps back: in the clock of the failed check the
count goes back by one, with its parity, ``last_sent`` is cleared, and the
fetch restarts from the new count as under Recovery. The last word is then
read again and handed over to every lane once all lanes have their
acknowledges, with fresh address, data and parity. The failing lane's
parity bit is inverted in the clock of the step back, so that one upset
gives one step back. No word is handed over, no word timeout resends, and
no pass completes in a clock in which a waiting lane fails its check. No
word is handed over in a clock in which a bank 1 word arrives without its
bank 0 word either.

A step back also follows a bank 1 word that arrives with no bank 0 word
read since the last one, when its address is one below the count. That
address was handed over with a word made of another read (see the read
tags below), and it is sent again. Such a word with any other address
restarts the fetch from the count, as before.

A step back is allowed while ``SCRUB_CTRL.enable`` is 1 and the count is
sound and lies between 1 and 256. A waiting lane that fails its check when
no step back is allowed abandons the pass.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Covers
     - Written
     - Checked
   * - ``half_parity``
     - 1
     - ``half_data``, ``half_double``
     - with the bank 0 word
     - through the entry's bit at the head
   * - ``fifo_parity``
     - 1 per entry
     - address, both words, both double-error flags
     - at the push, moved with the entry
     - when the head is ready
   * - ``lane_parity``
     - 1 per lane
     - the lane's ``coef_addr`` and ``coef_data`` bits
     - at the hand-over, inverted at a step back
     - in every clock while the lane waits

Word timeout. During a pass the scrubber counts the ready clocks since the
last hand-over, since the start of the pass or since the partitions came
out of reset (``word_clocks``, 5 bits). A ready clock is one in which the
scrubber sees the partitions out of reset. After 32 ready clocks without a
hand-over the word timeout fires, and the count starts again, so the
timeout fires every 32 ready clocks while no word is handed over. In normal
operation a word is handed over at most 6 clocks after the previous one, so
the timeout never fires there. When it fires:

* every lane still waiting for its acknowledge takes its synchronized
  ``coef_ack`` level as the new reference and toggles ``coef_req`` again in
  the next clock, so the partition writes the word that the lane holds
  once more and acknowledges it;
* the fetch restarts from the count (Recovery), if a restart is allowed;
* if no lane was waiting and no restart is allowed, the pass is
  abandoned.

Recovery. The fetch restarts from the count in the clock of one of these
events:

* the partitions are ready for the next word and the head of the queue
  holds another address or fails its parity check;
* a word arrives for the full queue (the restart comes in the clock after);
* a bank 1 word arrives with no bank 0 word read since the last one, and
  its address is not one below the count;
* the word timeout fires.

A restart is allowed while ``SCRUB_CTRL.enable`` is 1 and the count is
sound and below 256. The fetch address is set to the count,
bank 0 first, the scrub reads in flight are dropped (ring reads are kept),
and the queue and the reservation count are cleared. The lanes, the count,
``last_sent``, the bank selects in use and the loaded flags are left as
they are. The first word after a restart is handed over at most 6 clocks
later, as at the start of a pass. If the count is not sound when the head
of the queue holds another address, the count is set to the head's
address instead, with its parity, and the word is handed over in the next
clock. An event of the list above that allows neither a restart nor a new
count abandons the pass. None of these events occurs in a pass without an
upset.

Every recovery (word timeout, restart of the fetch, new count from the
head, step back, resumed pass) sets every beam's ``missed`` bit, so a pass
in which one has taken place sets no beam loaded at its end and leaves the
loaded flags as they are, as an abandoned pass does. A beam that waits for
its first full pass after a bank switch then waits one pass more.
Recoveries and abandoned passes are counted together in
``SCRUB_STATUS[15:8]`` (saturating at 255), and each sets
``FAULT_FLAGS[21]``. At most one is counted per clock.

Pass watchdog. The scrubber also counts the ready clocks of a pass
(``pass_clocks``, 11 bits), holding the count at 2,047 (81.9 us). Once it
has reached 2,047, the next word timeout abandons the pass instead of
recovering. The watchdog is the last resort for a pass that recoveries do
not move on, for example a partition that never acknowledges. It does not
end a pass that is slow but hands over words.

Abandon. An abandoned pass sets no beam loaded, clears the fetch, the scrub
reads in flight, the queue, the reservation count, the word count and
``last_sent``, and the waiting and resend state of every lane, and the
synchronized ``coef_ack`` levels become the references. The next pass
starts fresh in the following clock at address 0. A request may be left in
flight by an abandon. Its acknowledge is synchronized within 5 clocks of
the request, and the next pass makes its first request 6 clocks after the
abandon at the earliest, taking the acknowledge levels as its references
then, so the late acknowledge is never taken for the new word's.

Upsets of the pass state. Whichever one register of the table below an
upset hits, every pass that completes has handed over the addresses 0 to
255 in order, each with the words of both banks read at that address in
the pass, except for the registers named in the paragraphs after the
table. A word is handed over more than once only after a new count from
the head (the count set low by the upset) or after a step back, which
hands the last word over again.

.. list-table::
   :header-rows: 1

   * - Register
     - Upset
     - Outcome
   * - ``fetch_address``
     - any bit while the fetch runs
     - A word reaches the head out of order, or the fetch stops and the
       word timeout fires. The fetch restarts from the count.
   * - ``fetch_bank``
     - set before a bank 0 read
     - The bank 1 word arrives without its bank 0 word and the fetch
       restarts.
   * - ``fetch_bank``
     - cleared before a bank 1 read
     - The bank 0 word is read twice. The pass completes with every word
       right, slowed by a reservation count one high.
   * - ``fetch_active``
     - cleared during the fetch
     - The word timeout fires and the fetch restarts.
   * - ``fetch_active``
     - set after the last read
     - Addresses 0 and 1 are fetched again. Before the last hand-over the
       word of address 0 reaches the head out of order or arrives for the
       full queue, and the fetch restarts from the count. After it, the
       pass completes and the next pass drops the words at its start.
   * - ``tag1_*``, ``tag2_*``
     - valid, ring, bank or address bit of a scrub read
     - The result is lost, repeated, or queued with another address or
       without its bank 0 word. The fetch restarts, at once or by the word
       timeout.
   * - ``fifo_count``
     - lowered
     - A queued word is lost, the next one is out of order and the fetch
       restarts.
   * - ``fifo_count``
     - raised to 1 or 2
     - A word already handed over reaches the head out of order and the
       fetch restarts.
   * - ``fifo_count``
     - raised to 3 during a pass
     - The fetch restarts in the clock after.
   * - ``fifo_count``
     - any bit between passes
     - No effect, since the next pass clears the queue at its start.
   * - ``fifo_address``, ``fifo_data0``, ``fifo_data1``, ``fifo_double0``,
       ``fifo_double1``, ``fifo_parity``
     - any bit of an entry
     - The entry fails its parity check when it is at the head and the
       partitions are ready, and the fetch restarts from the count.
   * - ``reserved``
     - any bit during the fetch
     - Depending on the count's new value, the fetch stops and the word
       timeout restarts it, or the reads run one address ahead and the
       pass completes later, or the fetch runs beyond the queue and
       restarts in the clock after a word arrives for the full queue.
   * - ``reserved``
     - any bit after the last read of a pass, or between passes
     - No effect, since the next pass clears the count at its start.
   * - ``words_sent``
     - any bit before the last hand-over of a pass, the top bit at the
       start of the pass included
     - The parity no longer agrees. When the next word reaches the head
       out of order, the count is set to its address and the pass goes
       on.
   * - ``words_sent``
     - any bit but the top one after the last hand-over
     - No effect: the pass completes.
   * - ``words_sent``
     - top bit cleared after the last hand-over
     - The pass does not complete. The word timeout abandons it.
   * - ``words_sent``
     - any bit between passes
     - No effect, since the count is not sound and the next pass starts
       fresh.
   * - ``words_parity``
     - any time
     - No effect.
   * - ``last_sent``
     - set during the pass
     - No effect, since the count is below 256.
   * - ``last_sent``
     - cleared after the last hand-over
     - The word timeout abandons the pass.
   * - ``half_valid``
     - cleared between the two reads of an address
     - The fetch restarts at the bank 1 word.
   * - ``half_data``, ``half_double``, ``half_parity``
     - any bit between the bank 0 read and the push
     - The entry fails its parity check at the head, and the fetch restarts
       from the count.
   * - ``half_data``, ``half_double``, ``half_parity``
     - any bit after the push
     - No effect, since the next bank 0 read writes all three.
   * - ``coef_addr``, ``coef_data``, ``lane_parity``
     - any bit of a lane that waits for its acknowledge
     - The scrubber steps back in the clock of the upset, and the word is
       read again and handed over once more. The partition's outcome is
       given below.
   * - ``coef_addr``, ``coef_data``, ``lane_parity``
     - any bit of a lane that does not wait
     - No effect. The partition took the word at its first clk_ring edge
       after the request, and the next hand-over to the lane writes all
       three.
   * - ``pass_running``
     - cleared during a pass, also in the clock of a hand-over
     - No word is handed over in that clock. The pass resumes in the next
       clock from the count, or starts fresh if it had handed over no word
       yet or all 256.
   * - ``pass_running``
     - set in the clock between two passes
     - No pass starts fresh. The word timeout restarts the fetch from
       address 0, and the pass runs as a recovery with the bank selects
       and ``missed`` bits of the last pass, so it sets no beam loaded. The
       next pass starts fresh.
   * - ``pass_running``
     - set while scrubbing is off
     - Nothing is fetched, and the word timeout abandons the pass.
   * - ``pass_clocks``
     - any bit
     - No effect unless a word timeout follows in the same pass after the
       count has reached 2,047. That timeout abandons the pass.
   * - ``word_clocks``
     - any bit
     - The word timeout can fire early. Waiting lanes send their word
       again and the fetch restarts. A lane whose request was still on its
       way can lose it, and the next timeout sends it again, or the
       partition writes the word twice and the extra acknowledge is taken
       as for a cleared ``waiting`` bit.
   * - ``waiting``
     - set with no word outstanding
     - The word timeout fires and the lane sends the word it holds again.
       The partition writes it once more, and the pass goes on.
   * - ``waiting``
     - cleared during a handshake
     - The next word can be handed over before that lane's acknowledge,
       but not within 4 clocks of the request, since the other lanes wait
       for theirs. The partition has taken the word within 2 clocks, and
       the pass completes.
   * - ``resend``
     - set
     - The lane requests the word it holds again, and it is written again.
       The extra acknowledge is taken as for a cleared ``waiting`` bit.
   * - ``writeback_valid``, ``writeback_held``
     - either bit set alone
     - Nothing is written. The bit is cleared in the next clock.

An upset of a partition's coefficient-request ``settle`` count inside the
toggle's synchronizer window loses one request. The lane waits, the word
timeout fires, and the word is sent again.

An upset of a lane's ``coef_data`` between the hand-over and the
partition's clk_ring edge gives the partition a wrong word at the right
address. It is overwritten by the word sent after the step back, within 14
clk_ring clocks of the first hand-over. An upset of a lane's ``coef_addr``
in the same window makes the partition write the word at another address.
The word sent after the step back restores the right address, but the other
address keeps the wrong word until the pass writes it again. That is later
in the same pass for a higher address and in the next pass for a lower one,
so at most one pass with one recovery (1,580 clocks). The upset then costs
what an upset of a word in a coefficient SRAM costs, but it is counted as a
recovery and flagged.

A read tag whose valid bit is set on a clock without a read, or whose ring
bit is cleared on a golden ring read between the two reads of an address,
can queue a word made of another read as the bank 1 word of that address.
If that word is handed over before the real bank 1 word arrives, the real
word arrives for an address one below the count, and the scrubber steps
back and sends the address again. Otherwise the real word restarts the
fetch before the queued one is handed over. The partitions on bank 1 hold
the wrong word until it is sent again, within 14 clk_ring clocks of the
first hand-over.

The bank select of each beam is held in three registers (``bank_in_use``,
``bank_copy_b``, ``bank_copy_c``), voted every clock and written again from
the vote, so an upset of one of them is outvoted in its own clock and
corrected in the next, and the beam keeps its own bank's words. The three
share their next-state logic, so a transient in it is not outvoted; that
takes a strike within one clock's latching window of one of a few gates.
An upset that clears a beam's ``missed`` bit or sets its ``loaded`` bit
can leave the beam loaded with a word that the pass did not write. These
two registers decide the mute, and none of the checks covers them.

The partition's own crossing registers are not covered either. An upset
of the clk_ring address register (``address_ring``) from the edge that
takes the request until the clk_samp capture, at most three clk_samp
clocks, or of the write address (``write_addr``) from the capture until
the write, makes the partition write the word at another address and
acknowledge it. The scrubber cannot see this. The word's own address
then waits for the next pass, up to two passes between rewrites (3,086
clocks, 123.4 us), and the other address holds the wrong word until it is
written again. An upset of ``data_ring`` or ``write_data`` in the same
windows writes a wrong word at the right address, which stays until the
next pass. Closing this needs a parity bit across the crossing, checked
in the partition, and so a change of the partition and of its ports.

Bound across one upset. The time between two rewrites of a word stays
within 100 us (2,500 clk_ring clocks) across one upset of any register of
the table, of the queue data, double-error and parity registers, of the
lane registers (``coef_addr``, ``coef_data``, ``lane_parity``), of the
read tags, and of a partition's ``settle`` count:

.. list-table::
   :header-rows: 1

   * - Case
     - Cost
     - Longest time between two rewrites
   * - normal operation
     - none
     - 1,543 clocks (61.7 us)
   * - one step back (lane parity, or a lone bank 1 word for the address
       one below the count)
     - at most 12 clocks
     - 1,555 clocks (62.2 us)
   * - one recovery in a pass (word timeout, restart of the fetch, failed
       queue parity, new count, resumed pass)
     - at most 38 clocks
     - 1,581 clocks (63.2 us)
   * - pass abandoned by a word timeout after its last hand-over
     - at most 38 clocks
     - 1,581 clocks (63.2 us)
   * - pass slowed by a reservation count one high
     - at most 8 clocks a word
     - 2,061 clocks (82.4 us)

A recovery costs the 32 ready clocks of the word timeout in place of the
at most 6 of a normal word, and at most 6 clocks from a restart to the
next hand-over, so 38 clocks at most. A restart at an out-of-order head,
at a head that fails its parity check, at an overflow or at a lone bank 1
word comes sooner than the timeout. A pass that contains one recovery
therefore takes at most 1,542 + 38 = 1,580 clocks, and a word then waits
at most that plus the clock between passes. A pass abandoned by the
timeout after its last hand-over ends at most 38 clocks after it, so it
adds at most 38 clocks to the gap of a word.

A step back after a lane check comes while the lane waits, so at most 6
clocks after the first hand-over of the word. Every lane has its
acknowledge within 6 clocks of that hand-over, and the word read again is
handed over at most 6 clocks after the step back, so the repeated
hand-over comes at most 12 clocks after the first one. The next word then
follows at most 18 clocks after the first hand-over, against 6 without
the upset, and every later hand-over moves by at most 12 clocks. A step
back after a lone bank 1 word comes at most 3 clocks after the hand-over
of the wrong word, since the real bank 1 read is held back by at most one
ring access and two write-backs, and costs less. A pass with one step
back takes at most 1,542 + 12 = 1,554 clocks.

With a reservation count one high, the reads of an address begin only
after the previous word has been handed over: a clock for the count, two
reads, two clocks of read latency and a clock for the queue, and up to
three clocks of the port taken by a ring access and two write-backs, so a
word takes at most 8 clocks and the pass at most 6 + 8 x 256 = 2,054
clocks. The longest gap is then the word of address 255, written at most
6 clocks before the end of the previous pass, the clock between passes and
2,054 clocks of the slow pass: 2,061 clocks (82.4 us). The slow pass hands
over words all along, so the watchdog does not end it.

The worst case over all these single upsets is therefore 2,061 clocks
(82.4 us) against the limit of 2,500 clocks (100 us), and in normal
operation it is 1,543 clocks (61.7 us). An upset that abandons a pass in
mid-pass is not in the table, since every such event recovers, and an
upset of one bank select register has no effect. The bound does not hold
for the partition's crossing registers described above (up to 3,086
clocks), which are not the scrubber's. Upsets of ``missed`` and ``loaded``
change the mute only, and
upsets of the write-back slot change a golden word, so neither moves a
rewrite. Two or more upsets in one pass can still end in an abandon in
mid-pass and a gap of up to 3,592 clocks (143.7 us) or more.

Release 1.2 abandoned the pass at every event of the Recovery list and
started the next pass from address 0, so one upset could leave a word up to
3,592 clk_ring clocks (143.7 us) without a rewrite. It also kept the count
of a completed pass until the next start, so an upset that set
``pass_running`` after a completed pass completed another pass at once
without a word, and could set loaded a beam whose golden bank the ring had
written in the meantime. The queue entries, the held bank 0 word and the
lane registers had no parity in release 1.2. An upset of a queued
double-error flag withheld one word from every beam on that bank for the
pass, and an upset of a lane's address register wrote the word at another
address, each with no recovery, count or flag, so the word waited up to two
passes (3,086 clocks, 123.4 us). Its bank select was one register per beam,
so an upset of it sent the beam the other bank's words for the rest of the
pass and the word waited up to two passes as well.

Write-back registers. Each bank has one write-back slot: the held address
(``writeback_address``, 8 bits), the held codeword (``writeback_codeword``,
39 bits) and two flags, ``writeback_valid`` and ``writeback_held``. All are
cleared by ``rst_ring_n``. When a single error in a checked bank is
corrected, the slot takes the address and the corrected codeword and sets
both flags in the same clock. Both flags are cleared in the clock in which
the write-back is done or a ring write to that golden address cancels it.
A write-back is pending, takes the golden copy's port and holds back the
scrub reads only while both flags are set. A flag found set without the
other is cleared in the next clock. An upset of either flag alone
therefore writes nothing, also before the first correction in a bank, when
the cleared slot holds address 0 and an all-zero codeword that is itself a
valid codeword. An upset of the held address or codeword while a
write-back is pending writes one wrong golden word, as a ring write of a
wrong word would. Release 1.2 had no reset on the held address and
codeword and no second flag, so an upset of ``writeback_valid`` before the
first correction wrote their power-up content into the golden copy, and one
after a write-back wrote the old word again.

Release 1.1 had none of these checks. An upset that stopped a pass stopped
the passes for good, with ``SCRUB_STATUS[4]`` high, the pass count frozen
and no flag, and the coefficient SRAMs were not rewritten again until a
reset. An upset of the fetch address, the queue count, the reservation count
or ``last_sent`` let a pass complete with addresses skipped, and an upset of
the fetch bank or of a read tag's bank bit let a pass complete after handing
over one address with the bank 0 word of another. A beam switched to the
other bank by such a pass could become loaded with a stale word.

Checked banks. The scrubber checks a bank once the ring has written a word
into it since ``rst_ring_n`` (any ``GOLD_WDATA`` write, raw writes
included), and while ``SCRUB_CTRL.enable`` is set and a beam is set to it.
No bank is checked after reset, and bank 0, which every beam uses from
reset, becomes checked when scrubbing is enabled. If the enable is cleared
during a pass, the rest of that pass checks the written banks only. An
unchecked bank is read at every address as before, but its single errors
are neither counted nor written back and its double errors are neither
counted, recorded in ``DED_ADDR`` nor flagged. ``SCRUB_STATUS[7:6]`` shows
the checked banks. The power-up data of a bank that is never loaded then
gives no errors, while a standby bank that software has loaded is checked,
so its own corruption is seen before it is switched in. The logic costs two
registers and a few gates at the top. Writing both banks at bring-up, as the
integration notes still do, avoids the power-up errors without logic, at
256 more ring writes (1,536 clk_ring clocks, 61.4 us), but a bring-up that
skips the unused bank would again count its errors in ``SCRUB_ERRORS``, set
flag 20 within a pass of each clear and overwrite ``DED_ADDR``, and masking
flag 20 would hide a real double error in the bank in use. Release 1.1
checked both banks always, with those results.

SEC-DED code. Data bit ``d[i]`` (``i = 0 .. 31``) has position ``pos(i)``,
the ``i``-th integer from 3 upwards that is not a power of two (3, 5, 6, 7,
9, ..., 38). Check bit ``c[k]`` (``k = 0 .. 5``) is the XOR of the data
bits whose position has bit ``k`` set. Check bit ``c[6]`` is the XOR of all
32 data bits and ``c[0] .. c[5]``. On a read the syndrome ``s`` is the
recomputed ``c[5:0]`` XOR the stored one, and ``P`` the XOR of all 39
stored bits:

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``P``
     - Outcome
   * - 0
     - 0
     - no error
   * - 0 to 38
     - 1
     - single error: ``s = 0`` is ``c[6]``, ``s = 2^k`` is ``c[k]``,
       otherwise the data bit at position ``s``; corrected
   * - 39 to 63
     - 1
     - no single bit gives this: treated as a double error
   * - not 0
     - 0
     - double error

Coefficient crossing. For each word the scrubber drives ``coef_addr`` and
``coef_data`` and toggles ``coef_req``. The partition registers all three
in clk_ring at its edge (the request register is cleared by the ring reset,
the address and data registers have no reset), synchronizes the
toggle into clk_samp, writes port B of its coefficient SRAM in a clock when
port A is not on that address, and toggles ``coef_ack``. The scrubber holds
address and data until the synchronized acknowledge. Each side sees the
other side's reset through a synchronizer: while the other side is in
reset its toggle is ignored, and after release each side takes the other's
current toggle level as its reference without acting on it; the scrubber
then sends the word again.

Fault collector. Three copies hold sticky flags by beam and class, for a
golden double error and for a scrub recovery or abandoned pass, the
failing verdict count and the mask, and drive ``fault_irq`` (level, high
while an unmasked flag is set). Each copy computes its own next state from
the majority of its own state and the two other copies' state, so an upset
of one copy is corrected in the next clock. The copies are independent in
the netlist: each is its own module, kept whole by synthesis, and each
takes a frame's verdict (``chk_valid`` qualified by the reorder buffer's
emit decision) and every other input straight from registers or ports. No
logic gate outside a copy feeds the data inputs of more than one copy, so a
transient in one gate changes at most one copy. Buffers and inverters that
only repeat one register's output may serve several copies, since a
transient there acts as an upset of that register. The three copies share
the clk_samp clock tree and the reset synchronizer, as every register of
the clock domain does. The copies stand in three fenced regions at least
50 um apart, so that one particle strike cannot upset two copies of a bit. The outputs (``fault_irq``, the flags, mask and
count seen by the ring) are voted after the copies.

Beside its count, each copy keeps two registers that are set when the
lower 16 bits, and when all 32 bits, of the count it writes are all ones,
so that the increment and its saturation need no wide compare of the voted
count. They are the copy's own and are not voted. An upset of either
changes that copy's count at most once, and the vote corrects the count in
the next clock. ``fault_irq`` is loaded
at most 5 clocks after the top's pin of a partition sees ``chk_valid`` with
a failing class, so the frame verdict reaches the pin at most 11 clocks
after the frame's last FFT output, against a limit of 12.

Resets
------

``rst_samp_n`` and ``rst_ring_n`` may be asserted at any time and are
brought into each clock domain of each level by a reset synchronizer of
four flops. The first two are cleared by the pin and hold the reset until a
clock edge has sampled it, so a pulse of any width is seen. The last two
are plain registers, so the logic is reset and released only just after a
clock edge: no register, and no SRAM pin, changes between clock edges, and
a write that is at an SRAM's pins when the reset pin falls is either done
whole or not at all. The reset takes effect after the second or third clock
edge that follows the pin's fall (the third where the first plain stage
goes metastable), lasts at least one clock, and ends after the fourth or
fifth edge that follows the pin's rise (the fifth where the first stage
goes metastable on the release). Simulation gives the second and the
fourth edge. The clock must run while the reset is low, and a source must
not rely on the boundary clock of either range. A reset of one domain
leaves the other running.

Each domain sees the other's reset through a synchronizer of the same kind
in its own clock. In the partition, the clk_samp view of the clk_ring reset
starts from the pin and ends only after the partition's own clk_ring
synchronizer has released. Any ``coef_req`` toggle that a clk_ring reset
causes starts after the second clk_ring edge that follows the pin, and
passes the partition's clk_ring input register and two clk_samp registers,
so it arrives at least one clk_ring period after the view shows the reset.
The partition takes the toggle level as its reference, without a write,
until seven clk_samp clocks after both resets are released, which covers
its synchronizer and one clk_ring period. The release order holds while
one clk_ring period is shorter than seven clk_samp periods (52 ns against
40 ns).

At the top, the scrubber's view of the clk_samp reset is taken from the
``rst_samp_n`` pin by a synchronizer in clk_ring, and each ``coef_ack``
passes two clk_ring registers. A partition clears ``coef_ack`` after the
second or third clk_samp edge that follows the pin, so the acknowledge is
sampled no earlier than the view's first plain stage samples the pin. The
view therefore changes no later than the cleared acknowledge, at the same
edge at worst, and the scrubber, which takes the reference in the next
clock, never counts a word as written by a partition in reset. The margin
is one clk_samp period less setup time and the skew between the two reset
paths.

The clk_ring copies of clk_samp state, the partition's copies of its
counters and the top's copy of ``FAULT_FLAGS`` and ``FAULT_COUNT``, are
cleared with their handshakes by the clk_ring view of ``rst_samp_n`` only.
A ring reset leaves them running, so they follow their sources through it
and the first packet served after it reads current values.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_samp_n``
     - distributor, partitions' datapaths, reorder buffer and fault
       collector restart; delay lines and frame memory are cleared;
       ``chan_valid`` and ``fault_irq`` are low; fault flags and clk_samp
       counters and the partitions' complete-set marks are cleared.
       Coefficient SRAMs, the golden copy and all ring registers keep their
       contents.
   * - ``rst_ring_n``
     - ring nodes, ring registers (tolerances, enables, mask, bank
       selects), the scrubber and its counters restart; every beam is
       muted until a full pass, and both golden banks count as unwritten.
       The partitions' complete-set marks are kept, and the clk_ring copies
       of clk_samp state keep following it.
       Packets in flight are lost. The clk_samp datapath keeps running,
       and its copies of the enables and tolerances return to the reset
       values with the registers.

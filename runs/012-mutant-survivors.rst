Mutant survivors of both levels
===============================

The sign-off command's mutant check passes at both levels, but its current
draws leave eleven survivors: six in the partition's draw and five in the
top's. Each was read against the RTL, applied by hand in a scratch copy of
the project and run against the unit tests. Nine are now killed by new unit
tests under ``tests/unit``, and two are shown below to change no output.
The design, the draws and the sign-off configurations are unchanged. Both
draws were taken with ``signoff run signoff/NAME.toml --only mutants`` and
the default seed.

.. code-block:: text

   pfb_beam  PASS  mutants  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
                            control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   pfb_top   PASS  mutants  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
                            control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Cause
-----

The testbench sees only the top's ports, and most survivors change nothing
there. Four of them act only inside a unit whose output the rest of the
design reads at other times or under other conditions: a read port that
reads in idle clocks, a clock gate that moves two accumulators to the
falling edge, a ``chk_fail`` that keeps its last verdict through a reset
and a ``gold_write`` that keeps its last value. One adds a frame memory
read in a clock that the schedule leaves idle. Two need a state that no run
of under 40 s reaches or that the design never enters: bit 25 of a 32-bit
counter, and a carry of the input energy adder that needs bits 32 to 38 of
the sum all set. One weakens the fault collector's vote, which the bench
cannot see because the three copies always agree. One acts only when a
reset pulse falls between two clock edges, which the reset synchronizer
allows in test mode alone. The remaining two, one in each draw, change no
output at all.

Fix
---

Every new test drives one unit and compares what it does with the
specification, and runs in ``make unit-rtl``. A hand mutant changes the
module's text, so it acts in every instance of the module and not only in
the instance of the draw. The checksum gate's mutant was therefore also
applied to that gate alone, since in every gate it also breaks the FFT
engine.

.. list-table::
   :header-rows: 1

   * - Unit test
     - Checks
   * - ``registers_samp``
     - the partition's clk_samp counters hold every bit between events and
       stop at all ones (loaded near the limits, as no run can count that
       far); the tolerance copies take a ring value from the third clock
       after its toggle, never a value that changes without one, and hold
       the reset values after a ring reset, also where the reset falls
       between two clock edges
   * - ``accumulator``
     - the 40-bit prefix adder on every run of ones with a carry into each
       end and on 20,000 random sums; the parity accumulator's restart,
       flips and parity against a model
   * - ``clock_gate``
     - the gated clock is low with ``clk`` and passes exactly the high
       phases whose enable or test mode was set at the rising edge
   * - ``fault_vote``
     - one fault collector copy sets, counts, masks and clears faults, and
       outvotes a single upset bit of its flags, count or mask in either
       peer or in itself, at all zeros and all ones
   * - ``fft_schedule``
     - every read of the frame memory's port A, every output word and the
       verdict fall on the clocks of the frame memory port schedule of the
       specification, in steady traffic and after a reset; the reset
       clears a failing ``chk_fail``
   * - ``sram_wrapper``
     - the two-port SRAM wrapper reads and writes every word, holds its
       read data while the read port is idle, and keeps both ports off in
       test mode and scan shift
   * - ``top_registers``
     - ring writes reach the scrub, mask, clear and golden copy outputs,
       and every output is at its reset value in and after a ring reset

Results
-------

Each mutant was written into a copy of the project as a one-line edit of
the RTL, and ``make unit-rtl-NAME`` was run in that copy. The failing lines
are quoted from the unit test logs.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Module, line
     - Change
     - Killed by
     - Evidence
   * - ``pfb_beam`` 0
     - ``beam_registers_samp.sv:112``
     - ``sat_count[25]`` stuck at 0 in the hold path
     - ``registers_samp``
     - fails: ``saturation count 585a5a5a, expected 5a5a5a5a`` and
       ``fc000005, expected ffffffff``
   * - ``pfb_beam`` 3
     - ``prefix_adder_40.sv:25``, input energy adder
     - carry from bit 31 stuck at 1 in the level-5 merge of bit 38
     - ``accumulator``
     - fails: ``7fffffffff + 0000000000 = ffffffffff``; in every instance
       it also fails ``checksum_faults`` and ``fft_core``, through the
       checksum accumulators
   * - ``pfb_beam`` 19
     - ``sync2.sv:13``, tolerance toggle synchronizer
     - ``sync_out`` never reset
     - ``registers_samp``
     - fails: ``tolerances 00720000 00007200, expected 01000000 00200000``
       after a reset between two edges
   * - ``pfb_beam`` 24
     - ``clock_gate.sv:8``, checksum 1's gate
     - ``clk`` inverted at the cell
     - ``clock_gate``
     - fails: gated clock high while ``clk`` is low; in the checksum unit's
       gate alone ``fft_core``, ``checksum_faults`` and ``pfb_beam`` pass
   * - ``pfb_beam`` 101
     - ``fft_engine.sv:152``
     - ``stage1_slot == 2'd2`` stuck at 0
     - ``fft_schedule``
     - fails: ``read of word 74 at clock 501, which the schedule leaves
       idle``; ``fft_core`` and ``checksum_faults`` pass
   * - ``pfb_beam`` 103
     - ``coef_store.sv:83``
     - ``capture`` inverted as the load of ``write_addr`` and
       ``write_data``
     - equivalent, below
     - ``coef_crossing``, ``pfb_filter``, ``pfb_beam`` and ``sram_pins``
       pass with it
   * - ``pfb_top`` 0
     - ``fft_core.sv:314``, partition 3
     - ``chk_fail`` never reset
     - ``fft_schedule``
     - fails: ``after reset: chk_fail 0011 chk_valid 0``
   * - ``pfb_top`` 1
     - ``sram_2p_256x32.sv:21``, partition 3, delay line lane 0
     - ``rd_men`` stuck at 1
     - ``sram_wrapper``
     - fails: ``word 1 held while the read port is idle: rd_data 8f8f8f8f,
       expected 01010101``; ``pfb_filter`` and ``pfb_beam`` pass
   * - ``pfb_top`` 24
     - ``majority_vote.sv:10``, collector 0's count vote
     - ``copy_c[22]`` stuck at 1 in ``copy_b & copy_c``
     - ``fault_vote``
     - fails: ``field 1 bit 22 upset in the first peer: count 00400000,
       expected 00000000``
   * - ``pfb_top`` 101
     - ``energy_check.sv:58``, partition 1
     - ``square_q_pending`` stuck at 1 as the load condition of
       ``square_input``
     - equivalent, below
     - proved equivalent by the partition's draw (its number 102)
   * - ``pfb_top`` 110
     - ``top_registers.sv:129``
     - ``gold_write`` never reset
     - ``top_registers``
     - fails: ``after a ring reset: ... gold request 0 write 1``; the
       ``scrubber`` test passes

Every new test passes on the clean RTL, ``make unit-rtl`` passes with all
19 unit tests, and ``python3 -m pytest -q tests/model tests/flow`` passes
(124 tests). Each new unit test runs in well under a second.

What each survivor changes
--------------------------

Seven of the nine killed mutants change no output of their level in
operation, which is why the testbench passes with them:

* The input energy sum is at most 128 squares of 16,383, which is below
  2^35, plus the injected bit 30. Bits 36 to 38 of the running sum are
  therefore never set, so the merge that the mutant forces never passes a
  carry into bit 39 in that instance.
* With the checksum gate's clock inverted, the two checksum accumulators
  update at the falling edge. Their operands and the latched enable come
  from rising-edge registers, so each update takes the same values half a
  clock early. The compare reads the sums one clock after the last product
  and the parity always agrees, so no output changes in simulation. In
  silicon the 40-bit add would get half a clock.
* In operation the clk_samp view of the ring reset comes from the plain
  stages of a reset synchronizer, so it falls just after an edge and lasts
  at least two edges. The never-reset ``sync_out`` takes the cleared first
  stage at the first of them, while the copies are still held in reset.
  Only in test mode, where the pin drives that reset directly, can a pulse
  fall between two edges. The copy then takes the ring value at the first
  edge, without a synchronized toggle.
* The extra stage 1 read fetches word ``n + 48``, which is never written
  in stage 1 and whose data nothing takes.
* ``chk_fail`` is read at the top only together with ``chk_valid``.
* The lane 0 read data are taken only in the clock after an enabled read,
  so the extra reads in idle clocks are never used.
* ``gold_write`` is read by the scrubber only together with
  ``gold_request``, and every request loads it in the same clock.

The vote mutant passes bit 22 of one peer copy alone. The three copies
agree in every bench run. With one upset in that peer, collector 0 takes
the wrong bit for one clock and is then outvoted, and the top's own vote
over the three copies hides it, so even then no top output changes. It
leaves the collector without its protection against a second upset in
that clock.

Equivalent mutants
------------------

``pfb_beam`` 103, ``coef_store.sv:83``. The mutant loads ``write_addr``
and ``write_data`` from the clk_ring input registers in every clock except
the capture clock, in place of the capture clock alone. Those registers
reach the SRAM's port B pins and the collision compare, and both are used
only while a word is pending. The request toggle and the address and data
are registered by the same clk_ring edge, and the capture comes two
clk_samp edges later at the earliest. The mutant's last load before the
capture, at the edge where the synchronized toggle changes, therefore
takes the same address and data as the capture. While the word is
pending, the scrubber holds address and data until the acknowledge. The
filter reads the coefficient port on four different addresses in
succession, so the write waits one clock at most, and the values it writes
were loaded at most four clk_samp clocks (30 ns) after the clk_ring edge
that brought the word. The scrubber loads the next ``coef_addr`` and
``coef_data`` only after the acknowledge, or after its own reset once it
has read the golden copy again, and either takes more than one clk_ring
period (40 ns). Outside a pending word only the idle write pins change. The
command's proof has free inputs in place of the scrubber's protocol, so it
cannot decide this mutant. No test that keeps to the protocol can see it,
and ``coef_crossing``, ``pfb_filter``, ``pfb_beam`` and ``sram_pins`` pass
with it.

``pfb_top`` 101, ``energy_check.sv:58``. The partition's own draw holds the
same change (its number 102) and proves it equivalent, but the top's proof
did not finish. ``square_input`` feeds only the squarer. The square of a
value loaded at edge ``e`` reaches the accumulator's addend after edge
``e + 2``, through the squarer's two registers, and ``input_valid[2]`` is
set then only if ``sample_valid`` or ``square_q_pending`` was set at ``e``.
The mutant adds loads only in clocks where both are clear, so their
squares are never added. ``fft_core``, ``checksum_faults`` and
``pfb_beam`` pass with it.

After the change
----------------

The testbench is unchanged and unit tests do not count for the command.
Run again on the committed tests, both draws hold the same mutants and give
the same figures and survivors (partition 0, 3, 19, 24, 101 and 103, top 0,
1, 24, 101 and 110):

.. code-block:: text

   pfb_beam  PASS  mutants  2 of 2 items passed, 395 s
             all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
             control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   pfb_top   PASS  mutants  2 of 2 items passed, 560 s
             all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
             control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Not done
--------

The survivors are killed by unit tests only. No bench run can reach them,
because the bench sees the top's ports alone and runs in under 40 s. The
hand mutants were checked in the unit tests and not in the signoff
command's mutated netlist. The vote test places its upsets by driving the
peer copies at the unit's ports, and the counter test loads the counters
with ``force``, in place of an upset or a long run. The equivalence of
``pfb_beam`` 103 rests on the handshake argument above and not on a proof.

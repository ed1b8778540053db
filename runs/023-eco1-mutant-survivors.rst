Mutant survivors in ECO 1's logic
=================================

The sign-off command's mutant check passes at both ECO'd levels. Its
control draws leave three survivors each, and three of the six are in
logic that ECO 1 added: numbers 105 and 106 at the top, both in the
scrubber's abandon condition, and number 108 in the partition, in the
clk_ring tolerance write decode. The other survivors of both draws are the
changes treated in the run record on mutant survivors of release 1.1, under
new numbers, and are not treated again here. The figures are from the
sign-off reports of the two ECO configurations:

.. code-block:: text

   pfb_beam_eco1  PASS  mutants  all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
                                 control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   pfb_top_eco1   PASS  mutants  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
                                 control: 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)

Each of the three was written by hand into its own copy of the sources with
the three ECO patches applied, and the unit tests that reach the module were
run there with the unit test make include (``unit-rtl-NAME``). For the
scrubber these were ``scrub_upset``, ``scrubber`` and ``golden_unused``, and
for the partition's registers ``tolerance_upset``, ``registers_samp`` and
``pfb_beam``. Every one of them passes on the unmutated copy.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Module, line
     - Change
     - Killed by
     - Evidence
   * - ``pfb_top`` 105
     - ``scrubber.sv:125``
     - ``pass_running && !pass_done`` stuck at 1, so ``pass_abandoned``
       is its four conditions alone
     - ``scrub_upset``, new run ``+upset=fifo_between``
     - fails: ``queue count upset between passes: no pass abandoned 6184
       ring clocks after the upset: SCRUB_STATUS 000700df (passes 7,
       running 1, passes went on), FAULT_FLAGS 00200000, fault_irq 1``;
       the ten other runs of ``scrub_upset``, ``scrubber`` and
       ``golden_unused`` pass
   * - ``pfb_top`` 106
     - ``scrubber.sv:125``
     - ``pass_done`` stuck at 1 ahead of the inversion, so
       ``pass_abandoned`` is held at 0
     - ``scrub_upset``, eight of its ten runs
     - fails: ``settle upset: no pass abandoned 6173 ring clocks after the
       upset: SCRUB_STATUS 000100df (passes 1, running 1, pass count frozen
       and the pass running throughout), FAULT_FLAGS 00000000, fault_irq
       0``; ``reserved_end``, ``reserved_high`` and ``last_sent`` pass, as
       they expect no abandon
   * - ``pfb_beam`` 108
     - ``beam_registers.sv:101``
     - ``reg_addr == ADDR_TOL_ENERGY`` stuck at 1, so every ring write of
       the node toggles the tolerance transfer
     - ``tolerance_upset``, runs ``+part=checksum`` and ``+part=energy``
     - fails: ``bench: TOL_CHECKSUM bit 31 upset: fault 1 flagged with
       loose copies (classes 0010)`` and ``bench: TOL_ENERGY bit 31 upset:
       fault 0 flagged with loose copies (classes 0001)``; ``+part=sweep``,
       ``registers_samp`` and ``pfb_beam`` pass

The testbench upsets no register, and all three mutants act only after an
upset or, for number 105, at a pass that ends within two clocks of the
watchdog's bound. No bench pass is abandoned, so number 106 changes nothing
there, and without an upset the tolerance copies already hold the values
that number 108 reloads.

Number 106
----------

In the command's mutated netlist the select bit is ORed into ``pass_done``
at the input of the ``!``, so the inversion gives 0 and no pass is ever
abandoned. This is the fault that ``scrub_upset`` was written for, and it
fails the same way as on release 1.1. The same text read as ``pass_done``
stuck at 0 would give ``pass_running && (...)``, which is a different
mutant and not in the draw.

Number 105, step by step
------------------------

The mutant differs from the design only in a clock where one of the four
conditions holds while no pass runs, or in the clock where a pass
completes.

* The watchdog count is cleared at the first edge with no pass running, and
  it counts once more at the edge that ends a pass. A pass that completes,
  or that the order or queue checks abandon, with the count at 2,046
  leaves 2,047 in the first idle clock. A pass that the watchdog abandons
  leaves 2,047 there when the scrubber sees the partitions in reset at that
  edge. A pass that completes in the clock where the count reads 2,047 meets
  the watchdog in the same clock.
* Overflow and order need a queued word. A pass completes only once every
  word has been handed over, and an abandon empties the queue and drops
  the reads in flight, so the queue is empty while no pass runs unless an
  upset sets its count.
* An unpaired word needs a bank 1 read result. Reads are issued only while
  the fetch runs, which ends before the last word is queued, or at the
  abandon, which drops the reads in flight.

Without an upset the mutant therefore acts only on a pass that ends at
count 2,046 or 2,047. Inside the scrubber a completion takes priority over
the abandon in its own clock, and so does the start of the next pass in the
idle clock when scrubbing is enabled. Flag 21 then rises, and ``fault_irq``
with it unless the flag is masked, while no abandoned pass is counted. When
scrubbing is disabled, ``SCRUB_STATUS[15:8]`` counts an abandon in the idle
clock after a completed pass. Both reach the top's ports. A pass takes at
most 1,542 ring clocks (the bound that ``scrub_upset`` checks), so reaching
2,046 needs the acknowledges held back by about 500 ring clocks. No bench
run or unit test does that.

A scratch testbench of the scrubber alone, not added to the project, held
the last acknowledge of a pass and cleared ``SCRUB_CTRL.enable`` at its
release. Its counts per pass were:

.. list-table::
   :header-rows: 1

   * - Pass end
     - Design
     - Number 105
     - ``pass_done`` stuck at 0
   * - completed at count 2,045
     - completed
     - completed
     - completed
   * - completed at count 2,046
     - completed
     - completed, 1 abandoned, flag pulse while idle
     - completed
   * - completed at count 2,047
     - completed
     - completed, flag pulse
     - completed, flag pulse
   * - abandoned by the watchdog, partitions seen in reset at that edge
     - 1 abandoned
     - 2 abandoned
     - 1 abandoned

Fix
---

The new run ``+upset=fifo_between`` of ``scrub_upset`` sets the queue count
from 0 to 3 in the clock between two passes. The design takes the count
into the pass that starts, which overflows and is abandoned in its first
clock, and counts and flags it. The mutant clears the count in the idle
clock and sets flag 21, but counts no abandoned pass, so the test's
``SCRUB_STATUS`` check fails. The run adds an abandon kind for a pass
abandoned in its first clock and reuses the existing checks of the flag,
the interrupt, the loaded beams and the recovery of every store. On the
unmutated copy all eleven runs of ``scrub_upset`` pass, and the new run
takes about a second. It is not yet in ``eco/unit.patch`` and applies on
top of it.

Number 108
----------

``tolerance_upset`` upsets bit 31 of a clk_samp tolerance copy at ring clock
776 and then arms a fault with a ring write of ``INJECT``, expecting the
loose copy to hide it. With the mutant that write reaches its register at
clock 783 and the copy is back at the ring value at clock 784, so the
fault is flagged. The design keeps the loose copy until the refresh 254
clocks after the upset. The failing check carries the ``bench:`` prefix
because it was written as a precondition of the test, but the verdict it
reads is the partition's ``chk_fail``.

Without an upset the extra toggle changes no output. The copies equal the
ring registers except between a tolerance write and its load, which ends
by the fourth ``clk_samp`` edge after the toggle. A ring write reaches the
registers at most once per six-byte packet, so an extra toggle can neither
land inside that window nor cancel another toggle in the synchronizer, and
a write in the clock of a refresh still gives one toggle.

Not done
--------

The new run is not in ``eco/unit.patch``, and the mutant check was not run
again, since unit tests do not count for it. The mutants were checked in
the unit tests and not in the command's mutated netlist. No unit test
checks a pass that ends at the watchdog's bound, so the rows above rest on
the scratch testbench only, and ``pass_done`` stuck at 0 is killed by no
test. Number 105 was not shown at the top's ports without an upset. The
kill of number 108 rests on a check that the test labels as a
precondition. The project's README still describes the tolerance mutant
as adding only a refresh of the same values and the two scrubber mutants
as unreached.

Mutant survivors of the ECO 2 levels
====================================

The sign-off command's mutant check passes at both ECO 2 levels but leaves
survivors in both draws. Four of them sit in logic that ECO 2 added or
changed: numbers 17 and 94 at the top, in the collector's emit gate and the
scrubber's abandon condition, and number 112 at the top with number 105 in
the partition, both in the coefficient store that ECO 2 extended. The
partition's number 0 sits in a module that the partition's ECO 2 logic
feeds, and the top's number 29 was killed on release 1.1 and is confirmed
here on the ECO 2 sources. The other survivors of both draws (top 0, 1 and
99, partition 3, 20, 25, 103 and 110) are the changes treated in the run
records on the survivors of release 1.1 and of ECO 1, in modules that ECO 2
left unchanged, and were not run again.

Each of the six was written by hand into its own copy of the patched ECO 2
sources, and every unit test was run there with the unit test make include,
as ``make eco2-unit-NAME`` runs it: 92 runs of 21 tests, a superset of the
tests that reach each module. On an unmutated copy all 92 runs pass.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Module, line
     - Change
     - Killed by
     - Evidence
   * - ``pfb_top_eco2`` 17
     - ``fault_collector.sv:64``, collector 1
     - ``chk_valid[3]`` stuck at 1 in ``chk_valid & frame_emit``, so beam
       3's held verdict counts in every clock of an emitted frame
     - ``fault_vote``, changed by this record
     - before the change all 92 runs pass; after it fails:
       ``emitted frames between verdicts: flags 028000 count 00000001
       mask 000000, expected 000000 00000000 000000``
   * - ``pfb_top_eco2`` 29
     - ``majority_vote.sv:10``, collector 0's count vote
     - ``copy_c[22]`` stuck at 1 in ``copy_b & copy_c``
     - ``fault_vote``
     - fails: ``field 1 bit 22 upset in the first peer: flags 000000
       count 00400000 mask 15a5a5, expected 000000 00000000 15a5a5``,
       before and after the change
   * - ``pfb_top_eco2`` 94
     - ``scrubber.sv:187``
     - ``recount`` stuck at 1 in ``!recount``, so ``abandon`` is left with
       the watchdog alone
     - ``scrub_upset``, runs ``+upset=words_sent_end``,
       ``+upset=last_sent_end`` and ``+upset=pass_running_off``
     - fails: ``word count upset after the last word: pass abandoned 1024
       ring clocks after its last hand-over or start, expected 32`` and
       ``pass state set while off: pass abandoned 2048 ring clocks ...,
       expected 32``, then ``126.6 us between two rewrites of word 1 of
       partition 0 across the upset, limit 100.0 us``; the other 54 runs
       of ``scrub_upset`` and those of ``scrubber``, ``reset_view``,
       ``golden_unused`` and ``sram_pins`` pass
   * - ``pfb_top_eco2`` 112
     - ``coef_store.sv:86``, partition 3
     - ``capture`` stuck at 1 as the load of ``write_data``
     - equivalent, below
     - all 92 runs pass
   * - ``pfb_beam_eco2`` 0
     - ``beam_registers_samp.sv:112``
     - ``sat_count[25]`` stuck at 0 in the hold path
     - ``registers_samp``
     - fails: ``pattern 55555555 held: saturation count 585a5a5a,
       expected 5a5a5a5a`` and ``saturated: saturation count fc000005,
       expected ffffffff``
   * - ``pfb_beam_eco2`` 105
     - ``coef_store.sv:86``
     - ``capture`` inverted as the load of ``write_addr`` and
       ``write_data``
     - equivalent, below
     - all 92 runs pass

The testbench sees only the top's ports. Number 17 acts in collector 1
alone in the mutated netlist. With beam 3's last verdict failing and its
frame emitted, that copy sets beam 3's failing flags and counts once more
in every clock. The top votes over the three copies, so its flags, count
and interrupt do not change, but the collector loses its protection
against an upset of a second copy for as long as the frame is emitted.
Number 94 keeps every abandon that the watchdog makes and drops those of
the order, queue and lane checks where no recovery applies. The three
failing runs reach them by forcing a scrubber register, and the testbench
forces none. Number 29 is the vote mutant of release 1.1 under a new
number and fails the same check.

``beam_registers_samp.sv`` is the same file in the patched copy as in the
frozen sources. ECO 2 changed what drives its saturation input, which is
now the branch output's saturation of a counted frame, and
``registers_samp`` drives that input from its own stimulus. The same bit
stuck at 0 in the increment instead also fails it, with ``pattern
55555555 counted on: saturation count 585a5a60, expected 5a5a5a60``.

Fix
---

``fault_vote`` checked the emit gate for beam 2 only, with a passing
verdict held for the other beams, so a stuck input of beams 0, 1 and 3
passed. Its check of emitted frames now holds a failing verdict of every
beam (``verdict_fail`` 5555), as the partitions hold their last verdict
between verdict clocks. It first emits all four frames with no verdict and
then gives each beam a failing verdict for a frame that was not emitted,
expecting no flag and no count in all five clocks. The change is in
``eco/eco2/unit.patch``. ``make eco2-src`` applies the patches without
offset or fuzz, and ``make eco2-unit-rtl`` passes all 92 runs.

The changed test was also run on three more hand mutants of the same
line:

.. list-table::
   :header-rows: 1

   * - Change at ``fault_collector.sv:64``
     - ``fault_vote`` before
     - ``fault_vote`` after
   * - ``chk_valid[3]`` stuck at 1 (number 17)
     - passes
     - fails, 19 errors
   * - ``chk_valid[0]`` stuck at 1
     - fails
     - fails
   * - ``frame_emit[0]`` stuck at 1
     - passes
     - fails: ``failing verdict of beam 0, frame not emitted``
   * - ``frame_emit[3]`` stuck at 1
     - passes
     - fails: ``failing verdict of beam 3, frame not emitted``

Equivalent mutants
------------------

Both mutants act on the registers that carry a captured word to port B of
the coefficient SRAM. ``write_data`` is read only at the SRAM's data pins,
and ``write_addr`` at its address pins, in the collision compare and, since
ECO 2, in the complete-set sequence. All of these act only while
``write_enable`` is set, which needs ``pending``. Outside a pending word
only the idle write pins change.

A word's request toggle, address and data are registered by the same
clk_ring edge ``T``, because the scrubber changes ``coef_req`` together
with ``coef_addr`` and ``coef_data`` at a hand-over, and a resend toggles
the request with the data unchanged. Counting clk_samp edges after ``T``,
the synchronizer gives the toggle at the second, ``capture`` loads the
word and sets ``pending`` at the third, and the write takes place at the
fourth. The filter reads the coefficient port on four different addresses
in succession (ECO 2 left its read addresses unchanged), so a collision
delays the write to the fifth edge at most, 37.0 ns after ``T``. A request
registered one clk_ring period earlier was therefore written before ``T``,
so ``pending`` is clear when the toggle arrives. ``address_ring`` and ``data_ring`` are
loaded only at clk_ring edges, so they hold the word from ``T`` until at
least ``T`` + 40 ns, whatever the scrubber does in the meantime.

* Number 112 loads ``write_data`` at every clk_samp edge. At the capture
  edge it takes the word as the design does, and at the fourth edge, the
  only other load that a write can use, ``data_ring`` still holds the same
  word.
* Number 105 loads both registers at every edge except the capture edge.
  Its load at the second edge and at the fourth take the word from ``T``,
  so both writes carry the captured address and data, and the sequence
  logic sees the same address.

The earlier argument for this change, in the run record on the survivors
of release 1.1, also leaned on the scrubber
holding address and data until the acknowledge. ECO 2's scrubber can drop a
word without an acknowledge when it abandons a pass and load another word
in a later pass, so that premise no longer holds in every case. The
argument above needs only the clk_ring register, and ECO 2's change of the
coefficient store, which reads ``write_addr`` under ``write_enable``,
leaves it intact.

To check the argument in simulation, a scratch copy of each mutant got a
compare, not added to the project, that records the address and data at
every ``capture`` and reports each port B write that differs from them. It
was run on the eight tests that reach the coefficient store
(``coef_crossing``, ``pfb_filter``, ``pfb_beam``, ``tolerance_upset``,
``scrub_upset``, ``reset_view``, ``golden_unused`` and ``sram_pins``, 79
runs):

.. list-table::
   :header-rows: 1

   * - Copy
     - Writes compared
     - Writes that differ
     - Unit runs failing
   * - number 112
     - 328,893
     - 0
     - 0
   * - number 105
     - 328,893
     - 0
     - 0
   * - design, loading ``data_ring + 1`` outside the capture clock
     - 328,893
     - 38
     - 3 (``golden_unused +test=scrub``, ``sram_pins +test=reset_ring``
       and ``+test=reset_samp``)

The last row shows that the compare fires. Its 38 writes are those that a
collision delayed to the fifth edge, which use a load made after the
capture edge. All 38 fell in the runs of the system testbench, none in
``scrub_upset``.

Not done
--------

The mutant check was not run again, since unit tests do not count for it,
and this record cites no sign-off figures. The mutants were checked in the
unit tests and not in the command's mutated netlist. A hand mutant changes
the module's text and so acts in every copy and instance, where number 17
acts in collector 1 alone and number 94 in the one scrubber. The
equivalence of numbers 105 and 112 rests on the argument above and the
scratch compare, not on a proof. In a scan capture both load other values
into ``write_addr`` and ``write_data``, which only a scan pattern would
observe, and no test applies one. The older survivors were not written
again on the ECO 2 sources.

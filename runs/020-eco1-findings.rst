ECO 1: the review findings reproduced on release 1.1
=====================================================

A review of release 1.1 found five faults that need logic (DR-37 to
DR-41). Before any fix, each was reproduced on release 1.1's RTL by a
bench run or a unit test written from the specification; an upset is a
register that a unit test forces, named as such in its source. The tests
are part of ECO 1 (``eco/bench.patch`` and ``eco/unit.patch``), and
``make eco1-on-release`` applies them alone to a copy of the frozen
sources and requires every run that covers a finding to fail there; it is
a step of ``make signoff``. Its first run, on the patches as committed with
this record, gave:

.. code-block:: text

   release 1.1: unit scrub_upset failed, as it must
   ERROR 305687.3 ns: settle upset: no pass abandoned 6173 ring clocks after the upset: SCRUB_STATUS 0001001f
     (passes 1, running 1, pass count frozen and the pass running throughout), FAULT_FLAGS 00000000, fault_irq 0
   release 1.1: unit reorder failed, as it must
   ERROR: tests/unit/reorder/tb_reorder.sv:160: beam 2 frame 4: frame_emit 1, expected 0
   release 1.1: unit golden_unused failed, as it must
   ERROR 66853.497 ns samp edge 9025: fault_irq high where no fault is expected
   release 1.1: unit tolerance_upset failed, as it must
   ERROR 40685.1 ns: TOL_CHECKSUM bit 31 upset: no refresh of the tolerance copies in 265 ring clocks
   release 1.1: unit distributor failed, as it must
   ERROR: tests/unit/distributor/tb_distributor.sv:110: edge 601: handoff 1 fault 0111, expected 0 1000
   release 1.1: bench test=bank_switch failed, as it must
     ERROR ... round 88 beam 1 handed over at edge 45535: expected bank 1 alone, the frame matches: no whole set
   release 1.1: bench test=scrub failed, as it must
     ERROR ... SCRUB_STATUS 0003001f after three passes with bank 1 unwritten: expected bank 0 checked and bank 1 not
   release 1.1: bench test=input_faults failed, as it must
     ERROR ... input fault events at stimulus lines 418 to 449: FAULT_FLAGS 00004210, expected 00080000

By finding:

- DR-37: with the settle count of partition 1's coefficient store forced
  from 7 to 3 while the request toggle for address 100 was in its
  synchronizer, the pass never ended: the pass count froze with the pass
  running, and no flag rose. The upsets that set ``waiting[0]`` between
  passes and that move ``reserved`` by two stop the scrubber the same way,
  or (release 1.1 with a reserved upset) complete a pass with 194 of 256
  addresses skipped.
- DR-38: in ``bank_switch`` the stream stops halfway through frame 88 of
  beam 1, the beam is switched to bank 1 and back, and the stream resumes
  after ``SCRUB_STATUS`` shows the beam loaded. Release 1.1 emits the frame,
  built from both coefficient sets.
- DR-39: in ``golden_unused`` bank 1 holds random power-up words (254 of
  256 are not code words) and no beam uses it. Release 1.1 counts double
  errors on every pass (``SCRUB_ERRORS`` 0242003f), sets flag 20 and
  ``DED_ADDR`` 80000107, and raises ``fault_irq``. In Verilator's default
  start the memory model holds zeros, which are code words, so the bench
  run ``scrub`` fails on release 1.1 only through the new status bits; its
  runs from random starts show the double errors too.
- DR-40: with bit 31 of the clk_samp ``tol_checksum`` copy forced, the copy
  stays 80200000 against the ring register's 00200000, and a checksum fault
  injected 273 ring clocks later is not flagged; the same holds for bit 31
  of ``tol_energy``.
- DR-41: with tags 0, 1, 2, 3 and a second 3 in the next clock, release 1.1
  hands over a rotation with beams 0 to 2 zeroed and flagged and beam 3's
  duplicate unflagged.

No finding was shown wrong by its test. The review of ECO 1's changed plan
(DR-47 to DR-51) is recorded in the design review table, with its own
cases.

ECO 2: the review findings shown on release 1.2
==============================================

A review of release 1.2 asked for seven changes (DR-52 and DR-53, DR-55 to
DR-59), and the triplicate check written for one of them found DR-54.
Before any fix, each was shown on release 1.2: by a unit test or bench run
written from the specification, where an upset is a register that the test
forces and names, or by one of the project's checks on release 1.2's
levels. The tests are part of ECO 2 (``eco/eco2/bench.patch`` and
``eco/eco2/unit.patch``). ``make eco2-on-release`` applies them to a copy
of release 1.2's sources, with the names of ECO 2's new scrubber registers
declared there as wires that nothing drives or reads
(``eco/eco2/release_probes.patch``), runs the triplicate check on release
1.2's routed top and flat timing with the required margin on release 1.2's
levels, and requires each of them to fail. It is a step of ``make
signoff``. Its first run, on the patches as committed with this record,
gave:

.. code-block:: text

   release 1.2: unit scrub_upset failed, as it must
   ERROR 167367.3 ns: settle upset: 1 passes abandoned, expected a recovery
   ERROR 249447.3 ns: settle: 123.2 us between two rewrites of word 100 of partition 1 across the upset, limit 100.0 us
   release 1.2: bench test=reset_ring failed, as it must
     ERROR 1113773.117 ns samp edge 150348: beam 0 SAT_COUNT 10 before any coefficient write, the frames started
       after its last coefficient write give 0 to 0
   release 1.2: triplicate check failed, as it must
   TRIPLICATE CHECK FAIL: 77 bits, 77 bits sharing logic cells, 478 shared logic cells, 25 shared repeaters,
     least distance 3.8 um (bit collector flags[21])
   release 1.2: flat timing failed at a setup margin of 0.30 ns, as it must
   FLAT TIMING FAIL: func slow_1p08V_125C: setup 0.035 ns (total 0.000), hold 0.290 ns (total 0.000),
     0 loaded nets without parasitics, required setup margin 0.300 ns

By finding:

- DR-52: 48 of the 57 runs of ``scrub_upset`` fail on release 1.2. Every
  upset that stops a pass or puts a word out of order abandons it, and the
  next pass starts at address 0. In the bench, whose passes take 1,029
  ring clocks, the longest time between two rewrites across the upset is
  123.2 us (run ``settle``, word 100 of partition 1), against a limit of
  100 us and against 2,089 clocks that the measured passes allow. At the
  longest pass of 1,542 clocks the specification derives 143.7 us. The
  runs whose register exists only in ECO 2 have no meaning here.
- DR-53: the routed top's collector shares logic cells between its copies
  in every one of its 77 triplicated bits, 478 cells in all, among them
  the voters and the count's incrementer (``collector count[31]``: 124
  shared cells, ``irq``: 243).
- DR-54: the copies of ECO 1's ``flags[21]`` and ``mask[21]`` stand 3.8 and
  3.9 um apart, outside the copies' regions; the 75 older bits are at least
  78.3 um apart.
- DR-55: flat timing reads +0.035 ns at the slow corner in the functional
  mode, on ``u_distributor/expected[0]`` to ``slot_data[2][2]``; the
  collector's count follows at +0.240 ns.
- DR-56: after ECO 1's stage the flow read +0.405 ns on the path that
  sign-off read at +0.167 ns (``runs/021-eco1.rst``). Sign-off times the
  standard cells and the single-port SRAM with the flow platform's Liberty
  views, which differ from the kit's (revision 0.1.3 against 0.1.4, with
  other pin capacitances), and takes 1.12 times the extracted capacitance
  at the slow corner.
- DR-57: release 1.2's hand-off was written from commit 2dc298c, a commit
  after the release commit 1807303 (``runs/022-release-signoff.rst``).
- DR-58: the four-state run of ``registers`` fails on ``checksum_input``'s
  contract check at 162.19 us, on a branch output that beam 0 filtered with
  unknown words of its unwritten coefficient SRAM. The same run passes with
  the SRAM preset to zeros, ones, the largest or smallest values or random
  words, so the unknown is the simulator's. With real power-up words the
  partitions count frames filtered with them: ``reset_ring``'s new part
  reads ``SAT_COUNT`` 10 and ``FRAME_COUNT`` 15 before any coefficient
  write, and two-state runs from random power-up content left ``SAT_COUNT``
  at 17 to 1,823 after loading. Muting keeps such frames off the channel
  stream and their verdicts from the collector.
- DR-59: in ``writeback_valid_early`` release 1.2's golden copy takes
  writes of the held slots' power-up content, unknown words at unknown
  addresses of both banks in the four-state simulator, with no corrected
  word for them. In ``writeback_valid_late`` it takes the held word
  7805a424a1 again at address 0c8 after the ring wrote that address
  (DR-44).

Not run on release 1.2: the distributor's and the collector's new unit
runs, which force registers that only ECO 2 has, and the four-state run of
``registers``, which stays failing at release 1.3 as a listed miss.

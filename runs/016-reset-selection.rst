Reset test selection as a multiplexer cell
==========================================

Synthesis of the release (commit 65302d6) warned once at each level that a
choice before a set, a clear or the first register of a synchronizer was
built of gates and could turn twice when its select and an arm turn
together (tools/README.rst, Log excerpts).

The choice is ``rst_n_out = test_mode ? rst_n_in : stage4`` in ``reset_sync``, whose output
drives the asynchronous clears of its domain. The warning names no instance.
``scripts/reset_select.py`` traced each synchronizer's choice in the release netlists, from
``test_mode``, the reset pin and ``stage4`` to the first net that carries the choice, and
counted the clear pins (``RESET_B``) that net feeds. Synthesis had optimised across the
module borders, so the cells sit in the parent modules. Each choice was a ``sg13g2_mux2_1``
of synthesis' own with its arms swapped and ``test_mode`` inverted by one inverter shared by
every synchronizer of the level. Nothing in the RTL held that form.

.. list-table::
   :header-rows: 1

   * - Level
     - Synchronizer
     - Cells of the choice in the release
     - Clear pins
   * - ``pfb_beam``
     - ``u_filter/u_reset_samp``
     - ``_126_`` (inv_1), ``_127_`` (mux2_1)
     - 1,221
   * - ``pfb_beam``
     - ``u_filter/u_reset_ring``
     - ``_126_`` (inv_1), ``u_filter/_543_`` (mux2_1)
     - 175
   * - ``pfb_beam``
     - ``u_filter/u_reset_samp_ring``
     - ``_126_`` (inv_1), ``u_filter/u_registers/_0509_`` (mux2_1)
     - 0 (101 through ``counts_rst_n``)
   * - ``pfb_beam``
     - ``u_filter/u_reset_ring_samp``
     - ``_126_`` (inv_1), ``u_filter/u_registers_samp/_1122_`` (mux2_1)
     - 75
   * - ``pfb_top``
     - ``u_reset_samp``
     - ``_1757_`` (inv_1), ``_1758_`` (mux2_1)
     - 981
   * - ``pfb_top``
     - ``u_reset_ring``
     - ``_1757_`` (inv_1), ``_1759_`` (mux2_1)
     - 406
   * - ``pfb_top``
     - ``u_reset_partition_view``
     - none apart, merged into the scrubber's logic
     - 0 (read as data)

Fix. ``reset_sync`` now instantiates ``sg13g2_mux2_1 u_test_select`` (``A0`` ``stage4``,
``A1`` ``rst_n_in``, ``S`` ``test_mode``), commit c2a9c71, and the synthesis script keeps it
with ``set_dont_touch`` as it keeps the clock gates (commit 35cf527). The cell passes no pulse
while both arms are equal and the select changes, as the plan explains from the kit's
netlist of the cell. The testbenches get an own model of the cell from its Liberty function
(``tb/models/sg13g2_mux2_1.v``), the random synchronizer of unit test ``reset_view`` uses the
cell too, and the fault ``reset_sync_async`` was written again for the new text.

Results
-------

Synthesis (4 threads) no longer gives that warning at either level. The same ten warnings
of two ways from one signal meeting at a clear remain in the partition (``sync2.sv`` 8 and 11, ``beam_registers_samp.sv`` 24, 25 and 31,
``beam_registers.sv`` 18 and 49 to 52) and none at the top. The plan answers each of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - release
     - this run
   * - ``pfb_beam`` cells (cell_counts.tsv)
     - 27,718
     - 27,849
   * - ``pfb_beam`` logic cells
     - 26,683
     - 26,089
   * - ``pfb_beam`` cell area (cell_counts.tsv)
     - 440,297 um2
     - 444,632 um2
   * - ``pfb_beam`` synthesis estimate
     - met, 0.09 ns spare
     - missed by 0.96 ns, see below
   * - ``pfb_top`` cells
     - 7,250
     - 7,249
   * - ``pfb_top`` synthesis estimate
     - met, 0.05 ns spare
     - met, 0.10 ns spare
   * - ``sg13g2_mux2_1`` in cells.txt, beam and top
     - 4 and 2
     - 4 and 4
   * - ``pfb_beam`` worst slack after detailed placement
     - +0.597 ns
     - +0.555 ns
   * - ``pfb_top`` worst slack after detailed placement
     - +0.781 ns
     - +0.860 ns
   * - ``pfb_beam`` routed, func_slow setup and func_fast hold
     - +0.387 ns, +0.082 ns
     - +0.472 ns, +0.087 ns

The cell budget passes (27,849 against 27,718 planned, +0.5%, and 7,249 against 7,250).
The equivalence check proves both synthesized netlists equal to the RTL (EQUIVALENT, exit 0).
Every unit testbench passes (31 runs in 18 folders). The four-state reset check passes on
the RTL and on the placed netlists of both levels (777 checks, no unknown control output).
The fault ``reset_sync_async``, applied in a worktree of commit c2a9c71, still fails
``make unit-rtl-sram_pins`` with "write port pins change" in all three runs.

The selection cells stay through layout without further settings. ``reset_select.py
--require-cell`` passes on the synthesized netlists of both levels, on both placed netlists
(``6_detail_place``) and on the partition's routed netlist, and it fails on the release
netlists, where synthesis' own mux2 drove each choice. The layout resized
``u_filter/u_reset_ring_samp/u_test_select`` and the top's ``u_reset_ring/u_test_select`` to
``sg13g2_mux2_2`` and put buffers on their input nets. The routed partition's
``9_final.def`` holds the four cells:

.. code-block:: text

   - u_filter/u_reset_ring/u_test_select sg13g2_mux2_1 + PLACED ( 80640 907200 ) S ;
   - u_filter/u_reset_ring_samp/u_test_select sg13g2_mux2_2 + PLACED ( 102720 665280 ) FS ;
   - u_filter/u_reset_samp/u_test_select sg13g2_mux2_1 + PLACED ( 70080 941220 ) N ;
   - u_filter/u_reset_samp_ring/u_test_select sg13g2_mux2_1 + PLACED ( 71520 929880 ) FS ;

The sign-off command with ``--only lock,design,bench,mutants`` passed lock, design, bench
(15 of 15) and mutants (2 of 2) on the top. On the partition it passed lock, design and bench,
where the bench needed no model of the cell, and failed mutants:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 142 s
   FAIL  mutants      1 of 2 items passed, 276 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
         note: survivor 14 (all): rtl/common/reset_sync.sv:32: u_filter.u_reset_ring.rst_n_in
         stuck at 1 at pin A1 of u_filter.u_reset_ring.u_test_select

The draw follows the text of each expression, so the new line drew a new mutant. The release
drew ``test_mode`` inverted as the condition of the choice in ``reset_sync``, which every
reset run caught (26 of 30). The new mutant shows only while ``test_mode`` is high, and no
run of the top-level testbench raises it. It needs a run that asserts each reset pin with
``test_mode`` high and checks that the registers clear, as the integration notes specify for
scan test. The testbench is not changed here.

Weakness
--------

The partition's synthesis estimate now misses the clock on a path that no mode sensitizes:

.. code-block:: text

   Path from u_filter/u_reset_ring/stage4$_DFF_P_/Q to u_filter/u_coef_store/request_seen$_DFFE_PN0P_/D:
   starts at 1.187, arrives at 8.301, is needed at 7.339, slack -0.962

It runs from the clk_ring synchronizer through its own cell's ``A0`` arm, the AND with
``rst_ring_n`` and the ``A1`` arm of ``u_reset_ring_samp``'s cell to clk_samp registers. The
first arm is live only with ``test_mode`` low and the second only with it high. The layout's
timer disables ``A1`` to ``X`` by case analysis (``report_disabled_edges`` lists it with
``S=0``), and the placed and routed partitions meet timing. Synthesis stops case analysis at
the port. Neither ``set_disable_timing -from A1 -to X`` nor ``set_false_path -through`` on
the four ``A1`` pins changed its estimate, so neither was kept. The release netlist has the
same structure, with synthesis' own mux cells in both places, and its estimate did not time
this path, so synthesis appears to carry the case value through the choices it builds but
not through an instantiated cell. The netlist came out somewhat faster and larger (more
``buf`` and ``_2`` cells), which suggests that the synthesis aim followed this path.

Not run: the routed top and the full sign-off of either level, scan shift and flat timing,
the partition's trunk report, and gate-level simulation by the sign-off command.

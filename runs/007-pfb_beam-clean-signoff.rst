pfb_beam: sign-off from a clean checkout
========================================

``make signoff`` ran in a fresh clone of commit 52679b8 with an empty build
folder: synthesis, layout and routing of the partition took under three
minutes, and the sign-off command then ran every check of
``signoff/pfb_beam.toml`` in 27 minutes, 16 of them in DRC with the extra
rules. It ended SIGNOFF FAIL with 27 checks passed and two failed.

.. code-block:: text

   PASS  gatesim      20 of 20 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed   24.18 mW on test=workload, typical corner
   PASS  ir           2 of 2 items passed   VDD 0.073 %, VSS 0.043 % (at most 2)
   PASS  drc          3 of 3 items passed   862 KLayout rules
   PASS  lvs          10 of 10 items passed
   PASS  coverage     3 of 3 items passed   lines 98.96 %, branches 98.42 %
   FAIL  mutants      1 of 2 items passed   all: 23 of 30 caught (at least 26); control: 18 of 20
   ERROR record       runs/signoff.csv has no row for pfb_beam

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
   * - func, slow
     - 0.516 ns
     - 0.312 ns
   * - func, typical
     - 3.516 ns
     - 0.201 ns
   * - func, fast
     - 4.201 ns
     - 0.107 ns
   * - shift, slow / typical / fast
     - 4.249 / 5.029 / 5.394 ns
     - as func

Clock latency 1.32 ns and skew 0.16 ns at the slow corner, clock pin slew
65 ps at the typical corner, port skew 0.07 ns. The worst setup path is the
coefficient SRAM's read data into its output register.

The gate-level and RTL-match checks that failed on the stale layout of run
003 pass on the current RTL, so the runs call for no further RTL change: the
RTL is frozen at commit 7846f1c.

The IR drop is measured with the partition fed over its TopMetal1 supply
pins, as the top's TopMetal2 straps feed it, so it counts only the drop
inside the partition.

Open: the partition's mutant draw (the survivors are a 32-bit counter's bit
25, never-reset registers of the ring node and the tolerance transfer, a
carry of the input energy adder and an edge of the coefficient handshake),
and the record file, which a run with ``--record`` writes once the design
passes.

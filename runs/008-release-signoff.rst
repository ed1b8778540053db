Sign-off of both levels from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
4048fe3 with an empty build folder, at four threads. It rebuilt both levels
to GDS and views, ran the sign-off command on each level with ``--record``
(which wrote ``runs/signoff.csv``), then the trunk reports, the testbench and
the project's own checks.

pfb_beam
--------

Synthesis, layout and routing of the partition took under three minutes, and
the sign-off command 22 minutes, 11 of them in DRC with the extra rules.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=24688 die_area_um2=1.3942e+06 cell_area_um2=5.1216e+05
            power_mw=24.181 setup_slack_ns=0.50742 hold_slack_ns=0.090033
   SIGNOFF PASS pfb_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The partition is signed off. Against run 007, the new testbench checks
(exact frame residuals, the tolerance transfer across ring resets and the
denser reset sweep of the coefficient handshake) bring its mutant draw to 26
of 30 over all modules and 18 of 20 in control logic, and the trunk pin
stacks of run 005 move setup from 0.516 to 0.507 ns and hold from 0.107 to
0.090 ns.

pfb_top
-------

The top was placed in 8 s and routed in 66 s against the partition's fresh
views, and the sign-off command ran for 70 minutes, 69 of them in DRC with
the extra rules over the 9.5 mm2 die.

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          12 of 12 items passed   pfb_beam black box, passed in its own run
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   figures: synth_cells=7258 die_area_um2=9.5038e+06 cell_area_um2=2.4342e+05
            power_mw=112.8 setup_slack_ns=0.32026 hold_slack_ns=0.088942
   SIGNOFF PASS pfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's slack rests on the partition's Liberty views. The project's flat
timing across both levels, on each level's final netlist and parasitics,
gives +0.272 ns setup (func, slow) and +0.078 ns hold (fast) in the worst
mode, and passes every mode and corner. The IR drop is 0.08 % on VDD and
0.07 % on VSS with the block's 27 TopMetal2 pin shapes as ideal supplies;
power is 112.8 mW, each partition counted with the 24.18 mW of its own run.

Own checks and trunk reports
----------------------------

Scan shift passes through every chain of both levels (6 chains of at most
789 flops in the partition, 28 at the top), the four-state reset check
passes on the RTL and on both final netlists, and flat timing passes. The
testbench figure check failed in this run because it also read the bench's
build log, which holds no BENCH PASS line:

.. code-block:: text

   build/bench/build.log: no BENCH PASS line
   BENCH FIGURES FAIL

It now reads the run logs alone, and on this run's logs every figure meets
its limit (verdict 9 clocks, scrub pass 42.3 us, 1,000 words per 1,000
clocks). The trunk reports fail, with 11
segments in the partition and 12 at the top (``signoff/pending``), so the
design is not yet signed off as a whole.

``runs/signoff.csv`` was written by this run (``--record``).

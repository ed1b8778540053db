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

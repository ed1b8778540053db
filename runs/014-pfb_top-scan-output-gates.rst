pfb_top: scan outputs gated in the functional mode
==================================================

The placed top missed the plan's placement target of -0.37 ns with
-0.526 ns (TNS -2.145 ns) in ``runs/010``. Every failing path ran from a
partition's last chain flop through its ``scan_out`` pin and across the die
to the top's ``scan_out`` ports on the south edge, in the functional mode,
where the scan outputs carry nothing of use. The chains end on functional
registers, so those long wires also toggled with the data.

Fix. The top's scan stitch stage puts an AND gate (``sg13g2_and2_1``) with
``scan_en`` on each of the 28 ``scan_out`` ports, beside the partition pin
or the top flop that drives it. With ``scan_en`` held at 0 in the
functional mode the ports are constant, so the wires neither toggle nor
carry a path, and in the shift mode the chains run through the gate. The
partition is unchanged, so its timing views serve both modes. The port's
net keeps its own name: the synthesized tie net that bore the name of
``scan_out[24]`` is renamed, since the written netlist had joined the two
into a loop with two drivers, which the sign-off structure check found on
the first try.

The floorplan check traces a chain through its gate and, where the level
gates its outputs, holds every ``scan_out`` to a gate on ``scan_en``. Its
tests fail on an ungated output and on a gate whose other input is not the
enable.

Two further changes came out of the routed top:

- Sign-off's slow corner takes 1.12 times the extracted capacitance, which
  the flow's nominal extraction leaves out. With the limits repaired at a
  10% slew margin, a ``sg13g2_buf_1`` on a 575 um net read 0.907 ns against
  the 0.9 ns limit. The margin is now 20%.
- After that change the router left a one-track Metal5 jog of a clk_samp
  trunk 0.28 um from a grid via pad, on a stretch with a branch that the
  trunk ECO could not move. The ECO now guards such a fixed shape with an
  obstruction at the rule's spacing and routes the trunk again, which
  cleared it; both trunk reports show 0 violations.

.. list-table::
   :header-rows: 1

   * - ``pfb_top``
     - before (placement ``runs/010``, sign-off ``runs/011``)
     - this run
   * - Worst slack after detailed placement (slow corner, placement
       parasitics)
     - -0.526 ns, TNS -2.145 ns
     - +0.781 ns, TNS 0
   * - Worst path after detailed placement
     - partition ``scan_out`` to top ``scan_out``
     - fault collector count register, clk_samp
   * - Setup slack at sign-off, every mode and corner
     - +0.381 ns
     - +0.412 ns
   * - Hold slack at sign-off
     - +0.138 ns
     - +0.135 ns
   * - Clock pin slew at the typical corner
     - 126 ps
     - 132 ps
   * - Trunk report violations
     - 0
     - 0

The sign-off lines were taken from a run of the command on both levels'
routed databases of commit 11dd008, with every check but lock, design,
bench, coverage, mutants, gatesim, frozen, drc, lvs, rebuilt, levels, faults
and record:

.. code-block:: text

   pfb_beam  PASS  slack        39 of 39 items passed
   pfb_beam  PASS  electrical   19 of 19 items passed
   pfb_beam  figures: synth_cells=27718 setup_slack_ns=0.47511 hold_slack_ns=0.116315
   pfb_top   PASS  structure    6 of 6 items passed
   pfb_top   PASS  slack        45 of 45 items passed
   pfb_top   PASS  electrical   19 of 19 items passed
   pfb_top   PASS  clocks       16 of 16 items passed
   pfb_top   figures: synth_cells=7250 die_area_um2=1.0011e+07 setup_slack_ns=0.41201 hold_slack_ns=0.13528

The top's goals check reported the two testbench figures as not measured,
since the bench was left out of that run; the outline goal passed. The
whole sign-off, DRC and LVS among it, is in the release run.

ECO 1 on release 1.1's routed databases
=======================================

``make eco1-route-beam`` and ``make eco1-route-top`` applied the patches in
``eco/`` to a copy of the frozen sources, synthesized it, found the edits
of each level by comparing the frozen and new synthesis netlists with the
routed one, and made them on release 1.1's routed databases, which the same
make rebuilt from the frozen files. Each edited netlist was then proved
equal to its new synthesis (``EQUIVALENT`` at both levels). The record runs
of the two ECO configurations (``make signoff-pfb_beam_eco1`` and
``signoff-pfb_top_eco1`` with ``SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS
and wrote their rows of ``runs/signoff.csv``.

The method took four rounds to settle, each seen failing first:

- With 1,024 random vectors per endpoint, sign-off's equivalence check of
  the top failed on 58 registers whose next state the patch had left out
  (``u_distributor.handoff_first``, ``rotation[5]``, ring node read bits),
  as the review of the plan found by hand (DR-50). 8,192 vectors, half of
  them biased, and the rule that a cone reading new leaves is patched,
  found them.
- The same vectors also matched routed nets that differ in rare states:
  the in-stage proof gave ``NOT-EQUIVALENT`` at the top, with 43 endpoints
  that a more biased simulation showed different. Routed nets are now
  reused only where both cones read the same few leaves and agree on every
  combination of them.
- Synthesis of the patched RTL maps unchanged logic differently, so an
  endpoint whose cone changed its shape was patched too. At the partition
  that copied 8,081 cells and missed setup by 1.1 ns. A cone that holds no
  cell of a module whose RTL changed is now left alone, since it computes
  what it did; the partition's edit fell to 238 copied cells.
- New registers were first hung on the nearest clock leaf, which broke the
  library's fanout of 8 (13 loads on one leaf), then on new leaves copied
  from two levels of the tree, which drew a new trunk without the trunk
  rule (11 trunk report violations). New leaves are now single copies of a
  near leaf's buffer on its parent net, never on a trunk, the trunk rules
  and layers of the routing stage are set again, and every trunk whose
  wires were taken off gets its pin stacks again; both trunk reports give
  0.

The edits:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pfb_beam``
     - ``pfb_top``
   * - endpoints patched
     - 49
     - 892
   * - cells copied from the new synthesis
     - 238
     - 2,666
   * - routed nets reused, shown equal
     - 43
     - 400
   * - registers added (scan flops, on chains)
     - 8
     - 50
   * - cells created by the edit script (with clock leaves and ties)
     - 247
     - 2,724
   * - cells swept
     - 218
     - 2,474
   * - frozen figures of sign-off: cells added, removed, resized, moved
     - 293, 218, 7, 4
     - 3,101, 2,474, 12, 2
   * - nets rerouted (sign-off)
     - 926
     - 7,653

Timing after the ECO (sign-off's record runs, slow corner for setup, fast
for hold, functional mode):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, release 1.1
     - Setup, ECO 1
     - Hold, release 1.1
     - Hold, ECO 1
   * - ``pfb_beam``
     - +0.513 ns
     - +0.510 ns
     - +0.111 ns
     - +0.111 ns
   * - ``pfb_top``
     - +0.630 ns
     - +0.167 ns
     - +0.140 ns
     - +0.136 ns

The top's worst setup path runs from the distributor's expected tag to a
slot register, through the repeat window's decode (``u_distributor/
expected[0]`` to ``slot_data[2][2]``, +0.167 ns); the flow's own timing
after the stage read +0.405 ns on the same path, since sign-off takes 1.12
times the extracted capacitance at the slow corner.

Flat timing across both ECO'd levels: functional setup +0.035 ns at the
slow corner (release 1.1: +0.478 ns), hold +0.095 ns at the fast corner;
shift setup +4.032 ns, test controls +2.355 ns; capture setup +8.677 ns.
The functional margin of the flat check fell most: the top's new logic
meets the top's own sign-off by +0.167 ns, but a path across the
partition boundary is left with 35 ps.

Chains: the partition's ``clk_ring`` chain went from 324 to 332 flops, the
top's chains 24, 25 and 27 from 691, 690 and 498 to 701, 692 and 536. The
scan shift check shifted every chain end to end, and the floorplan check
found the chains and the 28 gated scan outputs on the routed DEFs (after
its gate test learned to pass through a resized gate and a repair's
inverter pairs, with a test of each and of a single inverter, which
fails).

.. image:: img/pfb_beam_eco.png
   :width: 480

.. image:: img/pfb_top_eco.png
   :width: 640

The ECO's cells (green) stand beside the logic they change: at the
partition around the ring-side registers, at the top around the scrubber,
the registers and the fault collectors.

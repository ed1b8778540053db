ECO 2 on release 1.2's routed databases
=======================================

ECO 2 applies the patches in ``eco/eco2`` after ECO 1's to a copy of the
frozen sources, synthesizes both levels of the copy, and edits ECO 1's
routed database of each level (``make eco2-route-beam eco2-route-top``,
``flow/eco2.mk``). The edit script is ECO 1's (``scripts/eco_patch.py``,
``flow/eco.tcl``), with settings of its own that ECO 1 leaves off, so that
``make`` still rebuilds ECO 1's DEFs byte for byte (checked after every
change of the two scripts):

- every endpoint whose cone reads other leaves than before is patched. The
  partition's first edit left the top bits of ``sat_count`` and
  ``frame_count`` unpatched, since a counter's top bits agree on every
  random vector and their cones held no cell of a changed module, and the
  equivalence proof right after the stage left them undecided;
- at the top, every register of the three collector copies is patched, no
  new net of a copy stands in for a routed one, the two collector bits
  whose copies stood closer than 50 um are moved with their clock leaf and
  scan position to the middle of their own copy's region, and the copies of
  the two new collector registers are placed there;
- the stage times and repairs with sign-off's Liberty views of the
  standard cells and the single-port SRAM and with each corner's
  capacitance as sign-off takes it (1.12 times the extraction at the slow
  corner, 0.88 at the fast one);
- the new logic is repaired for setup on placement estimates before
  routing, with every cell of the start held and no cone rebuilt, at a
  margin of 0.7 ns at the top (the estimates read the top's new logic about
  0.25 ns better than the routed wires) and 0.3 ns in the partition, and
  again on extracted wires at 0.45 and 0.3 ns;
- at the top, slew and load are repaired a third time on the wires of the
  second round: a trial left one new net of a collector copy, an
  ``o21ai_1`` driving three gates up to 100 um away, at 0.97 ns against the
  limit of 0.9 ns at sign-off's capacitance.

A first trial without the estimate repair left the top at -3.98 ns on the
collector count: synthesis builds the count of a collector copy kept whole
as a ripple of 28 gates, and on extracted wires the repair changes only a
few cells at a time. The RTL then split the count into halves, and the
estimate repair takes the rest. That repair only sizes and buffers, as ECO
1's repairs did, and rebuilds no cone.

Edits
-----

.. list-table::
   :header-rows: 1

   * - Figure (edit script)
     - ``pfb_beam``
     - ``pfb_top``
   * - endpoints patched
     - 268
     - 1,367
   * - cells copied from the new synthesis
     - 749
     - 4,337
   * - registers added
     - 15
     - 44
   * - routed nets reused, each proved equal by enumeration
     - 281
     - 195
   * - cells created (with clock leaf buffers and tie cells)
     - 768
     - 4,389
   * - cells swept
     - 676
     - 3,132
   * - registers moved
     - 0
     - 6
   * - nets rerouted
     - 1,680
     - 7,513

Each edited netlist is proved equal to the patched RTL's synthesis right
after the stage (``pfb_beam_eco2_routed`` and ``pfb_top_eco2_routed``, both
EQUIVALENT). The top's repairs inserted 378 buffers, removed 157 and
resized 777 cells. The new registers joined chains of their own clock:
partition chains 1, 2 and 3 went from 832, 831 and 832 to 835, 839 and 836 flops, the
top's chains 24, 25 and 27 from 701, 692 and 536 to 716, 698 and 559.

The triplicate check on the edited top:

.. code-block:: text

   group collector: 79 bits, 0 sharing logic cells, 0 shared logic cells, 201 shared repeaters
   least distance between copies (um): minimum 78.3, median 130.6, maximum 172.8
   TRIPLICATE CHECK PASS: 79 bits, 0 bits sharing logic cells, 0 shared logic cells, 201 shared repeaters,
     least distance 78.3 um (bit collector mask[16])

The 201 shared repeaters are buffers and inverters on the output of one
collector register that serve the voters of two or three copies, placed by
the layout's repairs; an upset there acts as an upset of that register,
which the other two copies outvote.

.. image:: img/pfb_top_eco2.png
   :width: 600

.. image:: img/pfb_beam_eco2.png
   :width: 400

The pictures show each level with ECO 2's new cells highlighted.

Sign-off record
---------------

The main figures in ``runs/signoff.csv`` come from the working build:
a whole run of ``pfb_beam_eco2`` (SIGNOFF PASS, setup +0.499 ns, hold
+0.112 ns, 26.3 mW) and, for the top after the trunk change below, a run
of the checks that give them, with ``--record``:

.. code-block:: text

   PASS  slack        66 of 66 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        9 of 9 items passed
   figures: ... power_mw=122.39 period_ns=7.407 setup_slack_ns=0.47485 hold_slack_ns=0.12164 ...
   SIGNOFF PARTIAL pfb_top_eco2 (not signed off): 17 passed; not applicable: record; not run: coverage,
     mutants, gatesim, equiv, rtl, structure, crossings, macros, grid, antenna, ir, drc, lvs, clocks,
     rebuilt, faults

The whole runs of both levels are those of the release run
(``runs/026-release-signoff.rst``).

Clock trunks
------------

The router redraws the way into a pin of a trunk net wherever an edited net
passes near, and the stage then mends the trunks as the finish stage does:
it lifts a way that jogs on Metal2 or Metal3 to a via stack and a Metal4
wire, takes nets out of its way and routes them again. At the top two
clk_samp pins (``clknet_9_9__f_clk_samp`` at 1201.44, 1525.02 and
``clknet_9_10__f_clk_samp`` at 1289.76, 1570.38) were lifted in every
round, and the new collector nets that had been taken out (``eco2_net_587``
and ``eco2_net_1066``) were routed back into the same place, so the first
full stage ended with four Metal3 pieces below the trunk width. The repair
now fences the lifted metal for the next route where the stage asks for
it, which ECO 2 does at the top. A trial with the fences left one other
pin, on ``clknet_5_0__f_clk_ring``, through which the trunk passes from one
Metal4 landing to another; the lift now draws Metal4 to both. The top then
ends with no trunk violation:

.. code-block:: text

   trunk eco: 53 ways into pins lifted to Metal4, 4 pieces widened, ... 27 places fenced for the rule's spacing
   trunk eco: 8 ways into pins lifted to Metal4, ... 11 places fenced for the rule's spacing
   trunk eco: 3 ways into pins lifted to Metal4, ...
   trunk eco: 0 ways into pins lifted to Metal4, ...
   trunk nets 118, violations 0: segments 0, via pads 0, patches 0, partition landings 0 of 8

No log of the released stages, ECO 1 or the partition's ECO 2 holds a pin
with two landings, and none sets the fences, so those databases are
unchanged; the partition's ECO 2 DEF was rebuilt byte for byte after the
change.

Stage timing against sign-off
-----------------------------

The stage and sign-off now read the same Liberty views, capacitance,
derates and uncertainty. ``make eco2-check-correlation`` compares the ten
worst functional setup endpoints at the slow corner of each level, and the
release run's tables are in ``runs/026-release-signoff.rst``. What remains
is the extraction itself: sign-off extracts with the kit's own rules file
and its own via resistances (20 ohm a cut on Via1 to Via4), the flow with
the flow platform's rules and the technology LEF's. On the partition's SRAM
read paths, whose wires climb several vias to the macro's pins, this makes
the stage 19 to 33 ps optimistic; on ``u_filter/u_output/sum_q[29]`` the
stage is 66 ps pessimistic. At the top the stage reads the collector and
distributor endpoints 48 to 62 ps worse than sign-off, and a reorder
buffer read 27 ps better; the cause of the top's offset was not traced.
ECO 1's stage read +0.405 ns where sign-off read +0.167 ns
(``runs/021-eco1.rst``).

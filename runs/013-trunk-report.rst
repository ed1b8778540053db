Trunk report: via pads, patches and partition landings
======================================================

The trunk report now holds every piece of trunk metal on Metal4 and Metal5
to the rule's spacing of 0.42 um from the metal of other nets: the wire
segments as before, the metal of the trunks' own vias (read from the via
definitions in the DEF and the technology LEF), and the router's patches.
Segments are still checked for layer and double width. At the top, each
join of a trunk to a partition's clock pin is a landing, listed with the
partition's shapes within 0.84 um of it and its clearance to the nearest
of them. The partition's obstructions and its other pins count as other
metal there, the pin itself does not. The report used to pass over every
obstruction of a block at a segment that joins that block's pin. A landing
where the partition's pin has no shape on Metal4 or Metal5, or where no
trunk metal touches the pin, fails, since it cannot be measured.

The new tests in ``tests/flow/test_trunk_report.py`` fail the report on a
via pad 0.3 um from another net's wire, on a partition obstruction and on
another partition pin 0.3 um from a landing, and on a trunk that stops
short of the partition's pin. Each passes at 0.5 um. The committed report
passed the via pad, the obstruction and the short trunk. On the routed top
with the partition's Metal5 cover closed over its clock pins, as the
abstract was before run 009, all 8 landings fail at a clearance of 0,
where the committed report found 4 segments.

Findings
--------

Both levels were built in a scratch folder from the flow files of commit
9475d0c (``make synth route-beam route-top``, four threads), and the
finish stage was run with the committed and with the changed trunk ECO.
The top's layout includes the scan output gates of commit 528e642. The
committed ECO gave these lines in the new report:

.. code-block:: text

   clknet_3_0_0_clk_samp                    patch    Metal4         0.52     0.200      0.420        0.330  VIOLATION spacing (wire net6608 458.300 671.480 458.500 672.100)
   clknet_9_24__f_clk_samp                  wire     Metal4         0.25     0.200      0.420        0.270  VIOLATION width,spacing (cell pin of u_reorder/g_bank\[1\].u_bank/u_macro 1804.425 1530.900 1808.845 1667.870)
   clknet_9_24__f_clk_samp                  via pad  Metal4         0.29     0.210      0.420        0.225  VIOLATION spacing (cell pin of u_reorder/g_bank\[1\].u_bank/u_macro 1804.425 1530.900 1808.845 1667.870)
   clock_sinks_4856                         u_beam0/clk_samp         Metal5        2      0.420        0.420  ok

No landing came nearer than the rule to the partition. The abstract opens
a window of 1.6 x 1.24 um in the Metal5 cover at each clock pin, and every
top trunk lands centred on its 0.4 um pin, exactly 0.42 um from the cover
on both sides.

The router adds a 0.2 x 0.52 um patch on Metal4 where a via stack leaves
too little metal on that layer. It holds a patch to the layer's spacing
of 0.21 um only, and 23 patches at the partition and 6 at the top came
between 0.24 and 0.33 um from signal wires and via pads.

At the top, the committed ECO left one trunk (``clknet_9_24__f_clk_samp``)
with a single-width Metal4 drop and its via 0.27 and 0.225 um above an
SRAM's Metal4 supply pins, so the committed report already failed the top
with one segment. The router had run that trunk on Metal5 0.17 um above
the top edge of a reorder bank's SRAM. The ECO moved parts of it off the
pins, but one stretch could not be moved one track up, because the move
took up the Metal5 jog at its far end whole and left the stretch in line
with the run beyond, which the ECO did not count as joined.

Fix
---

The trunk ECO (finish stage) now checks every via and patch of a trunk on
Metal4 and Metal5 against the rule's spacing, as it does segments. A patch
that is too near is turned about its via, down or to either side, where
the turned patch keeps the rule's spacing to other metal, the layer's
spacing to the net's own shapes and the layer's minimum area. Where no turn
fits, the signal nets in the way are fenced off and routed again, as for
segments. A moved stretch that ends in line with the run beyond its corner
now counts as joined, which lets the ECO lift that stretch of
``clknet_9_24__f_clk_samp`` one track, 0.59 um clear of the SRAM's pins.
The clock tree stage was not changed.

At the partition 22 patches were turned and one signal net was routed
again. At the top 5 patches were turned, and 9 signal nets were routed
again over two rounds, against 6 with the committed ECO.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed report and ECO
     - New report, committed ECO
     - New report and ECO
   * - ``pfb_beam`` trunk report
     - 126 nets, 0 segments with violations
     - 23 violations (23 patches)
     - 0 violations
   * - ``pfb_top`` trunk report
     - 118 nets, 1 segment with violations
     - 8 violations (1 segment, 1 via pad, 6 patches), 0 of 8 landings
     - 0 violations, 0 of 8 landings
   * - Router's check, ``pfb_beam`` and ``pfb_top``
     - 0 and 0
     - 0 and 0
     - 0 and 0
   * - ``pfb_beam`` setup at func slow, hold at func slow and fast
     - 0.379 ns, 0.276 ns, 0.081 ns
     - same layout
     - 0.379 ns, 0.276 ns, 0.081 ns
   * - ``pfb_top`` setup at func slow, hold at func slow and fast
     - 0.235 ns, 0.326 ns, 0.107 ns
     - same layout
     - 0.235 ns, 0.326 ns, 0.107 ns

The report lines after the change:

.. code-block:: text

   trunk nets 126, violations 0: segments 0, via pads 0, patches 0, partition landings 0 of 0; spacing of 6048 shapes on Metal4, Metal5 measured ...
   trunk nets 118, violations 0: segments 0, via pads 0, patches 0, partition landings 0 of 8; spacing of 4662 shapes on Metal4, Metal5 measured ...

``make route-beam pfb_beam-trunks route-top pfb_top-trunks`` then rebuilt
both levels from the clock tree stage with the changed ECO, and both
reports gave 0. A clean export of commit 9adabd9, built from synthesis in a
second folder, gave the same routed DEF at both levels. The timing figures
are the finish stage's own, with the partition's timing views at the top.
Note that ``pfb_top-trunks`` does not wait for the partition's views, so
after a change to the ECO the partition's views are built first
(``route-beam``).

Not run here: the sign-off command on either level, the GDS checks and the
flat timing. The report measures a landing against the partition's
abstract, not its routed metal. It still measures no spacing on Metal3 and
below, nor between pieces of one net.

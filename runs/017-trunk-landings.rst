Trunk report: landings against the partition's routed metal
============================================================

Each top trunk that lands on a partition's clock pin is now measured
against two views of the partition. The abstract is what the top's router
and trunk ECO worked against, and its obstructions and other pins count as
metal as before. The partition's routed DEF gives the metal that the GDS
merge places at the landing: wires, via metal, supply straps, pins and the
views of the partition's own cells on Metal4 and Metal5. These shapes are
placed with the instance's origin and orientation and the abstract's
outline, as the merge places the partition's layout, and the partition's
net on the landing pin (``clk_samp`` or ``clk_ring``) counts as the trunk's
own net. Every trunk shape is held to the rule's spacing of 0.42 um from
that metal, and the landing table gives one row for each view.

The routed DEF is read rather than the partition's GDS because only the DEF
names the net of each shape, and the trunk's own net has to be told from
the others. On Metal4 and Metal5 the GDS holds the same shapes, because the
merge streams the same DEF, the standard cells' layouts have no metal on
those layers, and the two-port SRAM's drawn Metal4 lies wholly inside its
pins and obstructions. A 10 um window around each of the 8 landings in the merged
top GDS was compared with the report's shapes of the top and the placed
partition, and the two differ by no area on either layer, at the R0 and at
the MX instances.

The abstract measurement is kept. It holds the landing to the window that
the partition's floorplan keeps open beside its clock pin, and it gives the
tighter figure at every landing in this run (0.420 um to the window's edge,
against no routed metal of another net within 0.84 um). The routed
measurement finds metal inside that window, which the abstract cannot show.
The top's ``trunks`` rule passes each partition's ``9_final.def``, and a
partition named without its routed DEF, or a DEF that cannot be read,
stops the report.

Test
----

The new case in ``tests/flow/test_trunk_report.py`` places a routed wire of
another net 0.3 um north of a landing, inside the abstract's window. The
report before this change passes it (exit 0), and the new report fails it:

.. code-block:: text

   landing net                              view     partition pin            layer    shapes spacing_um clearance_um  status
   into_beam                                abstract beam/clk                 Metal5        3      0.420        0.500  ok
   into_beam                                routed   beam/clk                 Metal5        1      0.420        0.300  VIOLATION spacing (wire near of beam 10.100 10.500 10.900 10.700)

The partition's own ``clk`` wire in that case overlaps the trunk, and it
fails the landing at 0 um when its pin is given another net. The existing
cases now pass a routed DEF of the small partition.

Findings
--------

Both levels were built from synthesis in a scratch folder at commit
f22ef49 (``make synth route-beam route-top``, four threads). The committed
report and the new one gave the same top summary, with all 8 landings at
0.420 um from the abstract and none within reach of the routed metal:

.. code-block:: text

   clock_sinks_4701                         abstract u_beam3/clk_samp         Metal5        2      0.420        0.420  ok
   clock_sinks_4701                         routed   u_beam3/clk_samp         Metal5        0      0.420            -  ok
   trunk nets 123, violations 0: segments 0, via pads 0, patches 0, partition landings 0 of 8; spacing of 4647 shapes ...
     ... and 356236 shapes of routed partitions

The nearest routed metal of another net to the trunk metal within 10 um of
each pin was found with the report's own reader. At the ``clk_samp`` pins it
is the partition's ``clk_ring`` wire on Metal4, 1.805 um from the trunk at
``u_beam3`` (MX) and 3.05 to 3.19 um at ``u_beam1`` and ``u_beam2``, and a
Metal4 signal wire 4.575 um away at ``u_beam0``. At the ``clk_ring`` pins it
is a VSS strap 18.4 to 20.0 um away. The partition's blockages beside each
clock pin keep other nets off Metal5 there.

The partition's own report failed at this commit on one segment, which has
nothing to do with the landings:

.. code-block:: text

   clknet_4_5__f_u_fft_u_engine_u_skid__0001_ wire     Metal2         0.84     0.200      0.210            -  VIOLATION layer,width,spacing
   trunk eco: left clknet_4_5__f_u_fft_u_engine_u_skid__0001_ pin at (963.840 972.300): shared with another pin or 2 landings

The router had taken the trunk up to Metal4 on its driver's output pin and
again at the end of a 0.84 um Metal2 jog from it, one stack for the run
south and one for the run north. The trunk ECO lifts a way into a pin only
when it lands on Metal4 once, so it left this one.

Fix
---

The trunk ECO now leaves out a landing straight above the pin, since the
stack it builds there takes that landing's place. The jog was replaced by
the stack on the pin and a 0.84 um Metal4 wire at the trunk rule to the
north run, and the partition's ECO lifted 5 ways into pins against 4. The
top's routed DEF came out the same with either ECO.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed report and ECO
     - New report, committed ECO
     - New report and ECO
   * - ``pfb_beam`` trunk report
     - 124 nets, 1 violation (1 segment)
     - 1 violation (1 segment)
     - 0 violations
   * - ``pfb_top`` trunk report
     - 123 nets, 0 violations, 0 of 8 landings
     - 0 violations, 0 of 8 landings
     - 0 violations, 0 of 8 landings
   * - Landing clearance to the abstract, routed metal
     - 0.420 um, not measured
     - 0.420 um, over 0.84 um
     - 0.420 um, over 0.84 um
   * - Router's check, ``pfb_beam`` and ``pfb_top``
     - 0 and 0
     - same layout
     - 0 and 0
   * - ``pfb_beam`` setup at func slow, hold at func slow and fast
     - 0.472 ns, 0.280 ns, 0.087 ns
     - same layout
     - 0.472 ns, 0.280 ns, 0.087 ns
   * - ``pfb_top`` setup at func slow, hold at func slow and fast
     - 0.510 ns, 0.366 ns, 0.109 ns
     - same layout
     - 0.510 ns, 0.366 ns, 0.109 ns

The timing figures are the finish stage's own, with the partition's timing
views at the top. ``make trunks`` gave 0 at both levels, and the report
took 22 s at the top with the partition's DEF.

Not run here: the sign-off command on either level and the flat timing.
The report measures no spacing on Metal3 and below, nor between pieces of
one net. It reads the partition's routed DEF, while the top's GDS holds the
partition's GDS as it was when the top was merged. ``make trunks`` routes
the partition again when its inputs change but writes neither GDS again,
so after such a change ``route-beam`` and ``route-top`` are run before the
report. In the first build of this run the partition was routed again in
that way after the top's merge, and the comparison above then differed by
24.1 um² of Metal4 at each ``clk_samp`` landing.

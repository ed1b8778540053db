Scan capture timed, and partition views at their corners
========================================================

Scan capture (``scan_en`` low, ``test_mode`` high) had not been timed as a
mode. The locked limits now hold a third mode, ``capture``, with both
clocks at 40 ns and the shift mode's uncertainties, and the lock was copied
again unchanged. The interface specification gained a scan protocol: in
each 40 ns capture cycle ``clk_samp`` pulses once at the start and
``clk_ring`` once 20 ns later, and both resets are held high. The capture
constraints of both levels follow it. ``clk_ring`` is created with the
waveform ``{20 40}``, so every path between the two clocks is timed in
capture as a path between two clocks 20 ns apart, setup and hold, with no
exception. The functional and scan ports keep the shift mode's budgets,
and the resets keep its bound of 20 ns from the pins with no hold check,
since the tester holds them high. Both sign-off configurations time the
mode, routing repairs it as a scene of its own beside ``func`` and
``shift``, and flat timing and the hand-off constraints cover it.

The partitions' Liberty views were written from the nominal extraction at
every corner, while sign-off extracts the slow corner with 1.12 times the
capacitance and the fast corner with 0.88 times. The views stage now
writes each corner's parasitics with that corner's capacitance before it
writes the corner's model, one corner a session as before.

First timing of capture
-----------------------

With the release 1.0 layouts (commit 65302d6, built again from it) and the
new constraints, sign-off's timing checks passed at both levels before any
repair for capture (``signoff run --only timing,crossings``):

.. list-table::
   :header-rows: 1

   * - Level
     - Capture setup, slow
     - Capture hold, fast
     - Functional hold, fast
   * - ``pfb_beam``
     - +14.807 ns
     - +0.116 ns
     - +0.116 ns
   * - ``pfb_top``
     - +11.154 ns
     - +0.134 ns
     - +0.134 ns

Capture and the functional mode share their worst hold paths, since the
paths between the clocks have 20 ns of hold margin in capture and the
clock gates, held open, have no gating check.

Corner views
------------

On the same top layout, only the partition's views were written again, and
sign-off's timing of the top was run before and after:

.. list-table::
   :header-rows: 1

   * - ``pfb_top``, sign-off
     - nominal views
     - corner views
   * - func setup, slow
     - +0.403 ns
     - +0.279 ns
   * - shift setup, slow
     - +3.062 ns
     - +2.967 ns
   * - capture setup, slow
     - +11.154 ns
     - +11.154 ns
   * - hold, slow
     - +0.336 ns
     - +0.293 ns
   * - hold, fast
     - +0.134 ns
     - +0.134 ns

The worst functional path became ``rst_ring_n`` to the partition's reset
pin under its 6 ns bound, where the slow view's setup at the pin went from
4.612 to 4.736 ns. The view's clock-to-output arcs grew by about 0.1 ns
(``clk_samp`` to ``chk_valid``, 2.276 to 2.377 ns at the table's first
point).
The fast view's arcs shrank, and the top's hold paths at the fast corner
do not pass the partition, so hold was unchanged there.

Flow with the capture scene
---------------------------

A full ``make signoff`` of commit 07a8960 in a fresh clone rebuilt both
levels with the capture scene in routing and the corner views. The clock
tree left capture hold misses, which the repairs at global routing closed:

.. code-block:: text

   pfb_beam 7_cts_tree   capture_fast: setup worst 17.745 ns, total 0.000 ns; hold worst -0.018 ns, total -0.024 ns
   pfb_beam 9_final      capture_fast: setup worst 17.787 ns, total 0.000 ns; hold worst 0.087 ns, total 0.000 ns
   pfb_top  7_cts_tree   capture_fast: setup worst 16.915 ns, total 0.000 ns; hold worst -0.136 ns, total -3.466 ns
   pfb_top  9_final      capture_fast: setup worst 17.545 ns, total 0.000 ns; hold worst 0.116 ns, total 0.000 ns

Sign-off timed all three modes at every corner with no miss:

.. list-table::
   :header-rows: 1

   * - Level
     - func setup, slow
     - capture setup, slow
     - hold, fast (every mode)
   * - ``pfb_beam``
     - +0.451 ns
     - +14.528 ns
     - +0.103 ns
   * - ``pfb_top``
     - +0.478 ns
     - +14.080 ns
     - +0.144 ns
   * - flat, both levels
     - +0.430 ns
     - +13.470 ns
     - +0.092 ns

The tightest capture paths at the top run from ``rst_samp_n`` through the
bypassed synchronizer to the corridor registers under the 20 ns bound.

That run failed elsewhere: the partition's mutant check (25 of 30, a new
survivor in the test-mode arm of the reset selection, killed since by the
testbench run ``test_reset``), the record of both levels, whose counts of
timed and excepted endpoints and exceptions grew with the new mode
(``runs/signoff.csv`` was recorded again), and the trunk reports and the
top's fault ``reset_sync_async``, both older than their fixes on main.

Views and the test-mode reset bypass
------------------------------------

The record run of commit d8886e5 failed the top's functional setup at the
slow corner:

.. code-block:: text

   FAIL  slack  65 of 66 items passed
         fail setup/func/slow_1p08V_125C: -1.6852 ns (at least 0), rst_ring_n to u_beam2/rst_ring_n;
         4 of 5242 endpoints miss, by 5.952 ns in all

The partition's views were written with ``scan_en`` and ``test_mode``
free, so that one model would serve every mode. The slow view's setup arc
at ``rst_ring_n`` then took the test-mode bypass through the reset
selection cell to every clear of the domain, 6.667 ns, where the top's
functional constraints bound the wire from the reset pin to the
partition's synchronizers to 6 ns. On release 1.0's layout the same arc
had read 4.612 ns with the nominal view and 4.736 ns with the corner view,
and passed; the partition's reset tree as this layout buffered it is
about 2 ns longer. The cause of that difference was not traced further. The bypass does not exist
in the functional mode, so the views now hold ``test_mode`` at 0 and leave
``scan_en`` free for the scan paths. The arc at ``rst_ring_n`` is then the
recovery of the synchronizers' first stages (-0.118 to +0.257 ns over the
table). The bypass from the top's reset pins to every clear of both
levels is timed by flat timing in shift and capture, under the 20 ns
bound. The views stage stops when its constraints do not hold
``test_mode`` at 0; given the shift constraints, whose case analysis holds
both controls at 1, the check failed as it should.

Test controls
-------------

A review of the changed plan (DR-30 to DR-36) found that the first
protocol let ``scan_en`` change 10 ns before the first shift edge after
capture, while the enable takes up to 12.55 ns from the port to the
farthest scan enable pin at the slow corner, and that every mode holds the
enable by case analysis, so nothing timed it. The protocol now changes
``scan_en`` and ``test_mode`` only in a cycle without clock pulses, 10 ns
after its start, and the flat timing of the shift mode times both controls
with the case analysis lifted, from the port to every pin under a 30 ns
bound, and to the scan outputs under 14 ns (the 30 ns less the 16 ns
output budget). On the layouts of commit d8886e5 at the slow corner:

.. code-block:: text

   FLAT TIMING PASS: shift slow_1p08V_125C: setup 4.030 ns (total 0.000), hold 0.307 ns (total 0.000),
     0 loaded nets without parasitics, test controls 4.616 ns (to scan_out[10])

``scan_en`` reaches ``scan_out[10]`` in 9.384 ns. With the bound set to
20 ns in a copy of the script the check failed (-5.384 ns at the same
port).

Not checked
-----------

Capture was timed with the clocks as the scan protocol gives them. A
tester that pulses both clocks at once in a capture cycle is outside the
protocol, and its paths between the clocks were not timed.

pfb_beam: first full sign-off run
=================================

The sign-off command ran every check of ``signoff/pfb_beam.toml`` except
mutants on the partition routed at 23:58 (``build/route/pfb_beam``), whose
synthesized netlist came from commit dd06682's parent. It ended SIGNOFF FAIL
with 22 checks passed, among them drc (25 minutes, extra rules included),
lvs, routing, antenna, crossings, structure, equiv, slack, clocks and
electrical.

Failures
--------

.. code-block:: text

   FAIL  gatesim   synth/test=reset_samp: fails from seed1, seed2, seed3, ones
   FAIL  rtl       registers: 133 of 4288 registers' next states differ from the RTL:
                   u_fft.u_engine.write_data[0] ...
                   resets: 101 of 4261 registers' resets and sets differ from the RTL:
                   u_filter.u_registers.count_request, u_filter.u_registers.fail_copy[0] ...
   FAIL  parasitics  81 of 29979 loaded nets have no or partial parasitics: coef_addr[0] ...
   ERROR power, ir   the parasitics do not fit the layout
                     (instance coef_addr\[0\]_diode:A not found)

Diagnosis and fixes
-------------------

The netlist and layout predated three RTL commits: the counter copies that
clear during a clk_samp reset (the cause of the reset_samp failure, fixed in
the RTL before this run), the skid buffer's defined head word (the
``write_data`` registers) and the checksum accumulators' clearing behind
their clock gate. The rtl and gatesim failures are therefore those of a stale
layout, and the partition is rebuilt from the current RTL.

The antenna diodes beside the partition's inputs were named after their
ports, brackets included (``coef_addr[0]_diode``), and the extracted
parasitics could not be matched to them. The flow now numbers the cells it
inserts (commit d2481b4).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.343 ns
   * - Hold slack, worst mode and corner
     - +0.105 ns
   * - Synthesized cells
     - 24,593
   * - Die, core area
     - 1.394 mm2, 1.344 mm2
   * - Standard-cell area
     - 512,280 um2
   * - Signal wire
     - 1,303 mm

Not run here: mutants (run at the top, whose draw covers the partition's
modules too), power and IR drop (stopped by the naming fault).

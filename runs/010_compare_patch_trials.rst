Trials on the arbiter's compare patch (not kept)
================================================

These trials went after the patch of overflow over the arbiter's address
compares (record 009) on the derived die. Each ran from global placement in
its own folder under ``build/f1`` at 4 threads, and was judged at global
route.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - clk WNS / TNS (ns)
     - dram_clk WNS / TNS (ns)
   * - ``rd``
     - ``die`` with a routability-driven second pass
     - 13,220
     - 8,085
     - 22,903
     - 10,367
     - 54,575
     - -0.47 / -5.3
     - +0.14 / 0
   * - ``openrd``
     - ``open`` with a routability-driven second pass
     - stopped
     -
     -
     -
     -
     -
     -
   * - ``arbbox``
     - ``open`` with a 55% limit over the middle 80% of the compare cells
     - 10,433
     - 4,878
     - 19,714
     - 7,679
     - 42,704
     - -0.32 / -19.0
     - +0.15 / 0
   * - ``dens62``
     - ``open`` with a target density of 0.62
     - 14,277
     - 7,858
     - 26,169
     - 8,569
     - 56,873
     - -0.06 / -0.2
     - +0.04 / 0

Routability-driven placement did not converge in either trial. Without free
area it raised the target density to 0.98, and with the free area of
``open`` it still ended on::

  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [INFO GPL-1012] Total routability artificial inflation: 252472.77 (+18.56%)

so we stopped ``openrd`` after global placement. The limit over the compare
cells halved the peak of the patch but spread the grant loop with it. Its
worst path runs from ``arb.wb_alloc_valid`` to ``arb.entry_line[140]``, 0.32
ns short. A lower target density moved more bus logic across the macro rows
and the overflow rose on Metal4.

Not checked
-----------

The limit over the compare cells was run at 55% only, and the
routability-driven pass only with the placer's default settings and the
light layer adjustment of ``global_place.tcl``. None of these was tried with
the pins read in the first pass (trial ``io``).

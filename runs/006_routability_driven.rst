Routability-driven global placement (not kept)
==============================================

This run placed the RTL of commit 077ea7a with the flow of run D (record
005) and ``-routability_driven`` added to the timing-driven pass of global
placement. It was made to spread the patch north of wb1, which run D still
showed with 6,200 of its 13,367 overflow.

The placer inflated the cells in its congested bins by 10% and raised its
target density step by step without reaching its goal::

  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [INFO GPL-0110] Timing-driven: new target density: 0.98849976
  [INFO GPL-1012] Total routability artificial inflation: 128001.66 (+10.07%)

.. list-table::
   :header-rows: 1

   * - run
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total overflow
     - north of wb1
     - over the wb row
     - clk WNS / TNS (ns)
     - dram_clk WNS / TNS (ns)
   * - D, timing-driven
     - 3,382
     - 1,725
     - 5,546
     - 2,714
     - 13,367
     - 6,171
     - 4,438
     - -1.72 / -2,416.4
     - -0.24 / -0.8
   * - E, timing- and routability-driven
     - 2,771
     - 1,535
     - 4,595
     - 2,463
     - 11,364
     - 2,329
     - 4,932
     - -1.99 / -3,135.5
     - -0.49 / -6.9

The patch north of wb1 shrank to 2,300, but the total fell by only 15%,
because the overflow over the wb row grew a little. Slack got worse on both
clocks, and global placement took 7 min 12 s against 6 min 21 s. We kept the
flow without it while the RTL is still being changed for timing, and will
try it again, with the placer's routability settings, once clk closes.

Not checked
-----------

Only the default routability settings were run. The same RTL without the
option was placed in a different folder and at a different load on the
machine, so the run times compare roughly.

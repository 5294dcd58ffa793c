RTL of 077ea7a from a clean checkout
====================================

Commit 077ea7a changed the crossbar, the snoop unit and the ports for timing
(CD routing from registered head descriptors). We ran continuous integration
(``.ci/run``) on a fresh clone at commit 7284390, which holds that RTL, with
the flow of run C (records 002 to 004) and an empty build folder, at 8
threads. This is also the flow's first run on that RTL, from synthesis.

Results
-------

Synthesis gave 10,957 flip-flops, 952 more than d133dab, and the placed
utilization rose from 65% to 68%. Global placement needed a higher density::

  [INFO GPL-1004] Minimum Feasible Density        0.8000 (cell_area / free_area)
  [INFO GPL-0110] Timing-driven: new target density: 0.8734965

.. list-table::
   :header-rows: 1

   * - figure
     - run C (d133dab)
     - this run (077ea7a)
   * - clk WNS / TNS before repair_timing (ns)
     - -4.83 / -6,419.4
     - -2.71 / -3,432.8
   * - clk WNS / TNS after repair_timing (ns)
     - -3.01 / -5,223.2
     - -1.72 / -2,416.4
   * - dram_clk WNS / TNS after (ns)
     - +0.20 / 0
     - -0.24 / -0.8
   * - reset recovery (ns)
     - +2.59
     - +2.80
   * - overflow Metal2 / Metal3 / Metal4 / Metal5
     - 7,544 / 3,931 / 12,008 / 4,531
     - 3,382 / 1,725 / 5,546 / 2,714
   * - total overflow
     - 28,014
     - 13,367
   * - cell area (um2)
     - 1,267,601
     - 1,358,045

The worst clk path is now the snoop decision into the crossbar
(snoop.data_channel to xbar.captured_q), the path that the specification
names as the one that cannot be pipelined further. The new RTL also halved
the overflow: the patch north of wb1 fell from 16,700 to 6,200, and the wb
row carries 4,400. The dram_clk miss is the sequencer path of record 003
again (seq.op_bank, an sg13g2_nor2_1 driving six loads).

Continuous integration
----------------------

Every step passed (``CI rc=0``): lock, design and bench (16 of 16), both
flow checks in both modes and the floorplan check, and the early sign-off
run (lock, sdc, constrained, exceptions). It took 1,331 s.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - signoff lock, design, bench
     - 1 min
   * - synthesis
     - 2 min 41 s
   * - floorplan and power grid
     - 19 s
   * - global placement
     - 6 min 21 s
   * - placement, repair and timing repair
     - 4 min 41 s
   * - flow checks (func, shift, floorplan)
     - 4 min 11 s
   * - early sign-off
     - 3 min 52 s
   * - total
     - 22 min 11 s

Another placement and a global route ran on the machine at the same time,
so these times are an upper bound. They are above the 20 minutes that CI
aims at. The flow checks read the database three times, and each reading
estimates parasitics and checks the grid again.

.. image:: 005_clean_checkout_077ea7a.png
   :width: 480

Not checked
-----------

Hold, clock tree, routing and DRC are not part of this flow yet.

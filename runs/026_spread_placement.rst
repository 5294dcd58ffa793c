Run U: placement at a target density of 0.60, and the grant loop on global routes
=================================================================================

Run S's detailed routing met 62,731 violations after two rounds, three
quarters of them on Metal2, where global placement had packed the middle
of the core to its target of 0.70 and left the corners empty. The cells
fill 0.55 of the free core area as they enter the timing-driven pass and
about 0.58 after the tree and repair, so a target of 0.70 leaves them room
to crowd. Run U (commit b9bfe13, 8 threads to the tree, 4 for global
routing) places at 0.60 and is otherwise the flow of 803b8f3::

   [INFO GPL-1004] Minimum Feasible Density        0.5500 (cell_area / free_area)
   [INFO GPL-0110] Timing-driven: new target density: 0.641317

.. image:: 026_spread_placement.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - stage
     - clk WNS / TNS (ns)
     - dram_clk WNS (ns)
     - hold WNS (ns)
     - other
   * - placement, after repair
     - -0.104 / -0.3
     - +0.234
     - not timed
     - cell area 1,498,638 um2
   * - clock tree, after repair
     - -0.615 / -30.2
     - +0.070
     - +0.023 (slow)
     - 880 hold buffers, 0.92%; stage 3,469 s
   * - global route
     - -1.492 / -369.1
     - -0.548
     - -0.134 (slow)
     - overflow 99 (Metal2 1, Metal3 18, Metal4 1, Metal5 79); clk spread
       0.380 ns at slow, 0.165 ns at fast; dram_clk 0.219 and 0.149 ns
   * - global route, after repair
     - -1.210 / -245.9
     - +0.101
     - +0.042 (fast)
     - 889 hold buffers, 0.92%; stage 2,714 s

Overflow fell from 624 (run T, same flow at 0.70) to 99, in single
overloaded GCells along the west end of wb1 and in the arbiter core below
it. The gate in ``route.tcl`` stopped the stage on overflow and setup::

   not ready for detailed routing: overflow 99, clk setup -1.210 ns

.. image:: 026_global_route_congestion.png
   :width: 480

A second global route of the same tree with heavier layer adjustments
(0.55, 0.40, 0.15 and 0.15 on Metal2 to Metal5, against 0.30, 0.30, 0.10
and 0.10) was still in its third round of congestion iterations after 45
minutes, where the committed set finished in 16, so it was stopped.

Setup on global routes
----------------------

The grant loop loses over a second from the clock tree to the global
routes. We traced it on run T's clock-tree database (same tree, placement
at 0.70), comparing the placement estimate with the global routes for the
worst endpoints:

.. list-table::
   :header-rows: 1

   * - endpoints
     - slack change (ns)
     - data
     - launch clock
     - capture clock
   * - worst 20
     - -1.29
     - -1.42
     - +0.56
     - -0.40
   * - worst 1,000
     - -0.59
     - -0.53
     - +0.34
     - -0.38

The clock gains, and the data paths lose. All 20 worst paths start at
``arb.kind_q[7]``, and the nets of its select tree are detoured through
the congested arbiter core to two to five times their Steiner length, half
of it on Metal2 and Metal3. One buf_16 net grew from 830 um to 1,764 um,
with 454 um on Metal2 and 972 um on Metal3. The weak gates of the loop
(nand2_2, nand4_1) drive the worst of these detours.

Two changes follow. Global routing now runs with ``-resistance_aware``,
whose layer assignment moves the nets of least slack to Metal4 and Metal5
(that buf_16 net then lies 605 um on Metal4 and 1,073 um on Metal5). The
first setup pass of the clock-tree stage also leaves rebuffer cells in
series, each driving only the next: 9 chains of 132 buf_1 cells, 3 to 41
long, 26 of them on the worst path. Hold at fast has 1.75 ns to spare
through them, so ``cts.tcl`` now removes every chain of three or more. On
run T's clock-tree database, with the repair of ``route.tcl``:

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - clk before repair (ns)
     - clk after repair (ns)
     - hold, slow / fast (ns)
   * - as committed
     - 624
     - -1.567 / -412.1
     - -1.524 / -406.7
     - +0.092 / +0.055
   * - chains removed
     - 583
     - -1.422 / -420.0
     - -1.218 / -202.9
     - +0.085 / +0.044
   * - chains removed, ``-resistance_aware``
     - 583
     - -0.889 / -186.5
     - -0.734 / -53.2
     - +0.055 / +0.035
   * - chains removed, ``-resistance_aware``, setup margin of 0.5 ns at the tree
     - 626
     - -1.024 / -179.6
     - -0.886 / -73.6
     - +0.092 / +0.031

A setup margin at the tree rebuilt the chains and ended worse, so it was
not kept. With ``-critical_nets_percentage 10`` added, the routes were the
same as with ``-resistance_aware`` alone.

Not checked
-----------

The two changes were judged on run T's placement only, and in those trials
the incremental reroutes after repair ran without ``-resistance_aware``;
``route.tcl`` now passes it there too. Cloning ``kind_q[7]`` or buffering
its select nets was not tried.

Frozen RTL from synthesis to sign-off
=====================================

We ran the committed flow from synthesis on the frozen RTL (8a06a80) in
``build/flow``, at 8 threads through global routing and 10 threads in
detailed routing. Synthesis took 3 minutes and gave the same die as run 021
(1,972.80 x 1,655.64 um, 53.9% at the start). Beside it, trials for the
compare patch ran from the same power-grid database in folders of their own
at 2 or 4 threads and were judged at a global route of the placement, with
the adjustments of ``route.tcl``.

Placement trials
----------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clk WNS / TNS (ns)
     - dram_clk WNS / TNS (ns)
     - overflow (Metal2 / 3 / 4 / 5)
   * - ``t0`` (kept)
     - committed flow
     - -0.02 / -0.1
     - +0.19 / 0
     - 2,734 (342 / 633 / 512 / 1,247)
   * - ``t2``, ``t4``
     - ``set_placement_padding`` of 2 and 4 sites on the 12,467 cells within
       eight levels of ``arb.line_equal_q`` and ``arb.grant_equal_q``
     - stopped
     -
     -
   * - ``p45``
     - 45% limit over the middle 80% of those cells, from the first pass
     - -0.60 / -56.3
     - -0.39 / -1.1
     - 2,178 (481 / 300 / 680 / 717)
   * - ``p35``
     - as ``p45`` at 35%
     - -0.93 / -188.2
     - stopped
     -
   * - ``s1``
     - hard blockage between the keep-out and rb1 (after the cause below)
     - -0.01 / 0
     - +0.13 / 0
     - 2,977 (540 / 658 / 524 / 1,255)
   * - ``s2``
     - ``s1`` and a 5% limit over the channel east of the wb gap
     - -0.62 / -50.4
     - +0.12 / 0
     - 736 (31 / 170 / 66 / 469)

Global placement does not read the detailed placer's padding of single
instances, only a padding of every cell, so ``t2`` and ``t4`` reported the
same movable area as ``t0`` and were stopped. A limit over the compare
patch lowers its overflow but stretches the grant loop, whose registers
``arb.grant_equal_q`` (-0.003 ns) and ``arb.line_equal_q`` (+0.10 ns) are at
the edge already in ``t0``. Moving the compares behind the grant mux would
take 100 of the 180 comparators away but add about 1 ns to that loop, so the
RTL stays as it is. The flow went on with ``t0``. Trials ``s1`` and ``s2``
ran later, from the cause found at global route below, and ``s2`` became
run O.

Clock tree
----------

.. code-block:: text

   after repair: clk registers, 10840 pins at slow, latency 3.008 to 3.848 ns, mean 3.521, spread 0.840
   after repair: clk setup at slow, WNS -0.288 ns, TNS -10.944 ns
   after repair: dram_clk setup at slow, WNS 0.122 ns, TNS 0.000 ns
   after repair: clk hold at fast, WNS 0.020 ns, TNS 0.000 ns
   after repair: 845 hold buffers, 13797 um2, 0.89% of 1558274 um2 of cells

The stage took 7 minutes. Hold is met at both corners.

Global route
------------

The first start, with 15 rounds, ended with 4,159 overflow, and the repair
that followed was stopped in ``repair_design``. ``route.tcl`` now always
keeps the overflow for detailed routing, with 10 rounds, and repairs timing
only with ``ROUTE_REPAIR=1``. The second start took 10 minutes:

.. code-block:: text

   Metal2          465874        284532           61.07%             1 /  3 / 429
   Metal3          546488        393842           72.07%             5 /  1 / 891
   Metal4          606781        226367           37.31%             1 /  6 / 1095
   Metal5          736119        318379           43.25%            11 /  1 / 1799
   global route: clk registers, 10840 pins at slow, latency 2.825 to 4.754 ns, mean 3.564, spread 1.929
   global route: clk setup at slow, WNS -3.015 ns, TNS -2170.295 ns
   global route: dram_clk setup at slow, WNS -0.273 ns, TNS -0.784 ns
   global route: clk hold at fast, WNS -0.524 ns, TNS -86.275 ns

Cause
-----

Of the 4,214 overflow, 1,006 lie over rb1 and wb1 on the vertical layers,
where the macros leave no track at all, so detailed routing cannot follow
those guides. The nets behind them join cells on both sides of a macro row,
which the placer takes for a straight wire:

- 1,016 cells sit in the 43 um between the keep-out and rb1 (x over
  1,479 um). That sliver opens only to the west, yet its cells connect to
  the channel above rb1 (``hold35971`` at 1,379, 293 um drives ``place31712``
  at 1,491, 524 um).
- Bus logic of the transaction table and the arbiter lies on both sides of
  wb1's west end (``txn.entry_lost`` and ``arb.wb_alloc_pred`` loads at
  y = 520 to 620 um, their drivers at y = 780 to 830 um, x = 1,290 to
  1,360 um), 180 um from the nearest way round.

The rest lies in a column from x = 1,200 to 1,500 um: the compare patch
north of wb1 (x = 1,130 to 1,590 um, y = 1,030 to 1,400 um) and the east
end of the channel, through which every pin of rb1 and wb1 reaches the gap
of the rows.

The clock spread follows from the detours. ``clkbuf_8_9__f_clk_regs``, a
``sg13g2_buf_16`` with six loads, drives 0.38 pF at global route against
0.10 pF on a like net elsewhere, and the leaf buffer behind it takes
1.08 ns, so ``txn.slot_start[28]`` gets its clock at 4.75 ns against a mean
of 3.56 ns.

Run O: rows over the keep-out cut, channel limit
------------------------------------------------

From the cause above, ``floorplan.tcl`` now cuts the rows between the
keep-out and rb1 at the keep-out's west edge, and ``global_place.tcl`` holds
the channel east of the wb gap to 5% during global placement. Run O ran the
committed flow with both changes in ``build/n1`` at 4 threads through global
routing:

.. code-block:: text

   after repair_timing: clk worst slack -0.619259 ns, TNS -50.383 ns at the slow corner
   after repair: clk registers, 10840 pins at slow, latency 3.057 to 3.693 ns, mean 3.362, spread 0.636
   after repair: clk setup at slow, WNS -0.463 ns, TNS -79.723 ns
   after repair: 695 hold buffers, 11347 um2, 0.73% of 1564013 um2 of cells
   Metal2          466018        282505           60.62%             1 /  4 / 165
   Metal3          546500        390898           71.53%             5 /  1 / 356
   Metal4          606973        233836           38.52%             1 /  6 / 312
   Metal5          736215        306684           41.66%             7 /  1 / 808
   global route: clk registers, 10840 pins at slow, latency 3.058 to 4.264 ns, mean 3.417, spread 1.207
   global route: clk setup at slow, WNS -4.664 ns, TNS -3691.086 ns

The sliver alone (``s1``) did not help: the overflow over rb1 rose from 367
to 635 at placement, so most crossings came from the bus logic in the
channel. With both changes the overflow falls from 4,214 to 1,641 after the
tree, none of it over rb1 and wb1, and
the tree comes out tighter (0.64 against 0.84 ns). The worst path at
placement is the grant loop's table write into ``arb.entry_line``, behind a
``sg13g2_nand4_1`` on a long wire. The bus logic that left the channel now
crowds its west part, and 177 overflow lies across wb0 and rb0. Run O was
not routed in detail.

.. image:: 022_channel_limit_trial.png
   :width: 480

Detailed routing
----------------

Detailed routing ran on this global route with ``DROUTE_END_ITER=1`` (two
rounds), no antenna rounds and no last repair (``ANTENNA_ROUNDS=0``,
``LAST_REPAIR=0``), at 10 threads, so that one routed database existed for
the sign-off run. Pin access took 8 minutes, the 0th round 57 minutes and
the 1st round 48 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 103937.
   [INFO DRT-0195] Start 1st optimization iteration.
   router violations: 82541
   routed: clk setup at slow, WNS -5.114 ns, TNS -2263.136 ns
   routed: clk registers, 10840 pins at slow, latency 3.048 to 4.692 ns, mean 3.818, spread 1.644
   routed: clk hold at fast, WNS -0.442 ns, TNS -27.398 ns
   routed: 845 hold buffers, 13797 um2, 0.88% of 1562917 um2 of cells

Most violations are Metal2 shorts and spacing, gathered in the compare patch
and the east end of the channel. ``final.tcl`` and the GDS rule then ran on
this database as the Makefile gives them.

.. image:: 022_frozen_rtl_full_pass.png
   :width: 480

Sign-off run
------------

``signoff run signoff/lichen_fsb.toml --record -j 12`` read this database
and its GDS. Every check ran.

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
       crossings, sdc, constrained, exceptions, corners, parasitics,
       placement, macros, grid, power
     - pass
   * - structure
     - six constant outputs (bit 0 of ``bresp`` on every port and of
       ``io_rresp``) and the four unread ``crresp[4]`` inputs; both are now
       listed under ``[[allow]]`` with their reasons, and ``--only
       structure`` passes
   * - slack
     - setup -6.06 ns at slow (3,335 of 23,719 endpoints, from
       ``arb.wb_alloc_two`` to ``arb.wb_alloc_pred[3]``), hold -0.69 ns (302
       endpoints, ``seq.wb_drain_en`` to ``wbuf.wb1.macro/A_REN``); in
       ``shift``, setup -11.56 ns and recovery -7.21 ns from ``dram_rst_n``,
       a mode that the flow's own reports do not time yet
   * - clocks
     - ``clk`` port registers 0.73 ns from their mean (bar 0.5 ns), clock
       slew 708 ps at typical
   * - electrical
     - slew over the limit on 872 pins, capacitance on 420, at slow
   * - antenna
     - 397 nets
   * - routing
     - 13,227 Metal2 spacing, 1,247 Metal4, 452 Metal5, 421 Metal3, 18 cut
       shorts and the router's shorts
   * - ir
     - VDD 5.45%, VSS 4.37% against 3%, worst at the core's west and east
       edges beside the wb row (22, 775 um and 1,950, 786 um)
   * - lvs
     - 3,061 shorts, and wires on the inner Metal2 at three macro edges
   * - drc
     - 14,541 markers in 10 rules: M2.b 12,068, M4.b 1,236, M3.b 470, M5.b
       447, M2.a 141, M5.e 125, M4.e 46, and a few of V2.a, M5.a and Metal2
       off grid

The project's own checks on the same database: the scan shift returns its
pattern through all eight chains of ``final.v``, the hold buffers are 0.89%
of the cell area, and outline and starting utilization pass. The clock part
fails (``clk`` 0.87 ns from its mean at slow, bar 0.30 ns). The keep-out
part crashed on the first router patch, whose offsets the Tcl binding
cannot return. It now takes a patch as 1 um around its point, and then
reports 22 hits on wires at y = 331.80 um, 0.67 um above the keep-out's
edge, which are not confirmed and stay listed.

Kit-update ECO
--------------

``eco/eco.tcl`` was started on this final database at 3 threads. It found
1,937 ``sg13g2_nand4_1`` and 948 ``sg13g2_nor4_1`` and no short delay cell,
swapped them (no banned instance left), moved 52 unchanged cells in
legalization, and sent 14,930 changed nets to the router. Its detailed
routing, on a database that already held 82,541 violations, was still in
its first round after 57 minutes and was stopped, so no ECO database or
ECO sign-off exists.

Next
----

- Keep the placer from joining cells across the macro rows. Run O cuts the
  rows over the keep-out and holds the channel east of the wb gap to 5%,
  which took the overflow after the clock tree from 4,214 to 1,641 with
  none over rb1 and wb1, but 177 now lies across wb0 and rb0 and setup fell
  to -0.46 ns after the tree (-4.66 ns at global route, where the clock
  nets still detour).
- Route the clock nets before the signals, so that the tree's 0.64 to 0.84
  ns spread survives routing.
- Raise the power grid's strength at the core edges beside the wb row.
- Time the ``shift`` mode in the flow's stages too, and bound the paths
  from ``dram_rst_n`` that it fails.
- Then detailed routing to the end, antenna rounds and the last repair.

Not run
-------

The antenna rounds, the last repair on extracted wires, and more than two
rounds of the detailed router. The flow's ``make`` targets after routing
were run as their commands in ``build/flow`` (the same scripts and
arguments), because the committed floorplan change of run O would have
started the stages again from the floorplan.

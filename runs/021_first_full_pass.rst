First pass from synthesis to detailed routing
=============================================

We ran the committed flow from synthesis on the RTL of b06b3d6 (the write
buffer's drain queue, the reset crossings and the line reservation), in
``build/flow`` at 8 threads through the clock tree and global route, with
the die derived from the netlist (run 009) and the placement of run K. The
aim was to see every remaining problem once, so the global route was kept
despite its overflow (``ROUTE_ALLOW_CONGESTION=1``, the database saved as
``route_trial.odb``) and detailed routing was started from a copy of it.

Synthesis and floorplan
-----------------------

.. code-block:: text

   outline: cells 1140701 um2, macros 535768 um2, core 1932.48 x 1610.28 um (426 rows)
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 1972.800 1655.640 ) um
   synthesized: cells 1140701 um2, macros 535768 um2, core 3111834 um2, utilization 53.9%

ORFS gave 151,310 cells, 80,308 of them ABC's buffers, so 71,002 cells and
11,642 flip-flops without buffers (59,039 and 10,957 at c5a7e94). The
drain queue's free list and ordering matrix account for most of the
growth. The die grew from 1,918.08 x 1,610.28 um (run K) to 1,972.80 x
1,655.64 um.

Placement and clock tree
------------------------

.. code-block:: text

   after repair_timing: clk worst slack -0.019726 ns, TNS -0.033 ns at the slow corner
   after repair_timing: dram_clk worst slack 0.022552 ns, TNS 0.000 ns at the slow corner
   Design area 2018744 um^2 65% utilization.
   after repair: clk setup at slow, WNS -0.031 ns, TNS -0.077 ns
   after repair: dram_clk setup at slow, WNS 0.105 ns, TNS 0.000 ns
   after repair: clk hold at fast, WNS 0.021 ns, TNS 0.000 ns
   after repair: 841 hold buffers, 13733 um2, 0.88% of 1555514 um2 of cells

Both clocks are within 0.05 ns of closure after the tree, with hold met at
both corners. The project's checks on ``cts.odb`` pass for hold-buffer share,
keep-out, outline and starting utilization, and the scan shift simulation
returns the pattern through all eight chains (11,642 flip-flops). The clock
check fails on ``clk`` at the slow corner: 329 of 10,840 flip-flops lie more
than 300 ps from the mean arrival (1.480 to 2.128 ns around 1.879 ns).

Global route
------------

With the layer adjustments of the placement trials (0.65, 0.50, 0.15 and
0.15 on Metal2 to Metal5), the placement of run K reported 37,047 overflow.
The same placement read 5,168 with 0.30, 0.30, 0.10 and 0.10, with Metal2
at 60% and Metal3 at 71% of the capacity left, so ``route.tcl`` now uses
the lighter set. On this run:

.. code-block:: text

   Metal2          465874        268363           57.60%             1 /  3 / 629
   Metal3          546488        369182           67.56%             4 /  1 / 735
   Metal4          606781        231783           38.20%             1 /  5 / 1225
   Metal5          736119        319622           43.42%            10 /  1 / 1388
   Total          2355262       1188950           50.48%            16 / 10 / 3977

Timing on the global routes falls back far from the tree's figures:

.. code-block:: text

   global route: clk registers, 10840 pins at slow, latency 2.881 to 4.082 ns, mean 3.444, spread 1.201
   global route: clk setup at slow, WNS -2.077 ns, TNS -1076.042 ns
   global route: dram_clk setup at slow, WNS -0.233 ns, TNS -2.028 ns
   global route: clk hold at fast, WNS -0.323 ns, TNS -20.358 ns

The spread of the ``clk`` arrivals doubles from the tree's estimate (0.65
ns) to 1.20 ns, because the clock nets take detours around the congested
patch like every other net. The worst setup path starts at
``snoop.owed_q[3]``, whose clock arrives 0.49 ns later than its capture
register's. The clock nets must be routed ahead of the signals, or on
reserved tracks, before the repair at this stage can help.

The repair at global route (``repair_design``, then ``repair_timing`` on
1,895 endpoints at -2.52 ns) was stopped after 10 minutes so that the pass
could reach detailed routing in the time at hand, and the stage ran again
with ``ROUTE_REPAIR=0``. ``repair_antennas`` at this stage had rerouted
8,209 nets for over 35 minutes without finishing in run 020, so antennas
are now repaired on the detailed routes only.

Detailed routing
----------------

The first start stopped at once because ``detailed_route`` no longer takes
``-bottom_routing_layer`` (DRT-0509); the layers come from
``set_routing_layers``. The second start ran with ``DROUTE_END_ITER=10``,
no antenna rounds and no last repair, at 12 threads. Pin access and track
assignment took 10 minutes, and the first round of the router had covered
30% of the die after 12 minutes, with 18,664 violations so far:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 18664 violations.
       elapsed time = 00:11:59, memory = 6211.55 (MB).

At that rate ten rounds would have taken about three hours, so we stopped it
and started again with ``DROUTE_END_ITER=1``, to get one routed database,
however dirty, for the sign-off checks. That setting still runs two rounds
(the 0th and the 1st). The 0th round took 40 minutes at 12 threads and
ended with about 100,000 violations:

.. code-block:: text

       Completing 90% with 58857 violations.
       elapsed time = 00:35:54, memory = 6896.93 (MB).
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 100030 violations.

So the router cannot finish this placement in useful time. The violations
gather where the global route overflowed, over the arbiter's address
compares, and the router spends its first round there.

Next
----

- Route the clock nets ahead of the signals, on layers or tracks of their
  own, so that the tree's skew survives global routing. A global route of
  this run's clock-tree database with the clocks held to Metal4 and Metal5
  (``set_routing_layers -clock Metal4-Metal5``, 3 threads, not kept) gave
  3,480 overflow and a ``clk`` spread of 0.98 ns against 1.20, but ``clk``
  setup fell to -3.39 ns (TNS -1,436.3), so the layers alone are not the
  fix.
- Bring the overflow to zero before detailed routing: the compare patch of
  the arbiter (180 comparators of 34 bits on shared inputs) needs room, or
  its compares a structure with fewer wires.
- Run the whole flow again from synthesis on the frozen RTL (8a06a80).

Not run
-------

The repair at global route, the antenna rounds, the last repair on
extracted parasitics, and any ``signoff run`` of a routed design. The flow
checks and the floorplan check of CI pass on this run's placement, and
``signoff run --early`` passes on it (sdc, constrained, exceptions).

Run T: clock trees from the sinks on the placement of run S
===========================================================

Run T took the placement database of run S (record 024) and ran the clock
tree stage of 34b275c, with the trunk built from the sinks
(``doc/floorplan.rst``, Clock trees), and ``route.tcl`` with the clock nets
held to Metal4 and Metal5, at 5 threads beside the detailed routing of run
S. Everything before the clock tree is the same database, so the
difference is the tree and the clock layers alone.

.. list-table::
   :header-rows: 1

   * - figure
     - run S, stock tree
     - run T, trunk from the sinks
   * - clk insertion at slow after the tree, placement estimate (ns)
     - 2.90 to 3.30
     - 1.69 to 2.28
   * - clk setup WNS / TNS after the tree (ns)
     - -0.288 / -10.3
     - -0.393 / -18.2
   * - hold buffers after the tree
     - 804, 0.84%
     - 1,033, 1.08%
   * - global-route overflow
     - 611
     - 624
   * - clk insertion at slow on global routes (ns)
     - 3.17 to 3.75
     - 1.41 to 1.72
   * - clk spread on global routes, slow / fast (ns)
     - 0.586 / 0.262
     - 0.314 / 0.151
   * - dram_clk spread on global routes, slow / fast (ns)
     - 0.530 / 0.287
     - 0.221 / 0.115
   * - SRAM clock pins, clk and dram_clk spread at slow (ns)
     - 0.303, 0.185
     - 0.172, 0.080
   * - clk setup WNS / TNS on global routes, before repair (ns)
     - -2.000 / -542.3
     - -1.567 / -412.1
   * - hold WNS on global routes, before repair, slow / fast (ns)
     - -0.230 / -0.115
     - -0.112 / -0.052

The route stage's own lines::

   global route overflow: 624
   global route: clk registers, 10840 pins at slow, latency 1.406 to 1.720 ns, mean 1.578, spread 0.314
   global route: clk registers, 10840 pins at fast, latency 0.561 to 0.711 ns, mean 0.633, spread 0.151
   global route: clk setup at slow, WNS -1.567 ns, TNS -412.135 ns

On the placement estimate the new tree looks slower and wider than the stock
one, because that estimate prices the trunk at the signal RC of 2.1 Ohm/um.
On the global routes, where the trunk lies on Metal4 and Metal5, its
insertion is half the stock tree's and its spread about half. The grant
loop's setup gains 0.43 ns, most of it from the skew between its launch and
capture registers. The overflow is 13 higher, within what the trunk's wider
rule takes on Metal4 and Metal5.

Not checked
-----------

Run T has not been routed in detail, so its clock figures after detailed
routing, clock-pin slew at typical on extracted wires and the port skew that
sign-off measures are not known. The stage gate still fails on overflow and
setup.

Run Z rebuilt, and run AA: port buffers of drive 2 (not kept)
=============================================================

Run Z rebuilt on a new machine
------------------------------

The build folder was lost with the machine, so ``make`` rebuilt the frozen
database from an empty folder with the scripts of 408be60 on 8 threads
(``ROUTE_TRIAL=1 make gds``, then ``make shift-timing``). It came out as
run Z to the last printed digit, so the ECO records that start from run Z's
final database still hold::

   after repair_timing: clk worst slack -1.111519 ns, TNS -161.495 ns at the slow corner
   after repair: clk setup at slow, WNS -0.930 ns, TNS -282.486 ns
   global route, after repair: clk setup at slow, WNS -0.731 ns, TNS -205.487 ns
   routed: clk setup at slow, WNS -1.665 ns, TNS -368.892 ns
   routed: clk hold at fast, WNS 0.028 ns, TNS 0.000 ns
   routed: 707 hold buffers, 11531 um2, 0.73% of 1588602 um2 of cells

The antenna rounds went 541, 35, 3 and 0 nets over the ratio, as before.
This machine is faster: the whole chain took 2 h 18 min, of which the tree
stage took 878 s, the global-route stage 411 s, detailed routing with its
three antenna rounds 4,642 s (11,688 s before) and ``final.tcl`` 93 s.

Run AA: the third attempt on the electrical misses
--------------------------------------------------

Run Z's sign-off found 16 pins over the capacitance limit at slow, 15 of
them input port buffers of drive 1 (300 fF limit, worst 342.2 fF), and 5
pins over the slew limit by at most 13 ps. Two attempts had missed
(``signoff/pending``). Run AA put three changes into one run, on run Z's
global placement (the stages before it are unchanged and were copied):

- ``buffer_ports -buffer_cell sg13g2_buf_2`` in ``place.tcl``, which doubles
  the port buffers' limit to 600 fF (1,224 input and 704 output buffers).
- Margins of 20% instead of 10% for ``repair_design`` on the global routes
  in ``route.tcl``, since the extraction reads 12% more wire capacitance
  than the corner estimates on average (record 031).
- ``corner_layer_rc`` after each ``constrain_design`` in ``cts.tcl``, the
  fault found in record 029, so that the tree stage repairs on the corner
  factors too.

Sign-off on its final database (``signoff run --only slack,electrical``
with its own ``--out``):

.. list-table::
   :header-rows: 1

   * - 
     - run Z
     - run AA
   * - tree stage after repair, clk setup (ns)
     - -0.930 / -282.5
     - -1.371 / -530.5
   * - global routes after repair, clk setup (ns)
     - -0.731 / -205.5
     - -0.777 / -212.5
   * - sign-off setup, func, slow (ns)
     - -1.665, 642 endpoints, TNS -368.7
     - -1.798, 693 endpoints, TNS -446.1
   * - sign-off hold (ns)
     - met
     - met (+0.008 at fast)
   * - capacitance pins over, slow
     - 16, worst 342.2 fF (limit 300)
     - 8, worst 741.1 fF (limit 600)
   * - slew pins over, slow
     - 5, worst 2.520 ns (limit 2.507)
     - 6, worst 2.863 ns (limit 2.507)
   * - hold buffers
     - 707 (0.73%)
     - 788 (0.81%)

The drive-2 buffers cleared 14 of the 15 port pins, but the miss moved
and grew. ``input37477`` (``io_wdata[4]``) sits at the north edge and
drives one net to ``_247355_`` at (1028.2, 627.5) um and ``_248136_`` at
(1684.3, 1368.4) um, some 1.9 mm of wire. Run Z's repair had already sized
that buffer to drive 2, and its net was extracted at 472.7 fF nominal
(529 fF at slow). In run AA the detailed router took the same net on a
longer way, 655.7 fF nominal (741 fF at slow), which also gives the two
slew misses of 2.863 ns at its far end. Setup lost 0.13 ns. The tree
stage's repair now sees the slow corner's wire capacitance and left the
clk tree 0.13 ns later on average (mean arrival 2.233 against 2.104 ns
after the tree), but on the global routes the two runs were only 0.05 ns
apart, so the loss is not pinned to one of the three changes.

So a larger limit at the port only moves the miss to the nets whose
routed wire is furthest from their estimate. Run AA is not kept and its
changes were taken out again. This is the third attempt on the electrical
class to miss. What is left is a repair on the extracted wires of the
routed database limited to the few pins that miss, without setup repair.

.. image:: 033_port_buffers.png
   :width: 480

Not run: routing, DRC, LVS, IR and the other sign-off checks on run AA, and
the project's own checks.

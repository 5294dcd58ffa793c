Runs R and S: the edge floorplan with fixed pins, the stage gate and the new grid
=================================================================================

Run R took the edge floorplan of run Q (record 023) with the pins placed
from ``flow/pin_order.tsv``, repair on the global routes and the gate before
detailed routing. It used the old power grid and was stopped in its first
setup repair on the global routes, which had not finished its first
iteration after 35 minutes. A trial on its clock-tree database (global
routing, ``repair_design``, a sizing pass and hold repair, 6 threads) then
showed where the setup on the global routes goes::

   gr: clk setup at slow, WNS -1.816 ns, TNS -605.947 ns
   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0036] Found 48 capacitance violations.
   [INFO RSZ-0038] Inserted 72 buffers in 73 nets.
   after sizeup: clk setup at slow, WNS -0.655 ns, TNS -64.706 ns
   hold 532 s
   after hold: clk hold at slow, WNS 0.062 ns, TNS 0.000 ns

So 1.1 ns of the loss came from 77 nets that were within their slew and
capacitance limits on the placement estimate and not on the global routes.
Placement repair now keeps a 20% margin on both, and setup repair on the
global routes sizes and swaps only, since with buffering every move
reroutes globally.

Run S (commit 7569caf, flow and floorplan as committed, clock tree of
``cts.tcl`` at 7d47b96, 8 threads to global routing and 10 for detailed
routing) is the first run of the edge floorplan with the new grid, which
has no Metal5 straps over the rows (``doc/floorplan.rst``). ``sb`` stands
48 um above ``rb0`` and ``wb2`` sits on the keep-out.

.. list-table::
   :header-rows: 1

   * - stage
     - clk WNS / TNS (ns)
     - dram_clk WNS (ns)
     - hold WNS (ns)
     - other
   * - placement, after repair
     - +0.001 / 0
     - +0.367
     - not timed
     - cell area 1,488,855 um2; ``check_floorplan.tcl`` 0 failed
   * - clock tree, after repair
     - -0.288 / -10.3
     - +0.260
     - +0.022 (fast)
     - 804 hold buffers, 0.84%; clk spread 0.407 ns at slow, 0.159 ns at
       fast
   * - global route
     - -2.000 / -542.3
     - -0.345
     - -0.230 (slow)
     - overflow 611 (Metal2 11, Metal3 96, Metal4 18, Metal5 486); clk
       spread 0.586 ns at slow
   * - global route, after repair
     - -1.996 / -419.8
     - +0.058
     - -0.161 (slow), -0.095 (fast)
     - 1,256 hold buffers, 1.30%; stage 1,631 s

The gate in ``route.tcl`` stopped the stage as it should::

   ROUTE_TRIAL: written despite overflow 611, clk setup -1.987 ns

and the run went on to detailed routing with ``ROUTE_TRIAL=1``, as a trial
whose violations are kept for the record.

.. image:: 024_global_route_congestion.png
   :width: 480

The overflow sits in one column at the west end of wb1 and in the
arbiter's compare patch beside it, almost all of it horizontal on Metal5.
The clock spread on the global routes fell from 1.93 ns (run 022) to
0.59 ns, since no clock net has to go around a macro row.

The worst path on the global routes is the grant loop, from
``arb.kind_q[7]`` to ``arb.grant_equal_q[9]``. Three things make up its 2.0
ns: the launch clock arrives 0.36 ns after the capture clock, the request
select drives a 0.47 pF net through two ``buf_16`` (1.3 ns), and a
``nand4_1`` at the far end drives 0.07 pF with a 1.2 ns slew. The sizing
pass cannot add the buffers these need, so the last repair on the extracted
wires of the detailed routes has to.

SRAM input hold on the global routes of run S, read again from the written
guides (``read_guides``, slow corner), is worst at the write data of wb0::

   2.04    2.04   clock network delay (propagated)
   0.00    2.04 ^ xbar.wr_data[27]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   ...
   0.00    2.66 ^ wbuf.wb0.macro/B_DIN[27] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   2.57    2.57   clock network delay (propagated)
   2.58 ^ wbuf.wb0.macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.99    3.57   library hold time
          -0.91   slack (VIOLATED)

The cause is the macro's clock pin, not the driver: it arrives 0.53 ns after
the clock of the flip-flop that drives it, on top of the macro's own 0.99 ns
hold requirement. ``cts.tcl`` hangs each SRAM clock pin on the nearest
register leaf, which is not the leaf of its drivers, and the crossbar's
write-data registers sit on an earlier branch. The same pattern gives -0.70
ns at ``sb`` and -0.50 ns at ``wb2``. Within the route stage's own
estimate, which the hold repair works on, hold read -0.16 ns, so the two
estimates of the same routes differ by 0.75 ns at these pins, and only the
extracted wires of the detailed routes will tell. The clock structure is
being redesigned so that each SRAM clock pin is driven from a buffer of its
own one level above the register leaves.

Detailed routing trial
----------------------

The trial past the gate ran at 10 threads. Its first two rounds::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 87379.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 62731.
   Viol/Layer        Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0  14910      0    489      0    767      0    910
   Short                0  30881      0   5889      1   3960      2   4894

Each round took about 50 minutes, and the third was running when these
figures were committed, so the trial has no routed database, no
extraction and no sign-off yet. Three quarters of the violations are on
Metal2, the cells' pin layer, which global routing counts with 30% of its
capacity held back and where it reported only 11 overflow. The placement
picture shows why: global placement packs the cells to its target density
of 0.70 in the middle of the core, while the corners beside rb0, rb1 and
the keep-out stay nearly empty at 59% overall. The next placement should
spread the cells over the whole core (a lower target density, or padding
that leaves Metal2 room beside each cell) and be judged on a detailed
routing trial, not on the global router's Metal2 count alone.

Run Y: routability-driven placement routed in detail
====================================================

Run Y (commit 3d2d2b6, 4 threads to the tree, 8 threads from global
routing on) takes run W's placement (record 027) through the clock tree,
global routing and detailed routing. Global placement of 3d2d2b6 is
timing- and routability-driven; rerun from run W's power-grid database on 4
threads it wrote a database identical to run W's (``cmp``), so run Y's
placement is the committed flow's.

The scripts of run Y were committed in a session whose commits did not
land; their content landed unchanged as 3d2d2b6 (flow), a72d772 (ECO) and
3a40c98 (this record), and the commit names in this record are those. The
build folder of run Y did not survive a change of machine, so its
databases and reports exist only as the excerpts quoted here.

Placement
---------

Run W lost 1.11 ns of setup at placement against run U's 0.10 ns, which kept
the routability-driven pass out of the flow. Its worst path was not the
spread: 36 ``rebuffer`` cells of ``sg13g2_buf_1`` in series, each driving
only the next, 3.9 ns in all, between ``_142464_`` and ``place29364`` of the
grant loop (``arb.kind_q[7]`` to ``arb.reserved_port_q[5]``)::

     1    0.00    0.04    0.11    2.05 v rebuffer38526/X (sg13g2_buf_1)
     1    0.00    0.03    0.10    2.15 v rebuffer38525/X (sg13g2_buf_1)
     ...
     1    0.01    0.05    0.11    5.59 v rebuffer38494/X (sg13g2_buf_1)
     1    0.00    0.04    0.11    5.70 v rebuffer38493/X (sg13g2_buf_1)

The same chains had been found after the tree in run V, where ``cts.tcl``
removed them at the end. The removal is now a proc in ``session.tcl``
(``remove_delay_chains``), and the tree stage calls it right after its
first setup pass, so that hold repair and the later passes see the netlist
without them. Read on the placed databases (``estimate_parasitics
-placement``), before and after removing the chains:

.. list-table::
   :header-rows: 1

   * - placement
     - chain buffers
     - clk setup as placed (ns)
     - chains removed (ns)
   * - U, density target only
     - 4
     - -0.104 / -0.3
     - -0.104 / -0.2
   * - W, routability-driven
     - 115
     - -1.112 / -161.5
     - -0.573 / -122.0

The routability-driven placement spreads the arbiter core (below, upper
middle of the core), and its global routes on the placement had no
overflow where run U's had 153.

.. image:: 028_place.png
   :width: 480

Clock tree and global routes
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - clk WNS / TNS (ns)
     - dram_clk WNS (ns)
     - hold WNS (ns)
     - other
   * - clock tree, after repair
     - -0.930 / -282.5
     - +0.265
     - +0.031 (slow), +0.022 (fast)
     - 165 chain buffers removed; 626 hold buffers, 0.65%; stage 20 min
   * - global route
     - -0.709 / -173.0
     - -0.110
     - -0.007 (slow), -0.004 (fast)
     - overflow 0
   * - global route, after repair
     - -0.466 (gate's read), -0.488 / -84.8
     - +0.093
     - +0.135 (slow), +0.045 (fast)
     - 639 hold buffers, 0.66%; stage 689 s

Global routing of the spread placement after the tree ends with no
overflow, for the first time on the full netlist (run V: 120, run X: 83).
Its usage is 64% on Metal2, 66% on Metal3, 40% on Metal4 and 32% on Metal5
of the capacity left after the adjustments. Clock arrivals on the global
routes after repair, at slow and fast:

.. list-table::
   :header-rows: 1

   * - clock, pins
     - latency at slow (ns)
     - spread at slow (ns)
     - spread at fast (ns)
   * - clk, 10,840 registers
     - 1.448 to 1.732
     - 0.284
     - 0.120
   * - clk, 6 macros
     - 1.431 to 1.539
     - 0.108
     - 0.055
   * - dram_clk, 802 registers
     - 1.129 to 1.324
     - 0.195
     - 0.123
   * - dram_clk, 5 macros
     - 1.168 to 1.272
     - 0.104
     - 0.058

The gate of ``route.tcl`` still stops the stage on setup alone::

   ROUTE_TRIAL: written despite clk setup -0.466 ns

so detailed routing ran with ``ROUTE_TRIAL=1``. The worst path is the grant
loop's logic depth, 44 cells from ``arb.kind_q[7]`` to
``arb.line_equal_q[75]``, with the capture clock 0.25 ns ahead of the
launch clock.

Detailed routing
----------------

``detail_route.tcl`` on 8 threads, from run Y's global routes (overflow 0,
clk -0.466 ns):

.. list-table::
   :header-rows: 1

   * - round
     - violations
   * - 0
     - 55,330 (Metal2 28,893)
   * - 1
     - 23,079 (Metal2 16,606)
   * - 2
     - 21,582
   * - 3
     - 926
   * - 4
     - 29
   * - 5
     - 2
   * - 6
     - 2
   * - 7
     - 0

The router finished with no violation after eight rounds in 70 minutes
(runs U and V, on placements that overflowed: 43,050 and 43,780 after their
last rounds, stopped). The first two rounds resemble runs U and V at half
their count; the third, where the router widens its rip-up, cleared 96%.
``check_antennas`` then found 503 nets (563 pins) over the ratio, which the
antenna rounds of the stage take up.

Antenna rounds
--------------

.. list-table::
   :header-rows: 1

   * - after
     - nets over the ratio
     - router rounds to zero violations
   * - detailed routing
     - 503 (563 pins)
     - 8
   * - antenna round 1
     - 28
     - 7
   * - antenna round 2
     - 1
     - 4
   * - antenna round 3
     - 0
     - 2

The stage then wrote its database (``router violations: 0``) and timed the
extraction: clk setup -1.131 ns (TNS -216.4) at slow, hold -0.006 ns at slow
and -0.030 ns at fast (three endpoints at ``wbuf.wb1.macro/B_BM``), dram_clk
met. Its last repair then crashed OpenROAD in the setup pass::

   16# rsz::Resizer::stitchTrees(...)
   17# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   ...
   19# rsz::UnbufferMove::doMove(sta::Path const*, float)
   Command terminated by signal 11
   detail_route: 8303.21 s

``final.tcl`` and the GDS were made from the database written before the
repair, and that final database is run Y's. It was built stage by stage
from the scripts of 3d2d2b6 (synthesis, floorplan and grid from b9bfe13,
whose stage scripts are the same); the repair has since become a stage of
its own (``flow/routed_repair.tcl``, 3d2d2b6).

.. image:: 028_routed.png
   :width: 480

Sign-off of run Y
-----------------

``signoff run signoff/lichen_fsb.toml --record`` on run Y's final database
(files hard-linked into ``build/flow``), 4,827 s::

   SIGNOFF FAIL lichen_fsb (not signed off): 21 passed; failed: routing,
   antenna, ir, drc, lvs, clocks; open: slack, electrical; not applicable:
   frozen, rebuilt, levels, faults, record

Routing, antenna, IR, DRC, LVS and clocks failed only on their pending rows
(``fail pending/*: nothing fails under the pending row ...: remove the
row``); every other item of those checks passed, and the rows are removed.
DRC carries the note ``density was not checked``.

.. list-table::
   :header-rows: 1

   * - check
     - run Y
     - run 022 (old floorplan)
   * - setup, func, slow
     - -1.570 ns, 810 of 23,724 endpoints, TNS -393.6 ns
     - -6.06 ns
   * - setup, func, typical / fast
     - +1.112 / +1.781 ns
     - not read
   * - hold, fast (func and shift)
     - -0.049 ns, 3 endpoints (``xbar.wr_strb[6]`` to
       ``wbuf.wb1.macro/B_BM[16]``)
     - -0.69 ns
   * - setup, shift, slow
     - +1.649 ns
     - -11.56 ns
   * - electrical, slow
     - slew: 3 pins (``wb1`` ``B_DIN[8]`` 0.651 ns against 0.595);
       capacitance: 24 pins (``input37126/X`` 339 fF against 300)
     - 872 and 420 pins
   * - clock port skew, slow
     - clk 0.180 ns, dram_clk 0.082 ns (bar 0.5)
     - 0.73 ns
   * - clock slew, typical
     - 146.9 ps (bar 150)
     - 708 ps
   * - IR drop
     - 0.27% VDD, 0.28% VSS at 102.4 mW
     - 5.45% and 4.37%
   * - DRC, LVS, antenna
     - pass
     - 14,541 markers, 3,061 shorts, 397 nets

The project's own checks on the same database: ``scripts/check_final.tcl``
0 failed (hold buffers 0.66%, no cell and no shape on Metal1 to Metal4 or
Via1 to Via4 in the keep-out, clk 0.186 ns and dram_clk 0.285 ns from the
mean at slow, die and starting utilization 53.9%), ``scripts/scan_shift.sh``
``PASS scan shift: all 8 chains return their pattern``.

Correlation
-----------

The flow read clk setup -1.131 ns (TNS -216.4) on the extraction of
``detail_route.tcl``, where sign-off found -1.570 ns. The flow extracted
with the platform's ``rcx_patterns.rules``, 2 ohm a via cut, and one
nominal SPEF at both corners; sign-off extracts with the kit's
``IHP_rcx_patterns.rules``, sets each cut's resistance from the LEF (20 ohm
on Via1 to Via4) and scales the capacitance by 1.12 at slow and 0.88 at
fast. The platform's rules file is a link to the kit's, so the difference
lies in the via resistance and the corner factors alone. Since 3d2d2b6 ``read_extraction`` does the same, and on run Y's
routed database it reads::

   signoff-like extraction: clk setup at slow, WNS -1.570 ns, TNS -394.260 ns

against sign-off's -1.5696 ns and 393.6 ns.

Repair on the extracted wires
-----------------------------

``flow/routed_repair.tcl`` (3d2d2b6, with the extraction of 3d2d2b6 read
from ``detail_route.tcl``'s corner SPEFs) ran on run Y's routed database in
``build/y3``: ``repair_design`` inserted 118 buffers on 110 nets, the setup
pass resized 181 cells and swapped pins on 345, and the estimate went from
-1.570 ns (TNS -394.3) to -1.141 ns (TNS -204.1); hold repair added 4
buffers. Buffering inside the setup pass failed on every driver of the
grant loop (``RSZ-0075 makeBufferedNet failed``). 2,052 nets were routed
again. A first attempt extracted in the same session before routing, and
the router then stopped on 23 non-orthogonal wires at pins (``DRT-1010``),
so the stage now reads the SPEFs that ``detail_route.tcl`` wrote.

The repaired database was routed again with no violation and antenna rounds
to zero (4,218 s on 8 threads), then taken through ``final.tcl`` and
``signoff run --only slack,electrical`` (own ``--out``). It came out worse
than run Y's unrepaired database:

.. list-table::
   :header-rows: 1

   * - figure
     - run Y, sign-off
     - after the routed repair (``--only``)
   * - setup, func, slow
     - -1.570 ns, TNS -393.6 ns, 810 endpoints
     - -3.009 ns, TNS -1,001 ns, 944 endpoints
   * - hold, fast
     - -0.049 ns, 3 endpoints
     - -0.041 ns, 4 endpoints (``stall.sb.macro/A_DIN[34]``)
   * - slew, slow
     - 3 pins
     - 153 pins, worst 3.886 ns against 2.507
   * - capacitance, slow
     - 24 pins
     - 22 pins, worst ``fanout40765/X`` 593 fF

``repair_design`` had found 84 fanout violations, which sign-off does not
report (its note: antenna diodes count as capacitance and not as fanout),
and its new fanout buffers and their nets had no parasitics while it and
the setup pass worked; routed, they carry up to 593 fF. The stage is kept
as a trial outside the chain to the final database (``make
routed-repair``), and ``final.tcl`` reads ``detail_route.odb`` again, as in
run Y. Both repairs after routing have missed: the one inside run Y's
routing stage crashed, and this stage made setup worse. Setup repair with
buffering on the global routes, which ``route.tcl`` leaves out for its run
time, and repair against the sign-off capacitance factors before routing
have not been tried yet.

Not done
--------

- The kit-update ECO (``eco/eco.tcl`` as of d1dc57a) runs on run Y's final
  database as a trial on 4 threads: 1,937 ``nand4_1`` split, 944 ``nor4_1``
  swapped, 14,861 nets routed again; its first router round ended with
  86,209 violations, more than the whole design's first round in run Y
  (55,330), and it had not finished when this record was written.
  ``eco.tcl`` routes the changed nets globally without the layer
  adjustments and ``-resistance_aware`` of ``route.tcl``, which is the
  first thing to look at.
- No run of ``make`` from a clean checkout has built run Y's database in one
  pass; its stages ran one at a time from the committed scripts.
- The GDS was not checked against sign-off's metal density rule (sign-off's
  DRC note: density was not checked).

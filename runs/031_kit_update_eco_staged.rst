Kit-update ECO on run Z's final database, in three stages
=========================================================

The ECO of record 030 now runs in three stages, each writing its database,
so that a stage can be run again from the one before it (``eco/common.tcl``
holds what they share):

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - swaps, repair, legalization, global routes of the changed nets
     - ``eco/place.tcl``
     - ``eco_placed.odb``, and the frozen masters and macro places in
       ``eco_frozen.tcl``
   * - fill and detailed routing of the changed nets
     - ``eco/route.tcl``
     - ``eco_routed.odb``
   * - antenna rounds, the ECO database and its views, extraction with the
       updated rules, reports
     - ``eco/eco.tcl``
     - ``eco.odb``, ``eco.def``, ``eco.v``, ``eco_pg.v``, ``eco*.spef``,
       ``eco.sdc``, ``eco_pins.txt``, ``eco_changes.txt``

All three ran on the final database of run Z (scripts of ab41824) on 12
threads, with the ECO scripts of d3b36c5 (``make eco``, then ``make
eco-gds``). The kit update in ``build/eco/kit`` is the one of record 030.

Placement stage
---------------

``eco/place.tcl`` took 596 s and repeated record 030's run to the last
figure, as its steps are the same:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - swaps
     - 1,937 ``nand4_1`` split into ``nand3_1`` + ``and2_1``, 943
       ``nor4_1`` to ``nor4_2``, no banned instance left
   * - after the swaps, global routes
     - clk -0.898 / -448.4 ns, hold at fast +0.073 ns
   * - after the swaps, placement estimate
     - clk -1.578 / -735.4 ns, hold at fast +0.008 ns
   * - ``repair_design`` (20% slew, 25% capacitance margin)
     - found 36 slew, 95 fanout and 195 capacitance violations; 26 cells
       resized, 386 buffers on 312 nets
   * - setup repair (size up, pin swap)
     - -3.051 ns at its start, -1.609 ns at its end; 472 cells sized up,
       312 pin swaps, 790 endpoints still failing
   * - hold repair (0.08 ns margin)
     - 388 endpoints, 356 buffers, +0.080 ns at fast
   * - after repair, placement estimate
     - clk -1.609 / -584.9 ns, dram_clk -0.012 ns, hold at fast +0.080 ns
       (clk) and +0.082 ns (dram_clk)
   * - legalization
     - 55 cells found no place with every other cell locked; the second
       pass in the flow's window moved 358 other cells
   * - global routes
     - 17,927 nets routed again

Record 030 gave the TNS after repair as -238.6 ns. That is the start-point
column of ``repair_timing``'s table; the endpoint TNS that ``report_slack``
and sign-off give is -584.9 ns.

The Metal2 short
----------------

With the placement saved, the spot of record 030's short reads as follows
(``eco_placed.odb``, microns)::

   _147137_     sg13g2_and2_1    x 1413.60-1416.00  row 1462.86  MX  B on _070043_, X on _070045_
   _147135_     sg13g2_a22oi_1   x 1414.56-1417.44  row 1459.08  R0  Y on _070043_ (1415.81-1416.31, y 1459.92-1461.98)
   eco_and_113  sg13g2_and2_1    x 1416.00-1418.40  row 1455.30  MX  A on _070045_
   (row 1459.08 is empty from 1417.44 to 1423.20)

``eco_and_113`` is the AND2 in front of the NAND3 that replaced the NAND4
``_147139_``. Its input net ``_070045_`` comes down from ``_147137_/X``
two rows above, and its straight way down on Metal2 runs over the output
pin of ``_147135_``, whose net ``_070043_`` goes up to ``_147137_/B``: the
two nets cross over one pin. The short lay at x 1415.95 to 1416.10, y
1461.455 to 1461.745, at the top of that pin. ``eco/route.tcl`` therefore
moves ``eco_and_113`` five sites (2.4 um) east before routing, where the
net can cross that row in its empty part, and routes its nets globally
again. The move stands in the script with this reason.

Routing stage
-------------

``eco/route.tcl`` moved ``eco_and_113`` to x 1418.4 um, placed the fill
again (128,689 cells) and routed the changed nets in detail. Its router
reached zero violations in its 13th round (rounds 0 to 12)::

   48,494  18,407  18,010  2,067  604  421  381  149  148  118  8  8  0

   Total wire length = 9454023 um.
   Total number of vias = 864332.

The first run of the stage got there too, but then stopped at its macro
check, which read the frozen macro places before the stage had loaded them
(``can't read "::macros"``), so it wrote no database. 4f3e591 loads them
first, and a trial of the stage with the router left out passed before
the second run. The second run repeated the first round for round on the
same 12 threads (5,804 s; the first took 5,324 s).

Antenna rounds
--------------

``check_antennas`` finds 125 nets (134 pins) of ``eco_routed.odb`` over the
ratio. The third stage first ran the antenna rounds of record 030 in its
new session: ``repair_antennas`` put 168 diodes on the 125 nets, and the
router went from 1,850 to 292, 239 and 2 violations in four rounds, then
stopped in its post-processing::

   Error: clock_clk_trunk_2_1_net 6 pin not visited #guides = 43
   ...
   [ERROR DRT-0206] checkConnectivity error.

31 nets had lost their connection: 24 ``clock_clk_trunk_*`` and 4
``clock_dram_clk_trunk_*`` nets, both clocks' centre nets and the ``clk``
root net, all of the non-default rule ``clock_trunk`` that ``cts.tcl``
gives the trunks. The unreached pins are 29 ``buf_16``, 74 ``buf_8``, one
``buf_4`` and 7 clock-gate (``slgcp_1``) inputs, none of them a diode's.
The second try took the wires of every net that the diodes changed (the
125) out before routing. It repeated the first round for round (1,850,
292, 239, 2) and stopped with the same error, so the old wires of the
diode nets are not the cause. The frozen flow's antenna rounds run in the
session of the first routing and never met this. The cause is not yet
found; the antenna rounds of ``eco/eco.tcl`` are off (d3b36c5), and the
125 nets stay open in ``eco_antenna.rpt``.

ECO database
------------

.. image:: 031_eco.png
   :width: 600

The ECO database's GDS (``make eco-gds``, ``flow/layout_image.py``).

With the antenna rounds off, the third stage took 191 s: it wrote
``eco.odb`` and its views from ``eco_routed.odb``, extracted it with the
updated rules and timed it (``eco.log``). ``eco_changes.txt``, against the
96,690 instances of the frozen database without fill::

   change            instances    share
   changed master         1299    1.34%
   new                    4616    4.77%
   removed                1937    2.00%
   total                  7852    8.12%

The changed masters are the 943 NOR4 swaps and 356 cells sized up by the
repair (mostly buffers and two-input gates); the new cells are the 1,937
NAND3 and AND2 pairs, 386 buffers of the electrical repair and 356 hold
cells (``dlygate4sd3_1``). Besides, legalization moved 358 frozen cells and
17,927 nets were routed again (``eco_place.log``); ``eco_changes.txt``
does not yet count moved cells or rerouted nets.

The clock trunks are broken
---------------------------

The extraction shows the clock trunks with less wire than the frozen
database has. Extracted with the same updated rules, run Z's final database
(a trial session of this stage's last part on ``final.odb``, with the
banned-cell check left out, since that database holds the banned cells)
and the ECO database give::

   net                               final.odb   eco.odb   (total pF, nominal)
   clock_clk_root_net                   0.1673    0.1033
   clock_clk_trunk_2_1_net              0.0968    0.0686
   clock_dram_clk_trunk_2_2_net         0.3488    0.2439

``report_wire_length -detailed_route`` on the three stage databases::

   net                               final.odb   eco_placed.odb   eco_routed.odb   (um)
   clock_clk_root_net                  1006.25          1006.25           656.93
   clock_clk_trunk_2_1_net              678.74           678.74           466.81
   clock_dram_clk_trunk_2_2_net        2224.75          2224.75          1526.66
   clock_clk_trunk_2_10_net             528.32           528.32           494.12

None of these nets' pins changed (their sinks sit where they sat in the
frozen database, compared instance by instance), so ``eco/place.tcl`` kept
their wires, and the router of ``eco/route.tcl`` cut them: it ended at zero
violations and reported no error. These are the 31 nets that the antenna
round's router then found cut off from their buffer inputs, which explains
its DRT-0206. The ECO database is therefore not a valid layout: its clock
trunks are open, and its timing below rests on the cut trunks (the ``clk``
registers' mean arrival at slow is 1.412 ns against 1.820 ns on the frozen
database with the same rules).

.. list-table::
   :header-rows: 1

   * - updated rules, slow / fast
     - frozen database (``final.odb``)
     - ECO database (``eco.odb``, trunks cut)
   * - clk setup at slow (ns)
     - -2.194 / -765.4
     - -2.166 / -622.7
   * - dram_clk setup at slow (ns)
     - -0.043 / -0.06
     - +0.084
   * - hold at fast, clk / dram_clk (ns)
     - +0.052 / +0.038
     - +0.025 / +0.057
   * - clk registers at slow: mean, spread (ns)
     - 1.820, 0.391
     - 1.412, 0.565
   * - slew, fanout, capacitance pins over the limit
     - 9, 96, 69
     - 0, 1, 8
   * - antenna nets
     - 0
     - 125
   * - hold cells (share of cell area)
     - 707 (0.73%)
     - 1,063 (1.07%)

``eco/place.tcl`` at the commit after this record routes the trunk nets
again with the changed ones (``clock trunk nets routed again``), so that
the router builds them in its own session as the frozen flow's router did.
A trial of that change, with the antenna rounds on, is described below.

Sign-off
--------

``make eco-signoff`` (``signoff run signoff/lichen_fsb_eco.toml --record``
in a copy of the scripts of d3b36c5 under ``/work``, then
``check_final.tcl`` and ``scan_shift.sh`` on the ECO database) ran from
06:28 to 08:05 and ended in SIGNOFF FAIL: 22 checks pass, and routing,
antenna, DRC, LVS, parasitics, slack, clocks and electrical fail. Every
item that fails, as the report gives it::

   routing     40 of 98423 signal nets open: clock_clk_trunk_3_0_net (cdc.g_cmd_entry[4].entry_gate.gate/CLK ... does not reach clock_clk_trunk_3_0/X), ...
   routing     Metal4 spacing 1, Metal4 min area 58, Metal5 min area 51 (all on 39 clock trunk nets)
   drc         M4.b 1, M4.d 58, M5.d 51 (the same places)
   lvs         40 opens: clock_clk_trunk_3_0_net is in 5 pieces, ...
   parasitics  40 of 98275 loaded nets have no or partial parasitics, at each corner
   antenna     125 nets break an antenna rule (net41045 on Metal4 at output38210/A, ratio 234.62, at most 200)
   slack       setup func slow -2.1658 ns, arb.retire_q[0] to arb.grant_id[2]; 1026 of 23725 endpoints miss, by 640 ns in all
   clocks      clock-pin slew at typical 160.52 ps (at most 150), 9 of 11642 pins over, in both modes
   electrical  capacitance at slow: 8 pins over, worst _173479_/Y 332.1 fF, input36897/X 321 fF

So the router cut 40 clock nets in all (31 of them found by the antenna
round's router), and left the cut pieces as the minimum-area and spacing
faults. Lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, sdc, constrained, exceptions, corners, placement,
macros, grid, power, IR drop (0.30% worst rail), frozen (ports, pins, pin
order and outline as in the frozen database) and goals pass. Hold is met.
The project's checks pass on the ECO database (hold cells 1.08% of cell
area, keep-out empty, clock arrivals within the bar, outline, all eight
scan chains return their pattern). The 19 figures that ``--record`` wrote
for ``lichen_fsb_eco`` into ``runs/signoff.csv`` are not committed, since
they describe a database with cut clock trunks.

Trial: the trunk nets routed again
----------------------------------

The trial of ``eco/place.tcl`` as committed after this record (the trunk
nets routed again) with the antenna rounds on ran in ``build/eco_fix`` on
6 threads beside the sign-off. Its placement stage routed 58 trunk nets
again besides the 17,927 (``clock trunk nets routed again: 58``, 17,985
nets). Its router was stopped at the end of the session in its eighth
round (48,712, 18,303, 17,885, 1,894, 802, 496, 312 violations after
rounds 0 to 6), so whether the router now keeps the trunks whole is not
yet known.

Estimates against the extraction, corrected
-------------------------------------------

Record 030 left 2,476 of 3,829 sampled nets out of the wire-capacitance
ratio of ``flow/estimate_correlation.tcl``, as having no estimate. They had
one: ``report_net`` prints a net's wire capacitance as one value where its
minimum and maximum are equal, and the script read only the min-max form.
It now reads both and stops on any other. A fourth estimate puts the extra
factor on the signal wires alone. Run on run Z's final database (2
threads)::

   parasitics                                        path (ns)   WNS (ns)    C ratio
   extraction (final_slow.spef)                         -1.665     -1.665
   placement estimate, nominal layer RC                 -0.648     -1.008      1.256
   placement estimate, corner factors                   -1.067     -1.461      1.121
   placement estimate, corner factors x1.117            -1.515     -1.915      1.004
   placement estimate, signal wires x1.117              -1.509     -1.890      1.006
   C ratio: extracted over estimated wire capacitance, 3823 of 3829 sampled nets with an estimate

The slacks are those of record 030. With all nets counted the corner
factors leave the estimate 12.1% short of the extraction. The factor on the
signal wires alone reads nearly the same as on all wires, because
``estimate_parasitics -placement`` times the clock nets with the signal
wire RC too (``doc/floorplan.rst``), so this estimate cannot keep the clock
nets at their routed values, and the design's WNS stays 0.2 ns below the
extraction.

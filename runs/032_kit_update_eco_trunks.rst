Kit-update ECO with the clock trunks routed again
=================================================

Record 031's ECO database had 40 clock trunk nets cut by the router of
``eco/route.tcl``. Since 284afcc, ``eco/place.tcl`` takes the wires of all
58 trunk nets (non-default rule ``clock_trunk``) out with those of the
changed nets, so that the router builds them in its own session. ea0cc52
puts the two antenna rounds of ``eco/eco.tcl`` back. This record is the
run of the three stages with those scripts (``make eco NUM_CORES=12`` from
a copy of 284afcc for the first two stages and of ea0cc52 for the third;
``make eco-gds``), on run Z's final database (scripts of ab41824) and
record 030's kit update in ``build/eco/kit``.

Placement stage
---------------

``eco/place.tcl`` (694 s) repeated record 031's steps to the figure:
1,937 ``nand4_1`` split, 943 ``nor4_1`` swapped, 26 cells resized and 386
buffers on 312 nets by ``repair_design``, 472 cells sized up by setup
repair, 356 hold buffers, clk -1.609 / -584.9 ns on the placement estimate
after repair, 358 other cells moved by legalization. Then::

   clock trunk nets routed again: 58
   17985 nets to route again

Routing stage
-------------

``eco/route.tcl`` (6,102 s) moved ``eco_and_113`` by 2.4 um as before and
reached zero violations in its 14th round (rounds 0 to 13)::

   48,712  18,303  17,885  1,894  802  496  312  281  281  176  15  3  3  0

The trunk nets came back at their frozen lengths
(``report_wire_length -detailed_route`` per net, um)::

   net                               final.odb   record 031   this run
   clock_clk_root_net                  1006.25       656.93    1006.25
   clock_clk_centre_net                1274.8       1203.5     1274.8
   clock_clk_trunk_2_1_net              678.74       466.81     680.0
   clock_clk_trunk_3_0_net             1294.2        791.4     1294.8
   clock_clk_trunk_4_0_net             1726.1       1087.5     1728.9
   clock_dram_clk_trunk_2_2_net        2224.75      1526.66    2222.3
   clock_dram_clk_centre_net           3320.3       2952.4     3337.3

57 of the 58 trunk nets are within 1.5% of their frozen length;
``clock_dram_clk_trunk_2_0_net`` is 5.2% longer. None is shorter by more
than 1.4%.

Nets kept by the router
-----------------------

``make eco-kept-wires`` (``eco/kept_wires.tcl`` lists each net's detailed
wire length, ``eco/kept_wires.py`` compares two lists) fails a net that
had a wire before a stage and, with no new diode pin, has none after it or
lost more than 10% and 20 um of it. On record 031's databases (kept aside
under the build folder) and on this run's::

   record 031 eco/route.tcl: 79553 kept nets: 75276 same wire length, 2524 longer, 1753 shorter; 0 nets with changed diodes routed again
     lost wire: clock_dram_clk_trunk_2_2_net 2224.75 um -> 1526.66 um
     lost wire: clock_clk_trunk_4_0_net 1726.06 um -> 1087.45 um
     ... (26 nets, all clock trunk nets)
   record 031 eco/route.tcl: FAIL, 26 kept nets lost more than 10% and 20 um of wire or all of it

   eco/route.tcl: 79497 kept nets: 75227 same wire length, 2530 longer, 1740 shorter; 0 nets with changed diodes routed again
   eco/route.tcl: pass

It flags 26 of the 40 nets that sign-off found open in record 031, so it is
a guard against wire lost by the router, not a connectivity check; the
sign-off's routing and LVS checks stay the judges of opens. The kept nets
that got shorter here (1,740) are the router's rip-ups of kept nets to clear
violations; the largest losses are 16.1 to 18.5 um (net34469, _101233_,
net34871).

Antenna rounds
--------------

``eco/eco.tcl`` (2,230 s) ran both antenna rounds without a DRT-0206 stop,
which bears out record 031's reading that the stops came from the cut
trunks::

   round 0: 116 nets over the ratio, 142 diodes, router 1,713 ... 245, 199, 0
   round 1: 4 nets, 4 diodes, router 248, 15, 5, 3, 3, 0
   left: 1 net (_085587_, at _162714_/A, sg13g2_nand2_1)

ECO database
------------

.. image:: 032_eco.png
   :width: 600

``eco_changes.txt`` against the 96,690 instances of the frozen database
without fill::

   change            instances    share
   changed master         1299    1.34%
   new                    4762    4.93%
   removed                1937    2.00%
   total                  7998    8.27%

The new cells are record 031's 4,616 and 146 antenna diodes. Legalization
moved 358 frozen cells and 17,985 nets were routed again (``eco_place.log``);
``eco_changes.txt`` does not count moved cells or rerouted nets yet.

``eco.log``, extraction with the updated rules, against the frozen
database on the same rules (record 031)::

.. list-table::
   :header-rows: 1

   * - updated rules
     - frozen database (``final.odb``)
     - ECO database, record 031 (trunks cut)
     - ECO database, this run
   * - clk setup at slow (ns)
     - -2.194 / -765.4
     - -2.166 / -622.7
     - -1.980 / -653.3
   * - dram_clk setup at slow (ns)
     - -0.043 / -0.06
     - +0.084
     - +0.073
   * - hold at fast, clk / dram_clk (ns)
     - +0.052 / +0.038
     - +0.025 / +0.057
     - +0.001 / +0.055
   * - clk registers at slow: mean, spread (ns)
     - 1.820, 0.391
     - 1.412, 0.565
     - 2.122, 0.502
   * - fanout, capacitance pins over the limit
     - 96, 69
     - 1, 8
     - 8, 13 (worst io.ar_addr_q[8] Q, 0.36 pF against 0.30)
   * - antenna nets
     - 0
     - 125
     - 1
   * - hold cells (share of cell area)
     - 707 (0.73%)
     - 1,063 (1.07%)
     - 1,063 (1.07%)

The clk mean arrival at slow is 2.122 ns, 0.30 ns later than the frozen
database's 1.820 ns on the same rules: the rerouted trunks carry their
full wire again and the 12% more capacitance per unit length. Hold at fast
holds by 1 ps on clk, which sign-off's typical and fast hold decide.

Sign-off
--------

``make eco-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` (copy of cd61000
under ``/work``) ran from 15:17 to 17:08 and ended in SIGNOFF FAIL: 22
checks pass, and routing, antenna, DRC, LVS, parasitics, slack, clocks and
electrical fail::

   routing     43 of 98423 signal nets open: clock_clk_trunk_2_0_net (clkbuf_0_clock_clk_region_7_net/A on Metal1 at 345.200 323.397 um does not reach clkbuf_0_clock_clk_region_0_net/A), ...
   routing     Min_Area Metal4 44, Metal5 42 (clock_clk_centre_net, clock_clk_trunk_2_10_net, ...)
   drc         M4.d 44, M5.d 42
   lvs         43 opens: clock_clk_trunk_2_0_net is in 2 pieces, ...
   parasitics  43 of 98275 loaded nets have no or partial parasitics, at each corner
   antenna     1 net: _085587_ on Metal2 at place32087/A (ratio 232.47, at most 200)
   slack       setup func slow -1.9795 ns, arb.wb_alloc_valid to arb.grant_id[2]; 1172 of 23727 endpoints miss, by 669.2 ns in all
   clocks      clock-pin slew at typical 160.67 ps (at most 150), 9 of 11642 pins, both modes
   electrical  capacitance at slow: 13 pins over, worst io.ar_addr_q[8] Q 356.7 fF; at typical 3 pins

So the trunk nets are not whole in the ECO database. ``make
eco-kept-wires``, which ends ``make eco-signoff``, shows where they lost
their wire: the routing stage kept every net (it routed the trunks again
at their frozen lengths), and the antenna rounds' router of ``eco/eco.tcl``
cut 18 trunk nets that it was to keep::

   eco/route.tcl: 79497 kept nets: 75227 same wire length, 2530 longer, 1740 shorter; 0 nets with changed diodes routed again
   eco/route.tcl: pass
   eco/eco.tcl: 98158 kept nets: 98015 same wire length, 57 longer, 86 shorter; 117 nets with changed diodes routed again
     lost wire: clock_dram_clk_trunk_2_4_net 845.71 um -> 461.25 um
     lost wire: clock_clk_trunk_3_3_net 1445.88 um -> 1140.44 um
     lost wire: clock_dram_clk_trunk_2_2_net 2222.30 um -> 1960.22 um
     ... (18 nets, all clock trunk nets)
   eco/eco.tcl: FAIL, 18 kept nets lost more than 10% and 20 um of wire or all of it

This matches record 031, where the router of ``eco/route.tcl`` cut trunk
nets whose wires came from the frozen database: in both runs a router
started in a session in which the trunk nets (non-default rule
``clock_trunk``, sinks on Metal1, clock layers Metal4 and Metal5) already
had their wires read from a database cut them, at zero violations and
without an error, while the router that routed them from their global
routes built them whole. The guard flags 18 of the 43 open nets, as it
measures length and not connectivity; whether the other 25 were opened by
the same router with less wire lost, or by the routing stage, is not
known. The antenna rounds ran without DRT-0206 this time; why is not
known. The next step is to keep the trunk nets out of the antenna rounds'
router (no diode on them, or their wires taken out and routed again in the
same pass) and to check every trunk net's connectivity after each stage.

Hold is met, IR drop, frozen items (outline, pins, pin order), macros,
gatesim, equiv, mutants, bench and the rest pass. Of the project's checks
on the ECO database, hold cells (1.08% of cell area), keep-out, clock
arrivals, outline and scan shift through all eight chains pass, and the
kept-wire guard fails as above (``make eco-signoff`` exit 2). The figures that ``--record`` wrote into ``runs/signoff.csv`` are
not committed, since the database has open clock nets.

Kit-update ECO with the antenna rounds in the routing stage
===========================================================

In record 032 the routing stage built all 58 clock trunk nets whole by
length, and the antenna rounds of ``eco/eco.tcl``, whose router started in
a new session on that database, cut 18 of them; sign-off found 43 open. In
record 031 the routing stage's router had done the same to trunk wires
kept from the frozen database. The frozen flow never starts a router on
trunk nets that carry wires from an earlier session: ``detail_route.tcl``
routes from global routes alone and runs its three antenna rounds in the
same session, and run Z's trunks pass sign-off. Since e9a3258 the ECO
does the same. ``eco/route.tcl`` runs up to three antenna rounds after its
detailed routing, in its own session, and ``eco/eco.tcl`` routes nothing.

This record is the run of the three stages with the scripts of e9a3258 on
8 threads (``make eco``, then ``make eco-signoff SIGNOFF_ARGS=--record``
and ``make handoff``) on run Z's final database as rebuilt in record 033.

Stages
------

``eco/place.tcl`` (373 s) repeated record 032 to the figure: 1,937
``nand4_1`` split, 943 ``nor4_1`` swapped, clk -1.609 / -584.9 ns on the
placement estimate after repair, 58 trunk nets and 17,985 nets in all to
route again.

``eco/route.tcl`` (5,280 s) reached zero violations in the same 14 rounds
as record 032 on 12 threads (48,712 ... 15, 3, 3, 0), so the router gives
the same result on 8 threads. Its antenna rounds then ran in the same
session::

   antenna round 0: 116 nets routed again    router violations: 0
   antenna round 1: 4 nets routed again      router violations: 0
   antenna round 2: 1 nets routed again      router violations: 0
   [INFO ANT-0002] Found 0 net violations.

``eco/eco.tcl`` (138 s) wrote the database, its views and the reports.
``make eco-kept-wires``, which now also holds the trunk nets to their
frozen lengths, passes::

   clock trunks: 57 kept nets: 4 same wire length, 36 longer, 17 shorter; 1 nets with changed diodes routed again
   clock trunks: pass

The trunk nets lie within 1.4% of their frozen length, but for
``clock_dram_clk_trunk_2_0_net`` (+5.1%) and ``clock_clk_root_net``, which
took a diode in round 0 and was routed again at 1,379.6 um (frozen
1,006.3 um).

Changed instances
-----------------

``eco_changes.txt`` now counts moved cells (same master, new place) and
the nets routed again (by the names that the first two stages write)::

   change            instances    share
   changed master         1299    1.34%
   new                    4766    4.93%
   removed                1937    2.00%
   moved                   361    0.37%
   total                  8363    8.65%

   nets rerouted         17998   18.29% of 98423 signal nets

New cells: 1,937 ``nand3_1`` and 1,937 ``and2_1`` for the split NAND4s,
356 ``dlygate4sd3_1`` for hold, 150 diodes and 386 buffers.

Sign-off
--------

``make eco-signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` (e9a3258,
22:12 to 23:02)::

   PASS  routing      6 of 6 items passed, 604 s
   PASS  lvs          12 of 12 items passed, 956 s
   PASS  drc          3 of 3 items passed, 2687 s
   SIGNOFF FAIL lichen_fsb_eco (not signed off): 27 passed; failed: slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

Every clock trunk net is connected: routing, LVS, parasitics, DRC and
antenna pass, and so do frozen (outline, pins, pin order, macros), IR drop
(0.299% on VDD), power (104.4 mW) and the checks of function and
structure. The routing check notes that it held the nets of the
non-default rule to the LEF's spacing, not to that rule's. DRC, as for
the frozen database, leaves out metal density and the inside of the
macros.

.. list-table::
   :header-rows: 1

   * - check
     - record 032 (scripts of 284afcc, ea0cc52)
     - this run (e9a3258)
   * - routing, LVS, parasitics
     - fail: 43 clock trunk nets open
     - pass
   * - DRC
     - fail: 44 M4.d and 42 M5.d
     - pass
   * - antenna
     - 1 net (``_085587_``)
     - pass
   * - setup, func, slow
     - -1.9795 ns, 1,172 endpoints
     - -1.9596 ns, 1,065 endpoints, TNS -650 ns
   * - of which dram_clk and clock gates
     - dram_clk +0.073 ns in the flow's extraction; gates not read
     - dram_clk -0.024 ns (``seq.slot_line[10]``), one gate enable -0.044 ns (``wbuf.g_queue[2].position_gate``)
   * - hold
     - met
     - met (flow extraction +0.052 ns at fast)
   * - clocks, pin slew at typical
     - 9 pins, 160.67 ps
     - 9 pins, 160.64 ps (``txn.g_entry[7].wb_slot_q[2]``)
   * - electrical, slow
     - 13 capacitance pins, worst 356.7 fF
     - 10 capacitance pins, worst 332.4 fF (``_173479_/Y``); 1 slew pin (``rbuf.rb1.macro/A_DIN[12]``, 0.6035 against 0.5952 ns)

The project's checks on the ECO database all pass: hold buffers 1.08%,
nothing in the keep-out (cells, and shapes below Metal5 in the GDS), clock
arrivals (clk 0.187 ns and dram_clk 0.224 ns from the mean at slow),
outline and starting utilization, the scan shift through all eight
chains, and the kept-wire guard on both stages and on the trunk nets.
``make handoff`` then built the views of both databases.

The clock-pin slew at typical, the capacitance pins and setup remain.
Setup is the frozen design's grant loop under 12% more wire capacitance
(the frozen database reads -2.194 ns on the updated rules). dram_clk
now misses by 24 ps on one path into the sequencer's slot table (record
032's extraction read +0.073 ns), and one clock-gate enable by 44 ps. The 9 clock
pins are sinks of two leaf buffers, ``sg13g2_buf_4`` under the gated
clocks ``txn.g_entry[7].entry_clk`` and ``txn.g_entry[4].entry_clk``
(at 160.6 and 152.2 ps), each driving 6 flip-flops spread over about
600 by 100 um. The kit update made those nets 12% heavier, and no repair
step of the ECO looks at clock nets, since ``repair_design`` leaves them
alone. Sizing such leaf buffers up in the ECO's first stage is the next
step. The capacitance pins are the frozen design's kind of
miss, where the routed wire exceeds the estimate by more than the margin.

.. image:: 034_eco.png
   :width: 480

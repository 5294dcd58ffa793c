ECO with the leaf clock buffers sized (partial sign-off)
========================================================

Record 034's ECO failed the clock-pin slew at typical on 9 pins under two
``sg13g2_buf_4`` leaf buffers of the gated entry clocks. a52a88d sizes
each leaf clock buffer whose sinks read over 0.22 ns at slow on the
placement estimate to drive 8, before the ECO's repair. This record is the
run of the three stages with the scripts of a52a88d on 8 threads, on run
Z's final database as rebuilt in record 033, in a build folder of its own.

Stages
------

``eco/place.tcl``::

   leaf clock buffers sized to drive 8: 7 of 9 drivers over 0.22 ns
   17989 nets to route again

The other two drivers are trunk buffers (``buf_16`` on the non-default
rule) and were left alone. The routing stage did not reach zero in its 14
rounds this time::

   50,368  18,426  17,924  2,159  849  628  476  448  175  171  36  26  14  14  2

and the antenna rounds (125 nets, then 1, then none over the ratio) kept
the same two violations on Metal5 beside the power straps::

   violation type: Metal Spacing   srcs: net:net28845 net:VDD    (1421.45, 1454.98) on Metal5
   violation type: Short           srcs: net:net41117 net:VSS    (1437.29, 1428.74) on Metal5

``eco_changes.txt``: 8,365 instances changed (8.65%), 18,002 nets routed
again. On the flow's extraction with the updated rules: clk -1.941 /
-664.9 ns, dram_clk +0.001 ns, hold +0.052 ns at fast, 1,062 hold buffers.

Sign-off
--------

``signoff run --only clocks,routing,slack,electrical`` with its own
``--out`` (the rest was not run, DRC and LVS among them)::

   OPEN  electrical   15 of 19 items passed
   OPEN  slack        35 of 36 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row lichen_fsb_eco:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - 
     - record 034 (e9a3258)
     - this run (a52a88d)
   * - clock pins over 150 ps at typical
     - 9, worst 160.64 ps
     - none
   * - setup, func, slow
     - -1.9596 ns, 1,065 endpoints
     - -1.9412 ns, 1,040 endpoints, TNS -660.8 ns
   * - capacitance pins, slow
     - 10, worst 332.4 fF
     - 10, worst 331.9 fF
   * - slew pins, slow
     - 1 (``rbuf.rb1.macro/A_DIN[12]``, 0.6035 ns)
     - 2 (``rbuf.rb0.macro/A_DIN[18]``, 0.6971 ns)
   * - router violations
     - 0
     - 2 on Metal5 (one short to VSS)

The leaf step closes the clock class. The routing stage's cap of 14
rounds, set for record 032's sequence, is too short for this run, and the
Metal5 short would fail DRC and LVS, so the next run lets the router go on
until it converges. The routing check passes in spite of the two markers,
which the sign-off DRC deck is left to judge. The layout was not drawn and
DRC, LVS, antenna and the project's checks were not run on this database.

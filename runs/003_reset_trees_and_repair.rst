Reset and scan enable trees, SRAM capture flip-flops, timing repair
===================================================================

These runs placed the RTL of commit d133dab. Run A has the density limits of
record 002 and builds the trees in the placement stage only. Run B builds
them in global placement as well, before the timing-driven pass.

Reset and scan enable
---------------------

The committed flow missed reset recovery by 1.95 ns. The bus reset reaches
8,933 flip-flops and scan_en 10,041, and the repair in timing-driven global
placement met the fanout limit of 8 with chains of sg13g2_buf_1, up to 14
deep::

  ^ place36621/X (sg13g2_buf_1)   ...   ^ place36547/X (sg13g2_buf_1)
  ^ c1.rf_data_q[126]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)   8.69
  -1.95   slack (VIOLATED)

Every net that drives RESET_B or SCE pins is now rebuilt as a balanced tree:
the loads are split in halves across the longer side of their spread until a
group holds eight, each group gets an sg13g2_buf_4 at its centre, and the
buffers are grouped the same way with sg13g2_buf_8 up to the root. The bus
reset gets four levels (1,117, 140, 18 and 3 buffers), scan_en four (1,256,
157, 20, 3), and three smaller reset nets one or two. Global placement builds
the trees after the scan chains are stitched and keeps its repair off them
with set_dont_touch. The placement stage builds them again from the final
placement, before repair_design. The fanout limit is also set in the SDC
(``set_max_fanout 8``), where sign-off reads it.

SRAM outputs
------------

The A_DOUT pins of wb1 saw 0.07 pF against their 0.06 pF limit, because the
placer had put a buffer between the pin and its capture flip-flop, some way
off. The placement stage now removes those buffers and moves each capture
flip-flop to the row next to its pin, on the pin side. After placement no
pin breaks a slew, capacitance or fanout limit (report_check_types
-violators is empty in both runs).

Timing repair
-------------

repair_timing runs after repair_design and a first legalization, with the
SDC's uncertainty and derates. With buffer removal, sizing and pin swaps on a
tenth of the failing endpoints (run A), it needed about ten minutes, with
over eight minutes before its first report line. Sizing and pin swaps alone
took 48 s on the worst endpoint of the committed placement, and about two
minutes on 5% of the endpoints (run B), which is what the flow keeps. Figures
are at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - clk WNS / TNS (ns)
     - dram_clk WNS / TNS (ns)
     - reset recovery (ns)
   * - committed flow
     - -3.76 / -5,171.9
     - +0.08 / 0
     - -1.95
   * - A, before repair_timing
     - -4.78 / -5,631.1
     - +0.34 / 0
     - +0.79
   * - A, after (buffer removal, sizing, swaps, 10%)
     - -2.89 / -4,520.9
     - +0.36 / 0
     - +1.83
   * - B, before repair_timing
     - -4.92 / -5,542.2
     - -1.30 / -69.1
     - +1.43
   * - B, after (sizing, swaps, 5%)
     - -2.82 / -4,761.2
     - -1.27 / -66.3
     - +2.05

The clk misses are logic depth in the arbiter's match matrix and the write
buffer's match pointer, which the RTL is being changed for. In run B the
sequencer's own path (seq.op_bank to seq.op_bank, 8.19 ns) missed
dram_clk by 1.27 ns: it starts with an sg13g2_nor2_1 driving eight loads
(1.33 ns slew), and repair left it alone because all of its 5% went to clk
endpoints. The sequencer sits in the channel, where the density limit spreads
it thin.

Not checked
-----------

Hold was not checked (no clock tree yet). The worst recovery path in both runs
is a reset that the logic makes from the bus reset (a sg13g2_nor2b_2 with
0.25 pF after the first tree), not the tree itself.

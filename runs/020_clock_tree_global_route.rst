Clock trees and global routing on the placement of run 008
==========================================================

We ran the new clock tree stage (``flow/cts.tcl``) and the global route
stage (``flow/route.tcl``) on a copy of the placed database of run 008
(RTL c5a7e94), at 8 threads, to prove the scripts and to see how the tree,
hold repair and routed timing behave. That placement still overflows, so the
route stage ran with ``ROUTE_ALLOW_CONGESTION=1`` and detailed routing was
not started.

Clock trees
-----------

The SRAM clock pins are taken off their nets before the tree is built and
each one is put on the nearest ungated leaf of its clock afterwards. A leaf
was always found within 300 um, and the macro pins land inside the spread of
their registers at both corners. The first tree used ``sg13g2_buf_8`` with a
buffer every 100 um. Its legalization moved port buffers in the packed
northeast corner by up to 590 um, and after repair the legalization of the
424 hold buffers moved cells by up to 500 um again, which left a chain of
nine ``rebuffer`` cells spread over the corner.

.. code-block:: text

   [INFO CTS-0051] Sink buffer is sg13g2_buf_8.
   [INFO CTS-0018]     Created 1828 clock buffers.
   max displacement          497.8 u
   after repair: clk setup at slow, WNS -2.452 ns, TNS -113.642 ns

We added a sizing pass with a second legalization after repair, which on
the same tree only reached -0.83 ns. With ``sg13g2_buf_4`` alone and a
buffer every 200 um, the register tree of ``clk`` took 1,606 buffers at 60%
of the area each, legalization moved cells less, and the stage ends close
to the figures of the placement. The stage now builds that tree.

.. code-block:: text

   [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
   after legalization: clk setup at slow, WNS -0.840 ns, TNS -24.379 ns
   after repair: clk setup at slow, WNS -0.189 ns, TNS -1.644 ns
   after repair: 543 hold buffers, 8867 um2, 0.62% of 1426430 um2 of cells

The latency figures are the clock arrival at every register clock pin, late
at the slow corner and early at the fast one. Their spread is given as the
skew because ``report_clock_skew`` pairs registers with clock gate pins in
this design and reads more than 1 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - buf_8, 100 um
     - buf_8, 100 um, sizing pass
     - buf_4, 200 um, sizing pass
   * - clk insertion at slow, mean (ns)
     - 3.16
     - 3.16
     - 3.28
   * - clk spread at slow / fast (ns)
     - 0.46 / 0.23
     - 0.46 / 0.23
     - 0.58 / 0.24
   * - dram_clk insertion at slow, mean (ns)
     - 2.20
     - 2.20
     - 2.30
   * - dram_clk spread at slow / fast (ns)
     - 0.38 / 0.23
     - 0.38 / 0.23
     - 0.39 / 0.20
   * - SRAM clock pins at slow, clk / dram_clk (ns)
     - 3.19 to 3.37 / 2.19 to 2.30
     - same
     - 3.30 to 3.58 / 2.20 to 2.34
   * - clk setup WNS / TNS at slow (ns)
     - -2.45 / -113.6
     - -0.83 / -83.6
     - -0.19 / -1.6
   * - dram_clk setup WNS at slow (ns)
     - +0.06
     - +0.06
     - +0.03
   * - hold WNS at slow / fast (ns)
     - +0.04 / +0.01
     - +0.04 / +0.02
     - +0.04 / +0.01
   * - hold buffers, share of cell area
     - 424, 0.48%
     - 428, 0.48%
     - 543, 0.62%
   * - stage time, peak memory
     - 7.0 min, 1.25 GB
     - 8.1 min, 1.26 GB
     - 7.0 min, 1.27 GB

The smaller tree costs 0.12 ns of spread on ``clk`` and 120 more hold
buffers, and the worst ``clk``
path now loses about 0.35 ns between a late launch and an early capture.
Most of the ``clk`` registers that arrive early are the ones behind the
``xbar`` clock gates.

Tool problems
-------------

``constraints/common.sdc`` sets ``set_load`` on ``[get_ports *]``, which
includes VDD and VSS. Read a second time once the timing graph exists, it
stops OpenSTA with a SIGSEGV in ``delaysInvalidFromFanin``. The CTS stage
calls ``sta::network_changed`` first, which drops the graph together with
the case analysis and the parasitics, so ``constrain_design`` and the
estimate are run again after it. The later stages read the SDC before the
graph is built and are not affected.

``find_timing_paths`` frees the paths of the search before it, so reading a
slack from an older result crashed ``report_slack`` until each slack was
read before the next search.

Global routing
--------------

The route stage put 753 antenna cells beside SRAM pins and SRAM-driven gates
(inputs held by a tie cell within 20 um get none; all 1,902 pins took 1,902
cells and crowded the macro edges). Global routing on Metal2 to Metal5 with
the layer adjustments of ``congestion.tcl`` and 10 rounds then left more
overflow than the placement alone, because of the tree and the new cells.

.. code-block:: text

   Metal2          201238        174900           86.91%             2 / 13 / 22595
   Metal3          347269        307502           88.55%            13 /  2 / 18984
   Metal4          492941        306707           62.22%             2 / 12 / 24638
   Metal5          608276        383021           62.97%            13 /  2 / 15899
   Total          1649724       1172130           71.05%            30 / 29 / 82116
   [INFO GRT-0303] Global routing runtime = 00:12:40

Timing was read on the global routes before antenna and timing repair. The
detours widen the clock spread to about twice its placement figure.

.. list-table::
   :header-rows: 1

   * - figure
     - after CTS
     - global route
   * - clk setup WNS / TNS at slow (ns)
     - -0.19 / -1.6
     - -1.40 / -98.6
   * - dram_clk setup WNS / TNS at slow (ns)
     - +0.03 / 0
     - -0.11 / -0.2
   * - clk hold WNS at slow / fast (ns)
     - +0.04 / +0.01
     - -0.31 / -0.33
   * - dram_clk hold WNS at slow / fast (ns)
     - +0.05 / +0.04
     - -0.41 / -0.30
   * - clk spread at slow / fast (ns)
     - 0.58 / 0.24
     - 1.07 / 0.56
   * - dram_clk spread at slow / fast (ns)
     - 0.39 / 0.20
     - 0.68 / 0.38
   * - overflow
     - 64,557 (placement alone, run 007)
     - 82,116

The stage took 15.7 minutes and 2.6 GB up to this point. On the first tree,
``repair_antennas`` found 562 violations, inserted 721 diodes and 29
jumpers, and was still routing the 8,209 nets again after 35 minutes, so we
stopped it. A run on the smaller tree was stopped at the same step. On a
placement that overflows this much the stage can't finish in useful time.

Not checked
-----------

The repair at global route, the saved route database with its guides,
detailed routing, fill, extraction and the last repair were not reached. The
final, GDS and hand-off rules were run only on the unrouted database after
CTS, to prove the commands: the DEF streamed with its vias and the SRAM
layouts, and both Liberty models and the abstract LEF were written, but
without extracted parasitics. Setup and hold after extraction are not known.

Run AC: the flattened grant loop through the flow
=================================================

Cause
-----

Run AB's sign-off missed setup by 0.983 ns, 442 of its 469 failing
endpoints in the arbiter, along ``arb.kind_q[7]`` to ``arb.coherent_q[3]``
through 27 logic cells and 16 buffers of which none took over 0.40 ns
(record 036). Four attempts in the flow had taken out the slow drivers, and
what was left was the depth of the grant loop.

Fix
---

b10b562 flattens the loop in ``rtl/fsb_arb.sv`` without changing any port
or any cycle: the request classes are registered with the request copies,
the table terms that the eligibility reads (live, occupied and vacated
entries) are registers beside the entries, the round robin is a flat
priority over a matrix from the pointer, and every value that a grant
writes is prepared for each request and channel and taken by one select.
``make -C formal/equiv`` proves it equal to the earlier form at every
output in every cycle (BMC to depth 20 in 15 min 44 s and k-induction,
both PASS; its broken variant fails at step 4), ``make -C formal/arb``
passes with its two broken variants failing, and sign-off's bench,
coverage and mutant classes pass on it (mutants 27 of 30 and 18 of 20).
In the arbiter alone, mapped at the slow corner with ideal wires, the
worst path went from 4.49 to 3.50 ns, with 74 more flip-flops and 522
fewer cells.

The netlist is 2,618 cells smaller than the earlier RTL's on this
machine (148,291 against 150,909), so the die, which follows the netlist,
came out 9 um narrower and the DFI read span at the middle of the gap
between ``rb0`` and ``rb1`` held 61 tracks for its 66 pins, which stopped
the floorplan. 214a744 splits the gap's spare room between the read and
write spans in proportion to their pins.

Run
---

``make final gds`` from an empty build folder with ``ROUTE_TRIAL=1``, 8
threads, the RTL of b10b562 and the scripts of 214a744, 2 h 17 min from
the floorplan. The earlier RTL ran the same chain beside it up to
detailed routing (scripts of 09c797e), where its gate read -0.740 ns, as
run Z's did, and was then stopped.

.. list-table::
   :header-rows: 1

   * - clk setup at slow
     - earlier RTL (09c797e)
     - flattened loop (run AC)
   * - placement, before repair
     - -2.400 ns, TNS -801.0 ns
     - -1.255 ns, TNS -201.0 ns
   * - placement, after repair
     - -1.112 ns, TNS -161.5 ns
     - -0.501 ns, TNS -1.8 ns
   * - clock tree, after repair
     - -0.930 ns, TNS -282.5 ns
     - -0.512 ns, TNS -5.7 ns
   * - global routes, after repair (gate)
     - -0.731 ns, TNS -205.5 ns
     - -0.600 ns, TNS -12.2 ns

The global routes had no overflow, and the gate (-0.365 ns) still stopped
on setup, so the run was routed as a trial. At the gate the worst path
runs from the port ``io_rready`` to ``io.rdata[62]`` through a ``nand3_1``
on 0.10 pF of wire.

Detailed routing went 60,104, 24,233, 22,682, 1,045, 25, 13, 13 and 0
violations, and the antenna rounds found 540, 30 and 3 nets, leaving 1.
On the extraction the long routed nets came back::

   routed: clk setup at slow, WNS -2.185 ns, TNS -123.795 ns

with a ``buf_1`` on 0.44 pF and a ``buf_2`` on 0.74 pF (a 1.2 mm net from
(1186, 1603) to (1713, 896)) on the worst path, from ``io.wf_head_q`` to
``xbar.wr_slot[0]``. ``routed_loads.tcl`` listed 336 nets (49 capacitance,
3 slew, 284 setup), gave 229 drivers the next drive and buffered 107, and
routed 895 nets again to zero violations (antenna rounds 14, 1, 0)::

   final: clk setup at slow, WNS -0.487 ns, TNS -23.373 ns
   final: dram_clk hold at fast, WNS -0.087 ns, TNS -0.136 ns

Sign-off (run AC)
-----------------

``signoff run signoff/lichen_fsb.toml --record`` on 83e9139 with run AC's
database (started 10:08, 45 minutes)::

   FAIL  electrical   11 of 19 items passed, 226 s
           fail slew/func/slow_1p08V_125C: 6 pins over; worst _211237_/A_N 3.443 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place33439/X 713.9 fF (at most 600)
   OPEN  slack        31 of 36 items passed, 244 s
           fail setup/func/slow_1p08V_125C: -0.48685 ns (at least 0), io.ar_addr_q[28]$_DFF_PN0_/Q to io.cfg_offset[10]$_DFFE_PN0P_/D; 181 of 23825 endpoints miss, by 21.95 ns in all
           fail hold/func/slow_1p08V_125C: -0.11147 ns (at least 0), dfi.ctl_rddata[2]$_DFF_PN0_/Q to rbuf.rb0.macro/A_DIN[2]; 1 of 23779 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.086705 ns (at least 0), dfi.ctl_rddata[2]$_DFF_PN0_/Q to rbuf.rb0.macro/A_DIN[2]; 2 of 23779 endpoints miss
   FAIL  clocks       14 of 16 items passed, 760 s
           fail slew/func/typ_1p20V_25C: 150.05 ps (at most 150), txn.g_entry[0].wb_slot_q[3]$_DFF_PN0_/CLK; 2 of 11693 pins over
   PASS  drc          3 of 3 items passed, 2422 s
   SIGNOFF FAIL lichen_fsb (not signed off): 26 passed; failed: clocks, electrical; open: slack

Routing, DRC, LVS, antenna and IR drop (0.26%, 103.3 mW) pass, and so do
the checks of function and structure and the port skew (0.194 ns). The
``--record`` rows are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * -
     - run AB (bde4eb3)
     - run AC (83e9139)
   * - setup, func, slow
     - -0.983 ns, 469 endpoints, TNS -290.9 ns
     - -0.487 ns, 181 endpoints, TNS -21.95 ns
   * - worst path
     - ``arb.kind_q[7]`` to ``arb.coherent_q[3]``, 27 logic cells
     - ``io.ar_addr_q[28]`` to ``io.cfg_offset[10]``, a drive-1 flip-flop
       output on 0.21 pF (1.27 ns) and an ``inv_1`` on 0.19 pF (1.62 ns)
   * - hold, worst
     - +0.027 ns (fast)
     - -0.111 ns (slow), -0.087 ns (fast), at ``rbuf.rb0.macro/A_DIN[2]``
   * - electrical
     - pass
     - 6 slew pins, 1 capacitance pin (``place33439/X``, a ``buf_2`` that
       the stage gave the next drive, still 0.71 pF)
   * - clock-pin slew, typical
     - 145.9 ps
     - 150.05 ps on 2 pins
   * - die, outline
     - 3,587,744 um2, 53.9%
     - 3,556,356 um2, 54.0%
   * - hold buffers
     - 707, 0.73%
     - 636, 0.67%

The worst path is a long routed net of the I/O port that a drive-1 cell
still drives after one pass of the stage. Of the 181 failing endpoints,
149 are still in the arbiter (TNS -17.1 ns), at most 0.355 ns short, from
``arb.line_equal_q[28]`` to ``arb.entry_line[195]``: 116 table-line and
25 match-register bits that the grant's table write enable selects, which
fans out to about 50 loads per entry. 28 are in the I/O port, 3 in the
crossbar and 1 in a cluster port (counted from sign-off's ``sta.tsv`` at
slow). The flattened loop is shorter, and not yet short enough. The hold miss is at an SRAM data
pin (0.37 ns of hold at fast), where the global routes read +0.049 ns and
the extraction -0.087 ns, so the hold repair, which runs on global routes,
did not see it.

The project's checks pass on hold buffers (636, 0.67%), keep-out, outline
(54.0%, 3,556,356 um2), the ``clk`` arrivals (0.207 ns from the mean at
slow), the scan shift through all eight chains and the four-state
simulation (``make final-checks``, then ``make scan-shift xcheck``, since
make stops at the failed part). The ``dram_clk`` arrivals fail on one flip-flop,
``wbuf.drain_data[32]`` at 2.104 ns against a mean of 1.353 ns (0.751 ns,
bar 0.300 ns). It is the only sink of ``clock_dram_clk_region_67``, which
hangs from the balancing buffer ``clock_dram_clk_pad_9`` at (1372, 1554),
1.2 mm from the trunk buffer ``clock_dram_clk_trunk_2_4`` that drives it.
The first antenna round of ``detail_route.tcl`` put two diodes on that
trunk net, and its incremental global route then dropped the net's
non-default rule (``GRT-0273 Disabled NDR (to reduce congestion) for net:
clock_dram_clk_trunk_2_4_net``). The latest ``dram_clk`` sink read
1.551 ns on the global routes and 2.240 ns routed. The fix is not made
yet.

.. image:: 038_flattened_grant_loop.png
   :width: 480

Second pass of the stage (run AD)
---------------------------------

Since 8554c03 ``routed_loads.tcl`` runs again on its own result
(``routed_loads_2.odb``), because the first pass leaves nets that it
routed again, or drove one step stronger, over a limit. A hold repair on
the extraction, tried in the same commit before the stage's global-route
estimate, was taken out again in 50bc922: after it the estimate read
setup +0.691 ns, the estimate's own hold repair buffered 293 endpoints,
and the incremental global route of 1,324 nets stopped on congestion
(``GRT-0116``).

``make final gds`` on 50bc922 in a copy of run AC's build folder (8
threads) ran the first pass again to run AC's figures (895 nets, -0.487
ns), then the second::

   heavily loaded nets: 58 (capacitance 3 slew 2 setup 53)
   heavily loaded drivers: 42 given the next drive, 16 buffered
   215 nets to route again
   final: clk setup at slow, WNS -0.347 ns, TNS -19.132 ns
   final: dram_clk hold at fast, WNS -0.087 ns, TNS -0.147 ns

The router went 2,485, 195, 106 and 0 violations, and no net was over the
antenna ratio (622 s for the pass).

Sign-off of run AD, on c75371f with ``--record``::

   OPEN  electrical   15 of 19 items passed, 229 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst _214444_/A2 2.982 ns (at most 2.507)
   OPEN  slack        31 of 36 items passed, 233 s
           fail setup/func/slow_1p08V_125C: -0.34737 ns (at least 0), arb.line_equal_q[28]$_DFF_PN1_/Q to arb.entry_line[195]$_DFFE_PN0P_/D; 157 of 23825 endpoints miss, by 17.72 ns in all
           fail hold/func/fast_1p32V_m40C: -0.086705 ns (at least 0), dfi.ctl_rddata[2]$_DFF_PN0_/Q to rbuf.rb0.macro/A_DIN[2]; 2 of 23779 endpoints miss
   OPEN  clocks       14 of 16 items passed, 888 s
           fail slew/func/typ_1p20V_25C: 150.16 ps (at most 150), txn.g_entry[0].wb_slot_q[3]$_DFF_PN0_/CLK; 3 of 11693 pins over
   PASS  drc          3 of 3 items passed, 2940 s
   SIGNOFF OPEN lichen_fsb (not signed off): 26 passed; open: slack, clocks, electrical

Routing, DRC, LVS, antenna, IR drop (0.26%, 103.3 mW) and port skew
(0.195 ns) pass, each miss stands under its pending row, and the project's
checks give run AC's results again: hold buffers 0.67%, keep-out, outline
and ``clk`` arrivals pass, the scan shift and the four-state simulation
pass, and ``dram_clk`` fails on the same flip-flop (0.765 ns). The
``--record`` rows in ``runs/signoff.csv`` are run AD's.

The capacitance pins are gone, and 141 of the 157 failing endpoints are
in the arbiter (TNS -16.3 ns), 14 in the I/O port (worst -0.289 ns from
the port ``io_rready`` to ``io.rdata[32]``), 1 in the crossbar and 1 in a
cluster port. The slew pins that remain are the far ends of long nets.
``net30461`` to ``_214444_/A2`` was listed in both passes and its slew rose
from 2.73 to 2.98 ns, because a stronger driver or a buffer beside the
driver does not shorten the wire. Such nets need a repeater along the
wire. The ``dram_clk`` arrival (0.765 ns) and the hold miss at
``rbuf.rb0.macro/A_DIN[2]`` are unchanged.

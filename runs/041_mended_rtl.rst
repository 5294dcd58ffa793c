Run AE: the mended RTL to global routing
========================================

Run AE takes the RTL of 2e50a85 (record 040) through the flow of 50bc922
from an empty build folder, with 8 threads up to the clock tree and 14 from
global routing on (``NUM_CORES=14``), and ``ROUTE_TRIAL=1``. It was stopped
at the start of detailed routing, because the global routes overflow and
setup misses by more than on run AC. No database of the mended RTL has been
routed in detail or signed off.

.. image:: 041_mended_rtl.png

The picture is the placed design (``make image``). The macros stand against
the edges as before, the keep-out is the hatched corner, and the sparse area
above the centre is where timing-driven placement spreads the arbiter.

Results
-------

.. list-table::
   :header-rows: 1

   * - clk setup at slow
     - run AC (RTL of b10b562)
     - run AE (RTL of 2e50a85)
   * - placement, before repair
     - -1.255 ns, TNS -201.0 ns
     - -2.236 ns, TNS -935.9 ns
   * - placement, after repair
     - -0.501 ns, TNS -1.8 ns
     - -0.745 ns, TNS -212.0 ns
   * - clock tree, after repair
     - -0.512 ns, TNS -5.7 ns
     - -0.715 ns, TNS -64.6 ns
   * - global routes, after repair (gate)
     - -0.600 ns, TNS -12.2 ns
     - -0.756 ns, TNS -58.6 ns
   * - global-route overflow
     - 0
     - 33 (25 on Metal5)

``dram_clk`` meets setup until the global routes, which read -1.132 ns
before repair and -0.574 ns on one endpoint after it (run AC met it). Hold
is met at the gate (+0.054 ns at fast) with 964 hold buffers, 0.98% of the
cell area. The clock-tree stage took 2,656 s (run AC 277 s) and the
routing stage 1,592 s, almost all of it in setup repair over 1,197 and
1,881 failing endpoints.

At placement after repair (placement parasitics) the misses are 420
endpoints in the arbiter (TNS -134.9 ns), 269 in the I/O port (TNS
-73.4 ns), 67 in the cluster ports and 2 in the crossbar. Run AC's sign-off
had 141 in the arbiter and 14 in the I/O port.

Worst paths
-----------

The worst path at the gate is the grant loop, as in run AC: from
``snoop.owed_q[10]`` through the eligibility, the priority and the select
(5.3 ns of logic in some 20 cells), then a tree of ``buf_16`` cells that
carries the select to the table and the grant registers (1.2 ns), and a
0.44 pF wire into ``arb.grant_addr[3]`` that costs 1.23 ns in one
``nand4_1``::

    2.09 ^ snoop.owed_q[10]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
    6.28 ^ _140970_/Y (sg13g2_nor2_2)
    7.44 ^ place25754/X (sg13g2_buf_16)
    7.82 v place25587/X (sg13g2_buf_8)     0.44 pF
    9.05 ^ _200555_/Y (sg13g2_nand4_1)
    9.31 ^ arb.grant_addr[3]$_DFF_PN0_/D
   -0.76   slack (VIOLATED)

At placement the worst path starts at ``cdc.cmd_link_up`` and goes the same
way to ``arb.entry_line[123]``. The mends put more terms into the
eligibility (the table reserve, the write-buffer reserve of writes, the
held dirty-line slots) and one more register set beside the grant
(``granted1_q``), and the arbiter grew from 14,935 to 15,321 cells in the
unit synthesis. They read registers only, but each term is one more input
to the eligibility of every request and channel.

The worst slack from each register group at placement (after repair,
placement parasitics) shows where the loop starts. The registers that the
mends added are not on it, and the registers that feed the eligibility are:

.. list-table::
   :header-rows: 1

   * - start registers
     - worst slack (ns)
     - endpoint
   * - ``arb.live_q``
     - -0.724
     - ``arb.grant_id[3]``
   * - ``snoop.owed_q``
     - -0.704
     - ``arb.entry_line[123]``
   * - ``arb.line_equal_q``
     - -0.688
     - ``arb.entry_line[123]``
   * - ``arb.class_q``
     - -0.613
     - ``arb.entry_line[123]``
   * - ``arb.occupied_q``
     - -0.130
     - ``arb.entry_line[123]``
   * - ``arb.unique_six_q``, ``arb.unique_five_q``
     - +0.372, +0.430
     - ``arb.grant_id[3]``
   * - ``arb.granted1_q``, ``arb.granted2_q``, ``arb.slot_held_q``
     - +3.393, +3.432, +4.229
     - reservation and prediction registers

So the new classes (``write``, ``unique_write``) and the reserve flags add
inputs to the eligibility but end 0.37 ns or more inside the cycle, and the
loop from the table terms through the eligibility, the priority and the
select is what misses.

The overflow sits in one spot, x 1,339 to 1,375 um and y 1,433 to 1,591 um,
below the left end of the top right macro, mostly on Metal5 where the
clock trunks run. The global router dropped the non-default rule of two
``clk`` trunk nets there to reduce congestion (GRT-0273,
``clock_clk_trunk_2_28_net`` and ``clock_clk_trunk_3_10_net``), and among the
nets that the congestion report lists there are arbiter address registers
(``arb.addr_q``).

What follows
------------

The run is not routed in detail, since the global routes overflow and
setup is further from closure than run AC's. The next run needs the grant
loop shortened again before anything else: the select reaches the table
lines and the grant registers through one buffered tree, so the table
write can take copies of its enable and line from the registered grant, or
the eligibility terms that the mends added can be folded into the
registered classes. The overflow spot is where the arbiter's address
registers meet the trunk wires beside the macro. Neither fix has been made
or tried.

Not run: detailed routing, the routed stages, the GDS, sign-off and the
project's checks on the final database.

Run Z: sign-off corner factors in the estimates, built by make
==============================================================

Run Z is the first database that ``make`` built in one pass from a clean
build folder, with the scripts of ab41824 on 8 threads (``ROUTE_TRIAL=1
make gds``, then ``make shift-timing``). Against run Y it changes the
estimates of the tree and global-routing stages: each layer's capacitance
is scaled by the sign-off factors (1.12 at slow, 0.88 at fast), each via
cut has the 20 ohm of the technology LEF instead of the 2 ohm of
``setRC.tcl`` (``corner_layer_rc`` in ``flow/spef.tcl``), and the repair on
the global routes keeps a 10% slew and capacitance margin and a 0.08 ns
hold margin (0.03 before). These are the two differences between the
flow's extraction and sign-off's that record 028 found, and the sign-off
misses of run Y on capacitance, slew and hold at the byte-mask pins.

Placement and clock tree
------------------------

Global placement on 8 threads wrote the same placement as run W on 4
(``after repair_timing: clk worst slack -1.111519 ns, TNS -161.495 ns``,
run W -1.112 and -161.5), so the placer's result does not depend on the
thread count here. The tree stage also came out as in run Y, to the last
digit::

   delay chains: 165 buffers removed
   after repair: clk setup at slow, WNS -0.930 ns, TNS -282.486 ns
   after repair: 626 hold buffers, 10215 um2, 0.65% of 1574310 um2 of cells

The corner factors had no effect there: ``cts.tcl`` reads the
constraints again after the tree is built and again before its last
repair (``constrain_design``), and each time ``setRC.tcl`` sets the
nominal values for every corner over those of ``corner_layer_rc``. So
the tree stage of ab41824 still repairs on nominal parasitics; the call
must follow each ``constrain_design``, which is left for the next run of
the tree stage so that this database stays the one that ab41824 builds.

Global routes
-------------

``route.tcl`` does apply the factors. On the same tree, the global routes
read 0.13 ns worse than in run Y before repair, since they now see the
sign-off capacitance and via resistance:

.. list-table::
   :header-rows: 1

   * - global routes
     - run Y (nominal)
     - run Z (corner factors)
   * - overflow
     - 0
     - 0
   * - clk setup before repair (ns)
     - -0.709 / -173.0
     - -0.835 / -431.6
   * - clk setup after repair (ns)
     - -0.488 / -84.8
     - -0.731 / -205.5
   * - dram_clk setup after repair (ns)
     - +0.093
     - +0.058
   * - hold after repair, slow / fast (ns)
     - +0.135 / +0.045
     - +0.245 / +0.070
   * - hold buffers
     - 639 (0.66%)
     - 707 (0.73%)

Usage after the tree is 64% on Metal2, 66% on Metal3, 40% on Metal4 and
33% on Metal5, as in run Y. ``clk`` registers spread 0.307 ns at slow and
0.146 ns at fast on the global routes. The gate wrote the database with
``ROUTE_TRIAL=1``::

   ROUTE_TRIAL: written despite clk setup -0.740 ns

The worst path after repair is the grant loop, 45 cells from
``arb.kind_q[7]`` to ``arb.entry_line[30]``, almost all two-input gates of
0.07 to 0.24 ns, with the capture clock 0.19 ns ahead of the launch::

     2    0.01    0.30    0.28    3.14 v _142279_/Y (sg13g2_nand4_1)
     3    0.04    0.19    0.24    3.38 ^ _142281_/Y (sg13g2_nand2_2)
     2    0.02    0.15    0.17    3.55 v _142464_/Y (sg13g2_nor2_2)
     ...
     1    0.01    0.05    0.08    9.19 ^ _257991_/Y (sg13g2_nand2_2)
                                 -0.73   slack (VIOLATED)

Sizing has nothing left to give on such a path: it is logic depth, from
the eligibility terms through the round-robin pick to the table-entry
write enable, and the fix lies in the arbiter's RTL or in its synthesis.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - round
     - run Y
     - run Z
   * - 0
     - 55,330
     - 54,561
   * - 1
     - 23,079
     - 22,625
   * - 2
     - 21,582
     - 21,178
   * - 3
     - 926
     - 644
   * - 4
     - 29
     - 17
   * - 5 to 7
     - 2, 2, 0
     - 14, 14, 0

``check_antennas`` then found 541 nets (597 pins) over the ratio.

.. list-table::
   :header-rows: 1

   * - after
     - nets over the ratio
   * - detailed routing
     - 541 (597 pins)
   * - antenna round 1
     - 35
   * - antenna round 2
     - 3
   * - antenna round 3
     - 0

The stage took 11,688 s on 8 threads (run Y 8,303 s) and ended with
``router violations: 0``.

Timing on the extracted wires
-----------------------------

``read_extraction`` times the routes as sign-off extracts them (run Y:
-1.570 ns in the flow and at sign-off):

.. list-table::
   :header-rows: 1

   * - extracted, as sign-off
     - run Y
     - run Z
   * - clk setup at slow (ns)
     - -1.570 / -394.3
     - -1.665 / -368.9
   * - dram_clk setup at slow (ns)
     - met
     - +0.333
   * - hold at slow, clk / dram_clk (ns)
     - -0.006 (platform extraction)
     - +0.172 / +0.127
   * - hold at fast, clk / dram_clk (ns)
     - -0.049 (sign-off)
     - +0.028 / +0.030
   * - hold buffers
     - 639 (0.66%)
     - 707 (0.73%)

The hold margin did its work: the byte-mask pins of ``wbuf.wb1`` no longer
fail at fast. Setup TNS improved by 7% but the worst path is 0.10 ns
worse. It runs from ``arb.retire_q[0]`` through the eligibility and the
round-robin pick into the ID mux of the grant register, and the last
2 ns of it lie in two gates that the kit has only in drive 1, each on a
long wire::

     1    0.14    0.12    0.18    7.12 v place24853/X (sg13g2_buf_8)
     1    0.07    1.34    1.00    8.11 ^ _200262_/Y (sg13g2_a221oi_1)
     1    0.15    0.19    0.52    8.63 ^ place24774/X (sg13g2_buf_8)
     1    0.06    1.04    1.01    9.64 v _200273_/Y (sg13g2_nand4_1)
     1    0.03    0.08    0.40   10.04 v place24619/X (sg13g2_buf_8)
                  0.08    0.00   10.05 v arb.grant_id[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                 -1.67   slack (VIOLATED)

About 0.31 pF of wire lies between the ID copies and the grant register,
some 1.7 mm. Sizing cannot help these two gates, and the global-route
repair does not buffer, so the next attempt is a setup pass with buffering
restricted to the worst endpoints on the global routes, and a placement of
the grant register beside its mux; the logic depth of the loop itself
(about 45 cells) needs the arbiter's RTL.

.. image:: 029_routed.png
   :width: 480

Sign-off
--------

``signoff run signoff/lichen_fsb.toml --record`` on run Z's final database,
6,390 s (beside the ECO for its first 80 minutes)::

   SIGNOFF OPEN lichen_fsb (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run Y (3d2d2b6)
     - run Z (ab41824)
   * - setup, func, slow
     - -1.570 ns, 810 of 23,724 endpoints, TNS -393.6 ns
     - -1.665 ns, 642 of 23,725 endpoints, TNS -368.7 ns
   * - hold, func and shift
     - -0.049 ns at fast, 3 endpoints
     - met at every corner
   * - capacitance, slow / typical
     - 24 / 2 pins
     - 16 / 1 pins (``input37126/X`` 342.2 fF against 300)
   * - slew, slow
     - 3 pins (``wb1`` ``B_DIN[8]`` 0.651 ns against 0.595)
     - 5 pins, at most 13 ps over (``ANTENNA_81/A`` 2.520 ns against
       2.507)
   * - DRC, LVS, antenna, routing
     - pass
     - pass (DRC without metal density, which sign-off did not check)
   * - IR drop
     - 0.27% VDD, 0.28% VSS
     - 0.28% worst rail at 102.4 mW
   * - clocks
     - pass
     - pass
   * - coverage, mutants
     - 100% / 99.6%, 26 of 30 and 18 of 20
     - 100% / 99.6%, 26 of 30 and 18 of 20

The flow's extraction read the sign-off setup figure to the picosecond
(-1.665 ns against -1.6654 ns). Of the 16 capacitance misses, 15 are the
input port buffers that ``buffer_ports`` places (``sg13g2_buf_1``, limit
300 fF), on long nets from the east cluster pins (``c3_cddata``); the
other is ``c1.aw_addr_q[31]``. The global-route repair's 10% margin did
not reach them, so the extracted wires carry more than 1.1 times the
global-route estimate there. A ``buf_2`` port buffer has a 600 fF limit.

The project's own checks on the same database all pass:
``check_final.tcl`` (0 failed: hold buffers 0.73%, nothing in the
keep-out, clk 0.184 ns and dram_clk 0.216 ns from the mean at slow, die
3,587,744 um2 and 53.9% starting utilization), ``scan_shift.sh`` (``PASS
scan shift: all 8 chains return their pattern``) and ``xcheck`` (49
control outputs, ``XCHECK PASS``). ``make handoff-views`` built the views
of this database.

Kit-update ECO
--------------

``make eco`` started on run Z's final database once the frozen chain had
ended, at lower priority beside the sign-off run. The kit update scaled
196, 232, 231 and 206 capacitance rows of Metal2 to Metal5 and banned
``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` (0.781 and 0.886 ns
at slow against 1.226 ns for ``sg13g2_dlygate4sd3_1``),
``sg13g2_nand4_1`` and ``sg13g2_nor4_1``. The ECO then found::

   frozen database: 1937 sg13g2_nand4_1
   frozen database: 943 sg13g2_nor4_1
   swapped: 0 delay cells, 1937 NAND4 split
   after the swaps: no banned instance left
   legalization moved 37 cells besides the new and changed ones
   14930 nets routed again

Legalization with every other cell locked failed once and fell back to the
flow's window. The run reached the detailed router's first round after 71
minutes and was stopped there, to give the sign-off DRC its cores, since
it could not have ended in this session. No ECO database exists yet.

Not done
--------

- The tree stage's corner factors (above) are undone by
  ``constrain_design``.
- Setup repair with buffering on the global routes, a placement of the
  grant register beside its mux, and stronger input port buffers have not
  been tried.
- The ECO through routing, and its sign-off.

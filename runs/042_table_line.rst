Run AF: the table line written from the grant register
=======================================================

Run AE (record 041) showed the mended arbiter's grant loop ending at the
table: the select drove ``granted_addr`` into the eight line registers
(``entry_line``, 8 x 34 bits, enabled by the grant's table write) as well
as into ``grant_addr``, and the table write enable into the match registers
(``line_equal_q``). At placement after repair 420 arbiter endpoints failed
(TNS -134.9 ns of -212.0 ns), most of them those registers.

Two changes of ``rtl/fsb_arb.sv`` keep every port of the arbiter the same
in every cycle:

- 73c2b84: a granted line goes into its table entry from the grant
  register, a cycle after the grant. In that cycle the grant register
  stands in for the entry's line (``table_line``), which feeds
  ``entry_line`` and the compares. ``granted_addr`` now drives
  ``grant_addr`` only. ``line_equal_q`` was left as it is, because a late
  form needs a select by the entry just granted at every use, one gate
  more at the head of the eligibility, where ``line_equal_q`` starts some
  of the worst paths.
- 03daf13: the write-buffer data flag (``wb_alloc_data``), the worst
  endpoint after the first change, is decoded from each copied kind into
  the request classes (``writes_data``) and selected like the other grant
  values, instead of being decoded from ``granted_kind`` after the select.

``formal/equiv_line`` proves the arbiter of the working tree equivalent to
the one of 2e50a85 with the miter of ``formal/equiv``: k-induction at depth
4 passes with the shared registers asserted equal and one invariant
(the old ``line_q[e]`` equals the new ``table_line[e]``), and BMC passes to
depth 20 (27 minutes). Its two broken variants fail, ``broken`` at step 3
on an output and ``broken_data`` at step 2 on the ``writes_data``
invariant inside the miter, not at a port. The bench (16 of 16),
``formal/arb`` with its seven broken variants, ``formal/equiv`` and
``scripts/xcheck`` pass on 03daf13.

The run took 03daf13 through synthesis and placement with 4 threads
(``NUM_CORES=4``) and on from the clock tree with 12 (``NUM_CORES=12``),
with the scripts of f420f07, whose stages from the clock tree on are those
of 50bc922. ``ROUTE_TRIAL=1`` was set, but the gate before detailed routing
passed without it.

Results
-------

.. list-table::
   :header-rows: 1

   * - clk setup at slow
     - run AE (2e50a85)
     - 73c2b84 alone (placement only)
     - run AF (03daf13)
   * - placement, before repair
     - -2.236 ns, TNS -935.9 ns
     - -2.643 ns, TNS -119.9 ns
     - -1.922 ns, TNS -318.1 ns
   * - placement, after repair
     - -0.745 ns, TNS -212.0 ns
     - -1.485 ns, TNS -65.6 ns
     - -0.212 ns, TNS -2.853 ns
   * - failing endpoints after repair
     - 758 (arb 420, io 269)
     - 144 (arb 143)
     - 49, all arb (``line_equal_q`` 41)
   * - clock tree, after repair
     - -0.715 ns, TNS -64.6 ns
     -
     - -0.168 ns, TNS -0.299 ns
   * - global routes, after repair (gate)
     - -0.756 ns, TNS -58.6 ns
     -
     - -0.304 ns, TNS -2.826 ns
   * - global-route overflow
     - 33
     -
     - 0

With 73c2b84 alone the placement repair left a chain of 42 ``buf_1``
rebuffer cells (about 4.9 ns) on the worst path into ``arb.vacated_q[6]``.
The clock-tree stage removes such chains, and without them that placement
reads -0.772 ns, its worst endpoint ``arb.wb_alloc_data``, which 03daf13
moved ahead of the select. The per-unit counts and the figures without
chains come from loading each ``place.odb`` with the placement stage's
estimate, which reproduces run AE's -0.745 ns and 420 arbiter endpoints.

``dram_clk`` reads -0.091 ns at the gate (TNS -0.103 ns), hold is met at
fast (+0.053 ns) with 642 hold buffers, 0.65% of the cell area. The clock
tree took 464 s (run AE 2,656 s) and the routing stage 794 s (run AE
1,592 s at 14 threads).

.. image:: 042_table_line.png

The picture is the placed design (``make image``).

Detailed routing
----------------

``detail_route.tcl`` reached zero router violations (61,536 in round 0,
then 24,260, 21,894, 1,152, 58, 3, 2, 2, 0) and its antenna rounds left no
antenna violation. The stage took 8,962 s at 12 threads. On its extraction
setup reads -1.819 ns (TNS -131.2 ns), hold is met (+0.005 ns at fast) and
``dram_clk`` meets setup (+0.350 ns).

The first pass of ``routed_loads.tcl`` listed 448 heavily loaded nets (35
on capacitance, 8 on slew, 405 on paths that miss setup), gave 301 drivers
the next drive and buffered 147, and routed them to zero violations and no
antenna violation (3,992 s). Its extraction reads::

    routed, stronger drivers: clk setup at slow, WNS -0.562 ns, TNS -39.313 ns
    routed, stronger drivers: dram_clk setup at slow, WNS 0.349 ns, TNS 0.000 ns
    routed, stronger drivers: clk hold at fast, WNS 0.010 ns, TNS 0.000 ns
    routed, stronger drivers: 642 hold buffers, 10484 um2, 0.65% of 1611888 um2 of cells

Run AD, the RTL of b10b562 with the same stages, read -0.487 ns at sign-off
after one pass and -0.347 ns after two.

The second pass (1,855 s) reads on its extraction::

    routed, stronger drivers: clk setup at slow, WNS -0.374 ns, TNS -8.308 ns
    routed, stronger drivers: dram_clk setup at slow, WNS 0.348 ns, TNS 0.000 ns
    routed, stronger drivers: clk hold at fast, WNS 0.010 ns, TNS 0.000 ns
    routed, stronger drivers: 643 hold buffers, 10500 um2, 0.65% of 1612314 um2 of cells

The final database and its GDS were written (``final.tcl`` 256 s).

Sign-off
--------

``signoff run signoff/lichen_fsb.toml --record`` on ffd6d4c (the RTL of
03daf13, run AF's final database), 6,384 s on a machine that ran the
kit-update ECO beside it::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row lichen_fsb:electrical: remove the row
    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.37443 ns (at least 0), arb.reserved_q[0]$_DFF_PN0_/Q
            to arb.line_equal_q[59]$_DFF_PN1_/D; 81 of 24157 endpoints miss, by 8.289 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 153.38 ps (at most 150), txn.g_entry[7].wb_slot_q[2]$_DFF_PN0_/CLK;
            4 of 11856 pins over (the same in shift)
    PASS  drc          3 of 3 items passed (density was not checked)
    SIGNOFF FAIL lichen_fsb (not signed off): 26 passed; failed: electrical; open: slack, clocks;
    not applicable: frozen, rebuilt, levels, faults, record

The 26 classes that pass include lvs, routing, antenna, ir, gatesim, equiv,
rtl, bench, coverage, mutants, macros and goals. The electrical class fails
only because its pending row (run AD's four slew pins) no longer covers a
miss, so the row was removed, and ``signoff run --only electrical`` on
b14f672 then passes (19 of 19); no slew, capacitance or fanout pin is over
its limit on run AF. Hold is met
(+0.010 ns at fast), and with it run AD's hold miss at the SRAM data pin
``rbuf.rb0.macro/A_DIN[2]`` is gone. The figures went to
``runs/signoff.csv``: power 104.3 mW, die 3,619,269 um2, cell area
1,612,310 um2, wire length 9.65 m.

All five listed setup paths end in ``arb.line_equal_q``. The worst has
about thirty cells from ``arb.reserved_q[0]`` through the grant's
eligibility to the match register, with no driver over 0.44 ns of output
slew, so ``routed_loads.tcl``, which lists drivers over 0.5 ns on failing
paths, leaves it alone.

The project's checks on the final database (``make final-checks
scan-shift shift-timing`` with the final database taken as built, from a
HEAD snapshot):

- ``check_final.tcl``: hold buffers 0.66% (643 cells), keep-out empty of
  cells and of shapes below Metal5, die 2,076.96 x 1,742.58 um, aspect
  1.1919, starting utilization 54.0%; ``clk`` arrivals 0.210 ns from the
  mean at slow and 0.111 ns at fast; ``dram_clk`` at slow fails by 1 ps,
  2 of 807 flip-flops 0.301 ns from the mean (latest
  ``cdc.dtiming1[11]``), against run AD's 0.765 ns; macro clock pins pass.
- ``scripts/scan_shift.sh``: all eight chains return their pattern on
  ``final.v``.
- ``flow/shift_timing.tcl``: the shift mode meets setup and hold at both
  corners from the global routes on (final: ``clk`` hold +0.024 ns,
  ``dram_clk`` hold +0.050 ns at fast).

.. image:: 042_table_line_routed.png
   :width: 480

The picture is the final GDS (``flow/layout_image.py`` with the kit's
layer properties).

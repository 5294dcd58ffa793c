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

Not yet run
-----------

Sign-off of run AF was started on 9f8adef but had not finished when this
record was written, so run AF has no sign-off figure yet and the README's
sign-off figures stay run AD's. The kit-update ECO, the hand-off views and
the project's checks have not been run on run AF's database. Run AE (the
RTL of 2e50a85) was stopped in the antenna rounds of detailed routing,
after its router had reached zero violations in six rounds from its 33
global-route overflows, because run AF superseded it.

Run AI: a second routed setup pass with leaf clock buffer moves
===============================================================

Run AI is run AG's build folder (copied, record 044) with a second pass of
``flow/routed_setup.tcl`` on run AG's ``routed_setup`` database
(``routed_setup_2``), ``final.tcl`` and the GDS from e6307f6, 8 threads
(``make gds -o build/flow/routed_setup.odb``). Against run AH (record 045)
the pass splits no ``nand4_1``, compares OpenSTA's quick worst slack with
the paths at the start of each round, and tries the leaf clock buffers of
the registers at either end of a path under +0.05 ns: the capturing one's
at the next smaller drive (a later clock edge there), the launching one's
at the next larger, kept only where no sink of that buffer sees more than
0.22 ns of clock edge at slow and the timer's test of the other swaps
holds. A probe on run AG's ``routed_setup`` database had read -0.129 ns
with a ``buf_1`` in place of the ``buf_4`` that clocks
``arb.line_equal_q[22]``, where the database read -0.177 ns. The shift
mode's hold is not timed in the pass; it is checked afterwards (below).

Results
-------

``routed_setup_2.log``::

    leaf clock buffers sized to drive 8: 3 of 3 drivers over 0.22 ns
    round 1: 47 paths under 0.05 ns, 536 changes tried, 25 cells given another drive; WNS -0.166 ns, TNS -0.237 ns, hold 0.010 ns
    round 2: 26 paths under 0.05 ns, 136 changes tried, 4 cells given another drive; WNS -0.122 ns, TNS -0.122 ns, hold 0.010 ns
    round 3: 24 paths under 0.05 ns, 24 changes tried, 1 cells given another drive; WNS -0.116 ns, TNS -0.116 ns, hold 0.010 ns
    round 4: 24 paths under 0.05 ns, 1 changes tried, 0 cells given another drive; WNS -0.116 ns, TNS -0.116 ns, hold 0.010 ns
    setup moves: 30 cells given another drive, 22 of them a smaller one
    137 nets to route again, 63 of them clock trunk nets that kept their pins
    router violations: 0
    routed, larger drives: clk setup at slow, WNS -0.147 ns, TNS -1.656 ns
    routed, larger drives: dram_clk setup at slow, WNS 0.349 ns, TNS 0.000 ns
    routed, larger drives: clk hold at fast, WNS 0.010 ns, TNS 0.000 ns
    routed, larger drives: 643 hold buffers, 10500 um2, 0.65% of 1612495 um2 of cells
    routed_setup_2.odb: 3711.28 s, peak memory 8656956 kB

Of the 30 changes, 12 are leaf clock buffers (``final.v`` against run
AG's): 11 went from ``buf_4`` to ``buf_2`` or ``buf_1`` behind
``arb.line_equal_q`` and ``arb.grant_addr`` registers, and one to
``buf_8``. The worst slack moved from run AG's -0.177 ns to -0.147 ns
(``snoop.owed_q[0]`` to ``arb.line_equal_q[59]``), but the total went from
-0.80 to -1.66 ns: routing the 137 nets again cost 0.03 ns of worst slack
and 1.5 ns of total against the estimate on the old wires, as run AG's
routing of its changed nets cost about 0.1 ns of worst slack. Which of
those nets costs it (the 63 clock trunk nets, which every rerouting stage
routes again, or the leaf and signal nets) was not measured.

Shift mode (``make build/flow/routed_setup_2_shift.log``): hold +0.025 ns
at fast and +0.072 ns at slow for ``clk``, as run AG's final database, so
the later leaf clocks cost the scan chains no hold.

.. image:: 046_routed_setup_leaf.png
   :width: 480

The picture is run AI's final GDS (``flow/layout_image.py`` with the kit's
layer properties).

Project checks on run AI's final database (``make final-checks scan-shift
build/flow/final_shift.log -o build/flow/final.odb``, snapshot of
e6307f6): hold buffers 0.66% of the cell area, keep-out, outline, die and
utilization pass; clock arrivals pass (``dram_clk`` at slow 0.287 ns from
the mean against 0.300 ns); all 8 scan chains return their pattern.

Sign-off
--------

``signoff run signoff/lichen_fsb.toml --record`` on 46801e0 (scripts of
e6307f6), beside the ECO's ``eco/setup.tcl``, 5,633 s::

    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.14719 ns (at least 0), snoop.owed_q[0]$_DFFE_PN0P_/Q
            to arb.line_equal_q[59]$_DFF_PN1_/D; 31 of 24157 endpoints miss, by 1.655 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row lichen_fsb:clocks: remove the row
    PASS  electrical   19 of 19 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF FAIL lichen_fsb (not signed off): 27 passed; failed: clocks; open: slack;
    not applicable: frozen, rebuilt, levels, faults, record

and lock, design, size, structure, placement, bench, antenna, grid,
coverage, crossings, equiv, macros, parasitics, corners, mutants, gatesim,
power (104.3 mW), routing, ir (0.26%), exceptions, constrained, sdc and
rtl pass. The clock-pin slew at typical, open on runs AD to AG, passes: the
only clocks item that failed is the pending row under which nothing fails
now. With that row removed (9fbea2e), ``signoff run
signoff/lichen_fsb.toml --only clocks --out`` on the same database passes
16 of 16 items (1,388 s). So run AI leaves one class open, setup, where
run AG left two. The figures went to ``runs/signoff.csv``.

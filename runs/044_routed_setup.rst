Run AG: other drives on the failing paths of the routed database
================================================================

Run AF (record 042) signed off with setup -0.374 ns (TNS -8.29 ns) over
81 arbiter endpoints, on paths of about thirty cells with no driver over
0.44 ns of output slew, which ``routed_loads.tcl`` does not list.
``flow/routed_setup.tcl`` (48ba432) is a stage between
``routed_loads_2`` and ``final``: it times the routed database on the
extraction of the stage before it, gives each cell that drives a path
under +0.05 ns the next larger drive of its cell and each cell that loads
such a path from the side the next smaller one, keeps a change only where
the total negative slack rises (or, with none left, the worst slack)
without the worst setup slack falling or hold going below zero, and then
legalizes the changed cells and routes the nets they touch, as
``routed_loads.tcl`` does. Only masters change, so every net keeps the
wire it is timed on while the stage decides.

Run AG is run AF's build folder (copied) with that stage, ``final.tcl``
and the GDS run again from 48ba432 with 8 threads (``make routed-setup
final gds -o build/flow/routed_loads_2.odb``), so every stage before it is
run AF's.

Results
-------

The sizing, on the extraction of ``routed_loads_2`` (``routed_setup.log``)::

    round 1: 118 paths under 0.05 ns, 513 cells tried, 60 given another drive; WNS -0.168 ns, TNS -0.479 ns, hold 0.010 ns
    round 2: 35 paths under 0.05 ns, 164 cells tried, 26 given another drive; WNS -0.099 ns, TNS -0.197 ns, hold 0.010 ns
    round 3: 31 paths under 0.05 ns, 40 cells tried, 9 given another drive; WNS -0.071 ns, TNS -0.143 ns, hold 0.010 ns
    round 4: 32 paths under 0.05 ns, 26 cells tried, 6 given another drive; WNS -0.071 ns, TNS -0.139 ns, hold 0.010 ns
    round 5: 31 paths under 0.05 ns, 2 cells tried, 0 given another drive; WNS -0.071 ns, TNS -0.139 ns, hold 0.010 ns
    setup ECO: 101 cells given another drive, 39 of them a smaller one on a side load

A first form of the stage that only gave larger drives stopped at
-0.160 ns (TNS -0.874 ns) with 60 cells. Legalization moved no other cell;
257 nets were routed again (the 58 clock trunk nets among them) to zero
router violations, and one antenna round cleared 4 nets. The stage took
4,309 s at 8 threads beside the ECO and a sign-off run. On its own
extraction::

    routed, larger drives: clk setup at slow, WNS -0.177 ns, TNS -0.799 ns
    routed, larger drives: dram_clk setup at slow, WNS 0.348 ns, TNS 0.000 ns
    routed, larger drives: clk hold at fast, WNS 0.010 ns, TNS 0.000 ns
    routed, larger drives: 643 hold buffers, 10500 um2, 0.65% of 1612526 um2 of cells

Routed again, the changed nets cost about 0.1 ns against the estimate on
the old wires. The worst path is now ``arb.live_q[6]`` to
``arb.line_equal_q[22]``, where a ``nand4_1`` takes 0.67 ns on 0.04 pF;
the kit has no larger ``nand4``, so sizing cannot shorten it, and the
launching register's clock arrives about 0.2 ns after the capturing one's.

.. image:: 044_routed_setup.png
   :width: 480

The picture is run AG's final GDS (``flow/layout_image.py``).

Sign-off
--------

``signoff run signoff/lichen_fsb.toml --record`` on 80544da, beside the
ECO's sign-off, 6,576 s::

    PASS  electrical   19 of 19 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.17652 ns (at least 0), arb.live_q[6]$_DFF_PN0_/Q
            to arb.line_equal_q[22]$_DFF_PN1_/D; 17 of 24157 endpoints miss, by 0.7986 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 153.39 ps (at most 150), txn.g_entry[7].wb_slot_q[2]$_DFF_PN0_/CLK;
            4 of 11856 pins over (the same in shift)
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed (density was not checked)
    PASS  goals        7 of 7 items passed
    SIGNOFF OPEN lichen_fsb (not signed off): 27 passed; open: slack, clocks; not applicable: frozen,
    rebuilt, levels, faults, record

and lock, design, placement, size, structure, bench, antenna, coverage,
grid, crossings, equiv, macros, parasitics, corners, mutants, gatesim,
power (104.3 mW), routing, ir (0.26%), exceptions, constrained, sdc and
rtl pass. Hold reads +0.010 ns; the figures went to ``runs/signoff.csv``.

The project's checks on run AG's final database (``make final-checks
scan-shift`` and the shift timing of ``routed_setup`` and ``final``, from a
snapshot of 48ba432 with the stages before taken as built) all pass: hold
buffers 0.66%, keep-out, outline, scan shift of all eight chains, shift
setup and hold at both corners, and the clock arrivals, ``dram_clk``
now 0.288 ns from the mean at slow (run AF 0.301 ns on 2 flip-flops).

Not run
-------

The stage ran once; a second pass on its own result, as
``routed_loads.tcl`` runs twice, was not tried.

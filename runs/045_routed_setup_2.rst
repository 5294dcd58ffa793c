Run AH: a second pass of the routed setup stage with NAND4 splits
=================================================================

Run AG (record 044) signed off with setup -0.177 ns (TNS -0.80 ns) over 17
arbiter endpoints and the clock-pin slew at typical 153.39 ps on 4 pins.
Its ``routed_setup`` pass had stopped at -0.071 ns on the old wires, where
no other drive of any cell on the worst path raised the total negative
slack; the worst path runs through a ``nand4_1``, which the kit has in no
larger drive.

Run AH is run AG's build folder (copied) with a second pass of
``flow/routed_setup.tcl`` on run AG's ``routed_setup`` database
(``routed_setup_2``), ``final.tcl`` and the GDS, 8 threads (``make gds -o
build/flow/routed_setup.odb``). The scripts were those of a snapshot of
8a2fa9b (the working tree at 23:51, not a commit) whose
``flow/setup_moves.tcl`` differs from da8b9a2's in two places: it put a
``set_load`` of the extracted wire capacitance on each split cell's
output net, and it took the worst and total negative slack from OpenSTA's
``sta::worst_slack_cmd`` and ``total_negative_slack_cmd`` throughout. The
pass:

1. sized the leaf clock buffers whose sinks see more than 0.22 ns of clock
   edge at slow to drive 8 (``size_leaf_clock_buffers``; 3 buffers);
2. split each ``nand4_1`` on a path under 0 ns into a ``nand3_1`` with an
   ``and2_1`` in front of its two inputs with the most slack, where the
   third input has at least 0.25 ns more slack than the first
   (``split_failing_nand4``; 7 split, 4 left);
3. tried the next larger and then the next smaller drive of each cell on
   the paths under +0.05 ns, and the next smaller drive of their side loads
   (``setup_moves``), and routed the changed nets again.

A first try of the same pass without step 2 (stopped before routing) stayed
at -0.168 ns on the old wires after four rounds.

Results
-------

``routed_setup_2.log``::

    leaf clock buffers sized to drive 8: 3 of 3 drivers over 0.22 ns
    nand4_1 on failing paths split into a nand3_1 and an and2_1: 7 (4 left, their third input within 0.25 ns of the first)
    routed, nand4_1 split: clk setup at slow, WNS -0.177 ns, TNS -0.351 ns
    round 1: 37 paths under 0.05 ns, 444 changes tried, 11 cells given another drive; WNS -3.509 ns, TNS -6.764 ns, hold 0.010 ns
    round 2: 28 paths under 0.05 ns, 38 changes tried, 3 cells given another drive; WNS -3.509 ns, TNS -6.715 ns, hold 0.010 ns
    round 3: 23 paths under 0.05 ns, 24 changes tried, 0 cells given another drive; WNS -3.509 ns, TNS -6.715 ns, hold 0.010 ns
    routed, larger drives on the extracted wires: clk setup at slow, WNS -0.159 ns, TNS -0.159 ns
    141 nets to route again, 63 of them clock trunk nets that kept their pins
    router violations: 0
    routed, larger drives: clk setup at slow, WNS -0.188 ns, TNS -1.764 ns
    routed, larger drives: clk hold at fast, WNS 0.010 ns, TNS 0.000 ns
    routed, larger drives: 643 hold buffers, 10500 um2, 0.65% of 1612619 um2 of cells
    routed_setup_2.odb: 3719.03 s, peak memory 8497124 kB

Run AH is worse than run AG on setup (-0.188 against -0.177 ns, TNS -1.76
against -0.80 ns), now from ``arb.live_q[5]`` to ``arb.line_equal_q[22]``.
Two faults of the pass explain it:

- The -3.509 ns of the rounds is no path's. A probe on run AG's
  ``routed_setup`` database after the same 7 splits (with and without the
  ``set_load``) found OpenSTA's worst slack at -3.509 ns and its total at
  -6.907 ns, where the paths gave -0.177 and -0.342 ns and no endpoint
  was under -1 ns. With the worst slack stuck there, the pass kept changes
  that raised that total without looking at the true worst slack.
  ``setup_moves`` now compares the two at the start of each round and
  takes the figures from the paths when they differ (2873234).
- A split cell's nets have no extracted wire until they are routed again,
  so the pass timed them on pin loads: a split NAND3's output read 8 fF
  where the ``nand4_1`` of run AG's worst path had 30 fF of wire. The
  ``set_load`` of the wire capacitance on that net changed it by less than
  1 fF. The pass timed the split paths on about a quarter of their load,
  and their routes added the wire back (-0.159 ns before routing, -0.188 ns
  on the extraction after it).

Run AH was not signed off, since it reads worse than the signed-off run AG
on the same extraction as sign-off. The leaf clock buffer sizing is the
step that should clear the clock-pin slew; it is judged in run AI.

.. image:: 045_routed_setup_2.png
   :width: 480

The picture is run AH's final GDS (``flow/layout_image.py`` with the kit's
layer properties).

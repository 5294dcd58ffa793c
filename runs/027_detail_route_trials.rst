Run V and detailed-routing trials on the spread placement
=========================================================

Run V (commit d205ed5, 4 threads) builds the tree and the global routes of
d205ed5 on run U's placement (record 026): rebuffer chains are removed at
the end of the clock-tree stage, and global routing assigns layers by slack
(``-resistance_aware``).

.. list-table::
   :header-rows: 1

   * - stage
     - clk WNS / TNS (ns)
     - dram_clk WNS (ns)
     - hold WNS (ns)
     - other
   * - clock tree, after repair
     - -0.304 / -14.9
     - +0.070
     - +0.023 (slow), +0.021 (fast)
     - 29 chain buffers removed; 880 hold buffers, 0.92%; stage 4,413 s
   * - global route
     - -1.487 / -264.5
     - -0.542
     - not read
     - overflow 120 (Metal2 1, Metal3 23, Metal4 1, Metal5 95); clk
       spread 0.328 ns at slow, 0.160 ns at fast; clk macros 0.119 and
       0.049 ns
   * - global route, after repair
     - -0.556 / -12.2
     - +0.096
     - +0.074 (slow), +0.038 (fast)
     - 889 hold buffers, 0.92%; stage 1,467 s

Against run U, setup after repair on the global routes went from -1.210 to
-0.556 ns and its TNS from -245.9 to -12.2 ns. The gate still stops the
stage::

   ROUTE_TRIAL: written despite overflow 120, clk setup -0.556 ns

The worst path is now logic depth, not wire: about 30 gates of the grant
loop from ``arb.kind_q[26]`` to ``arb.entry_line[94]``, with the capture
clock 0.23 ns ahead of the launch clock.

Detailed routing of run U
-------------------------

Run U's global routes (overflow 99, clk -1.21 ns) were routed in detail as a
trial past the gate, with 8 threads:

.. list-table::
   :header-rows: 1

   * - round
     - violations
     - on Metal2
     - time (min)
   * - 0
     - 74,481
     - 45,655
     - 46
   * - 1
     - 45,002
     - 34,863
     - 34
   * - 2
     - 43,050
     - 33,287
     - 32

Against run S (87,379 and 62,731 after two rounds at a density of 0.70)
the spread placement removed 15 to 30% of the violations, and every layer
but Metal2 fell by half in each round. Metal2 shorts and spacing barely
moved in round 2, so the trial was stopped there.

Windows
-------

To see whether the Metal2 violations come from the cells' pin access or
from traffic, ``flow/route_window.tcl`` routes one 300 x 300 um window of a
globally routed database in detail, with only the nets whose pins all lie
inside it. Each window takes a few minutes. On run U's tree, global routes
of the committed flow (0.30, 0.30, 0.10, 0.10 with ``-resistance_aware``,
overflow 109):

.. list-table::
   :header-rows: 1

   * - window (um)
     - cells
     - round 0
     - round 1
     - round 2
   * - arbiter core, 1050-1350 x 1100-1400
     - 4,312
     - 528
     - 151
     - 110
   * - north pins, 830-1130 x 1400-1736
     - 3,125
     - 468
     - 69
     - 61
   * - DFI gap, 600-900 x 0-300
     - 1,711
     - 250
     - 39
     - 31
   * - west pins, 0-300 x 1100-1400
     - 2,930
     - 561
     - 160
     - 61

The arbiter window of run U's own routes reached zero in round 3. Inside a
window the violations clear in two or three rounds, the pin strips and the
macro edges included, so the Metal2 violations that stay in the full run
come from the nets that cross between regions, which the global router
gives Metal2 that the cells' pin access needs.

On the arbiter window, padding every cell by one site on each side
(re-placed and routed globally inside the window) left 622 and 194
violations against 679 and 280 without it. Heavier layer adjustments
(0.45, 0.35, 0.10, 0.10) gave 453, 149 and 98 on the window, but the global
routes of the full design overflowed 664 times (Metal5 499) against 109,
so neither was kept. The requirements allow signals on Metal1 too: with
Metal1 in the window's global routes (adjustment 0.70) the router put 1.1
mm on it and left 756 and 256 violations against 679 and 280, so the flow
keeps Metal2 as its lowest signal layer.

A window of 600 x 600 um over the arbiter core (900-1500 x 950-1550,
15,330 cells) behaves like the full run: 9,643, 5,596 and 5,540 violations
in three rounds, 630 for every thousand cells in round 0 against 122 in the
300 um window and about 790 in the full run. The more of the nets that
cross between regions a window holds, the more Metal2 violations are left,
which points at the global routes giving Metal2 to those nets where the
cells' pin access needs it. With 0.45 on Metal2 and the rest as committed,
the same window left 7,891 and 3,695 violations in two rounds (18% and 34%
fewer), while global routing of the full design overflowed 378 times
(Metal5 296, Metal3 61), all in the arbiter core at x 1000 to 1600 um and
y 1000 to 1600 um, where the committed set leaves its 109. This window
takes about 12 minutes a round on 4 threads and is the yardstick for the
next changes.

Metal4 and Metal5 run at a third of their capacity, so the next set keeps
0.45 on Metal2 and 0.30 on Metal3 and holds back only 0.05 on Metal4 and
Metal5. The whole design then overflowed 78 times (Metal5 61, Metal3 16),
fewer than the 109 of the committed set, and the window left 8,370 and
3,672 violations in two rounds, 13% and 34% fewer. ``route.tcl`` now uses
it. Each set was routed globally on run U's tree by the commands now in
``flow/global_route_trial.tcl``, and the window read those routes.

.. list-table::
   :header-rows: 1

   * - Metal2 to Metal5
     - overflow
     - window, round 0
     - window, round 1
   * - 0.30, 0.30, 0.10, 0.10 (was committed)
     - 109
     - 9,643
     - 5,596
   * - 0.45, 0.30, 0.10, 0.10
     - 378
     - 7,891
     - 3,695
   * - 0.45, 0.35, 0.10, 0.10
     - 664
     - not run
     - not run
   * - 0.45, 0.30, 0.05, 0.05 (now in route.tcl)
     - 78
     - 8,370
     - 3,672

Run V was also routed in detail as a trial, two rounds on 8 threads: 76,067
violations after round 0 (Metal2 43,817) and 43,780 after round 1. The
router's report places them below (red, over run U's placed cells, which
run V shares up to the tree). Metal2 holds 16,808 of its entries, and
6,464 of all entries lie in the arbiter core (x 1,000 to 1,500 um, y 1,050
to 1,450 um), in bands at y 1,090 to 1,140 um and x 1,110 to 1,140 and
1,190 to 1,300 um. The nets named most often there are the buses of the
arbiter's address compare (``arb.addr_q``, ``arb.present_addr``,
``arb.entry_line``), so the compare patch that overflowed in the old
floorplans is also where the router fails. A second cluster sits north of
rb0 at x 550 to 750 um.

.. image:: 027_route_violations.png
   :width: 480

Extracted, these unfinished routes give clk setup -2.129 ns (TNS -360.3)
and hold +0.013 ns at fast, with the clk registers spread 0.401 ns at slow
and 0.246 ns at fast and the clk macro pins 0.125 ns. The worst paths end
in the compare patch (``arb.line_equal_q`` to ``arb.grant_addr``), where a
nand4_1 at the end of a detoured net takes 1.85 ns, so the figure says
more about the router's detours there than about the design.

Run X (commit 9abbb42) routed run V's tree globally with these adjustments
and the full repair of ``route.tcl``: overflow 83 (Metal5 72, Metal3 8,
Metal4 3) against 120, and clk setup -1.415 ns before repair and -0.660 ns
(TNS -44.6) after it, against -0.556 ns (TNS -12.2) in run V. Hold was met
at both corners (+0.074 ns at slow). The gate stopped it::

   ROUTE_TRIAL: written despite overflow 83, clk setup -0.613 ns

Routability-driven placement
----------------------------

Run W placed run U's power-grid database with ``-routability_driven`` added
to the timing-driven pass of global placement. The placer inflated the
cells in congested bins and gave up short of its goal, as in record 006::

   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   [INFO GPL-1012] Total routability artificial inflation: 224375.34 (+15.25%)

.. list-table::
   :header-rows: 1

   * - placement
     - clk after placement repair (ns)
     - overflow on the placement
     - 600 um window, round 0
     - per thousand cells
   * - U, committed
     - -0.104 / -0.3
     - 153
     - 9,877 (15,067 cells)
     - 656
   * - W, routability-driven
     - -1.112 / -161.5
     - 0
     - 2,739 (9,633 cells)
     - 284

The overflow figures are global routes of the placed design with 0.30,
0.30, 0.10 and 0.10, without the tree. Spreading the arbiter core removes
the overflow and more than half of the router's violations there, but it
costs a second of setup in the grant loop before the tree, so it was not
kept as it is. A density limit over the compare cells alone, which would
leave the loop's other cells in place, is the next thing to try.

Not checked
-----------

The windows leave out every net that crosses their edge, so their counts
are not a share of a full run. No run with padding or heavier adjustments
was routed in full.

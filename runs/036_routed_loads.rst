Run AB: stronger drivers for the heavily loaded routed nets
==========================================================

Cause
-----

Every repair of the flow and of the ECO works on estimated wires: the
placement estimate, or the global routes. The detailed wires of long nets
come out longer than both, and nothing repairs after routing. The worst
setup path of record 034's ECO sign-off ends like this::

     1   75.8834    1.5311    1.1303    8.7336 ^ _200262_/Y (sg13g2_a221oi_1)
     1  177.9231    0.2172    0.5573    9.2909 ^ place24774/X (sg13g2_buf_8)
     1   68.2159    0.9399    0.9610   10.2519 v eco_nand_1557/Y (sg13g2_nand3_1)

Two drive-1 cells take 2.1 ns on 76 and 68 fF of wire, where the other 38
stages of that path take 0.05 to 0.38 ns each. The kit has no larger
``a221oi`` or ``nand3``. We extracted run Z's routed database with the
updated rules and listed the drivers on the 2,182 paths that then miss
setup: 334 of them have an output slew over 0.6 ns at slow, 54 of them
``buf_1``, 52 ``nand4_1``, 33 ``nor2_1``. The electrical misses are of the
same kind: run Z's 16 capacitance pins drive long routed nets (15 of them
from input port buffers) that the global-route repair, with its 10%
margin, read under the limit.

Fix
---

``flow/routed_loads.tcl`` is a stage between ``detail_route.tcl`` and
``final.tcl``. It reads ``detail_route.tcl``'s extraction with the slow
wire capacitance times 1.12 / 0.95 instead of 1.12 and lists, from that
timing (``flow/loads.tcl``):

- the nets whose driver is over its capacitance limit or whose pins are
  over their slew limit, so that a net close under a limit in sign-off is
  listed too (5% margin on the wire);
- the nets whose driver has an output slew over 0.5 ns on a path that
  misses setup, above the 0.38 ns of the slowest other stage of that
  worst path.

The driver of each listed net gets the next drive of its cell, or a
drive-4 buffer behind it where the kit has none (the platform's unused
cells stay out). Hold is repaired on the global routes if it reads under
30 ps. Only the new and changed cells are legalized, with every other cell
locked, and the nets that changed are routed again, globally and then in
detail, with the 58 clock trunk nets (which a router in a new session cut
in the ECO's stages, records 031 and 032), then three antenna rounds in
the same session. No setup repair runs on the extracted wires: in run Y
that made setup worse (record 028).

Trial on run Z's routed database
--------------------------------

2ce7336, 8 threads (``make routed-loads``), on run Z's database as
rebuilt in record 033::

   routed, 5% more wire at slow: clk setup at slow, WNS -1.898 ns, TNS -498.332 ns
   paths that miss setup at slow: 950
   heavily loaded nets: 243 (capacitance 35 slew 3 setup 205)
   heavily loaded drivers: 141 given the next drive, 102 buffered
   stronger drivers, global routes: clk setup at slow, WNS -0.412 ns, TNS -75.595 ns
   legalization moved 0 cells besides the new and changed ones
   601 nets to route again

The router went 6,307, 777, 629, 6 and 0 violations in five rounds, the
antenna rounds found 8, 2 and 1 nets over the ratio, and the stage took
2,360 s. On its own extraction::

   routed, stronger drivers: clk setup at slow, WNS -0.983 ns, TNS -290.945 ns
   routed, stronger drivers: clk hold at fast, WNS 0.027 ns, TNS 0.000 ns
   routed, stronger drivers: 707 hold buffers, 11531 um2, 0.72% of 1590587 um2 of cells

with no pin over a slew or capacitance limit. bde4eb3 makes the stage part
of the chain (``final.tcl`` reads ``routed_loads.odb``), and ``final.tcl``
then read the same -0.983 ns. The stage's log of the trial was overwritten
when make started the stage again for a change of its header comment, and
that run was stopped; the lines above were read from it before.

Sign-off (run AB)
-----------------

``signoff run signoff/lichen_fsb.toml --record`` on bde4eb3 with the
trial's database (started 03:51)::

   PASS  antenna      1 of 1 items passed, 148 s
   PASS  parasitics   3 of 3 items passed, 441 s
   FAIL  electrical   19 of 20 items passed, 443 s
           fail pending/*: nothing fails under the pending row lichen_fsb:electrical: remove the row
   OPEN  slack        35 of 36 items passed, 447 s
   PASS  routing      6 of 6 items passed, 954 s
   PASS  ir           2 of 2 items passed, 1151 s
   PASS  clocks       16 of 16 items passed, 1779 s
   PASS  lvs          12 of 12 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 4110 s
   SIGNOFF FAIL lichen_fsb (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The one failed item is the pending row that no longer has a miss under
it: no pin is over its capacitance limit (worst ``input37142/X`` 295.5 fF
against 300) or its slew limit (worst ``stall.sb.macro/A_DIN[0]``
0.5477 ns against 0.5952) at any corner. caefc9e takes the row out.
With the row out, ``signoff run --only electrical,slack`` on caefc9e with
its own ``--out``::

   PASS  electrical   19 of 19 items passed, 140 s
   OPEN  slack        35 of 36 items passed, 141 s

Routing, DRC (without metal density), LVS, antenna, IR drop (0.28%,
102.4 mW) and the clocks check (port skew 0.178 ns, clock-pin slew
145.9 ps at typical) pass, as do the checks of function and structure.
The ``--record`` rows are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - 
     - run Z (ab41824)
     - run AB (bde4eb3)
   * - setup, func, slow
     - -1.665 ns, 642 endpoints, TNS -368.7 ns
     - -0.983 ns, 469 endpoints (442 in ``arb``), TNS -290.9 ns
   * - worst path
     - ``arb.retire_q[0]`` to ``arb.grant_id[2]``, last 2 ns in two drive-1 cells
     - ``arb.kind_q[7]`` to ``arb.coherent_q[3]``, 27 logic cells and 16 buffers, none over 0.40 ns
   * - hold, worst (fast)
     - +0.028 ns
     - +0.027 ns
   * - electrical, slow
     - 16 capacitance pins (342.2 fF), 5 slew pins
     - pass
   * - hold buffers
     - 707, 0.73%
     - 707, 0.73%

The electrical class is closed, and its pending row is gone. The worst
path is now logic depth alone: the grant loop, whose eligibility,
round-robin pick, ID mux and table-entry enable must close in one cycle.

The project's checks pass on run AB (``make final-checks scan-shift
xcheck``): hold buffers 0.73%, nothing in the keep-out, clock arrivals
(``clk`` 0.186 ns and ``dram_clk`` 0.275 ns from the mean at slow), outline
(53.9%, 3,587,744 um2), the scan shift through all eight chains, and the
four-state simulation.

.. image:: 036_routed_loads.png
   :width: 480

The same step in the ECO
------------------------

Since 7b0e214 and 3b9c328, ``eco/loads.tcl`` makes the same list on the
frozen database under the updated rules, and ``eco/place.tcl`` strengthens
those drivers before its repair. On run Z's database (scripts of 3b9c328,
build folder of its own) it listed 593 nets, gave 372 drivers the next
drive and buffered 221, and the placement estimate after repair read
-1.307 ns against -1.609 ns. That run was stopped in its routing stage
when run AB's stage joined the chain, since the ECO that counts starts
from the final database that ``make`` builds. Record 037 is the ECO on run
AB's database.

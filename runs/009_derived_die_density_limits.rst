Derived die, density limits at the rows only, pins in the first pass
====================================================================

Run 007 left the placed RTL of c5a7e94 with 64,557 global-route overflow on
the die of the first synthesis, where the netlist started at 57.3%. We sized
the die from the netlist again (``doc/floorplan.rst``) and looked for the
cause of the overflow at placement. Every trial ran from the synthesized
netlist of c5a7e94 (``build/flow/synth.v``) in its own folder under
``build/f1`` at 4 threads, through ``place.tcl`` and ``congestion.tcl``.

Cause
-----

The density limits of global placement took more area than the placer could
spare. Over the channel and the south band they left 35% of the area free,
so the fixed area came to 1.21 mm2 of a 2.94 mm2 core even on the larger
die, and the placer gave up its target density of 0.70::

  [INFO GPL-0017] Fixed instances area:       1207094.918 um^2
  [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
  Automatically adjusting to uniform density 0.7900.
  [INFO GPL-0110] Timing-driven: new target density: 0.8459725

On the old die the same lines read 1,169,511 um2, 0.85 and 0.85. The bus
logic north of the wb row was therefore packed to 85%, and the overflow
gathered where that logic has the most wires per area. Of the 64,557, about
45,000 lay in one patch north of wb1 (x = 1,400 to 1,850 um, y = 800 to
1,200 um). That patch holds the arbiter's address compares: ten presented
addresses against ten registered copies and eight table lines, 180
comparators of 34 bits on shared inputs. Of the fan-in cone of the 90
``arb.line_equal_q`` and ``arb.grant_equal_q`` flip-flops (8,400 cells within
eight levels), five sixths lie in that patch.

Fix
---

The die now follows the netlist, and the limits over the channel and the
south band are gone. The limits of 40% over the row gaps and the end
channels of the wb row stay. The placer then keeps its target density::

  [INFO GPL-0017] Fixed instances area:       804978.518 um^2
  [INFO GPL-0019] Utilization:                    63.773 %
  [INFO GPL-0110] Timing-driven: new target density: 0.7478106

The DRAM-side logic then spreads into the south band, and both clocks meet
timing at placement. The compare patch stayed against the east edge,
between the c2 and c3 pins and the arbiter's other logic, where its wires
can leave on three sides only. The first pass of global placement had
skipped the pins (``-skip_io``), so nothing held the arbiter off that edge.
With the pins read in the first pass, as the floorplan leaves them on their
edges, the patch moved to the middle of the north band (x = 1,200 to
1,600 um, y = 1,100 to 1,400 um) and the overflow fell to 37,047.

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - overflow
     - clk WNS / TNS (ns)
     - dram_clk WNS / TNS (ns)
   * - run 007/008
     - die of the first synthesis
     - 20,646
     - 12,332
     - 21,073
     - 10,506
     - 64,557
     - -0.03 / -0.1
     - +0.18 / 0
   * - ``die``
     - derived die
     - 16,266
     - 11,065
     - 19,669
     - 9,087
     - 56,087
     - -0.18 / -0.4
     - +0.09 / 0
   * - ``open``
     - derived die, no limit over the channel and the south band
     - 13,743
     - 8,024
     - 19,745
     - 7,502
     - 49,014
     - +0.01 / 0
     - +0.51 / 0
   * - ``io`` (kept)
     - as ``open``, and pins read in the first pass
     - 9,364
     - 6,163
     - 14,085
     - 7,435
     - 37,047
     - +0.01 / 0
     - +0.26 / 0

Placed utilization is 65% in every trial (69% on the old die). In ``io``
the compare patch holds about 22,000 of the overflow, and the band from the
keep-out to the top of the wb row about 12,500. ``scripts/check_floorplan.tcl`` passed on the
placed database of ``io``, and failed on the same database with
``tests/cases/check_floorplan_outline.v`` as its netlist.

.. image:: 009_derived_die_density_limits.png
   :width: 480

Not checked
-----------

The overflow is still far above the target, so detailed routing was not
tried. The trials that were not kept are in record 010. There is no clock
tree yet, so hold was not judged. ``make ci-flow`` was not run on this
flow, since the trials ran the stages directly in their own folders.

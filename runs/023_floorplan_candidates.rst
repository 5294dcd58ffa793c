Run P and Q: two macro placements on the full netlist
=====================================================

Run 022 showed that the macro rows across the core were walls for every
north-south wire: 1,006 of its 4,214 global-route overflow lay over rb1 and
wb1, where the macros leave no track below Metal5. Two new macro placements
were built on the same frozen netlist (8a06a80) and the same outline, and
each was taken through placement, the clock tree and global routing with
the flow of 7d47b96 plus the changes named below. Both used the die that is
now derived from the netlist as it enters placement (3,587,744 um2, 53.9%),
eight threads less one, and the stock clock tree of ``cts.tcl``.

Candidate A (run P) stood the four 256x32 macros upright on the south edge
in two facing pairs, rb0 and rb1 with a 120 um channel between their pins,
then wb0 and wb1 with 140 um. wb2 lay in the southwest corner and sb in the
northwest corner. Its macro section, not kept:

.. code-block:: tcl

   set rb0_x [expr {$left + [snap_up [expr {$wb2_width + 80}] $site_width]}]
   set rb1_x [expr {$rb0_x + [snap_up $upright_width $site_width] + $rb_channel}]
   set wb0_x [expr {$rb1_x + [snap_up $upright_width $site_width] + [snap_up 80 $site_width]}]
   set wb1_x [expr {$wb0_x + [snap_up $upright_width $site_width] + $wb_channel}]
   place_macro -macro_name [$rb0 getName] -location [list $rb0_x $bottom] -orientation R90
   place_macro -macro_name [$rb1 getName] -location [list $rb1_x $bottom] -orientation MXR90
   place_macro -macro_name [$wb0 getName] -location [list $wb0_x $bottom] -orientation R90
   place_macro -macro_name [$wb1 getName] -location [list $wb1_x $bottom] -orientation MXR90

Candidate B (run Q) put every macro against a core edge with its pins
facing the core, as ``doc/floorplan.rst`` now describes. The pins were still
placed by ``place_pins`` inside edge regions, and the upright macros got the
Metal5 stripes along their supply bars that ``pdn.tcl`` now has.

.. list-table::
   :header-rows: 1

   * - figure
     - A, upright pairs
     - B, macros at the edges
   * - clk WNS / TNS after placement (ns)
     - +0.037 / 0
     - -0.039 / -0.09
   * - clk WNS after the tree (ns)
     - +0.012
     - -0.020
   * - clk spread at slow after the tree (ns)
     - 0.640
     - 0.508
   * - hold buffers after the tree
     - 656, 0.69%
     - 635, 0.67%
   * - global-route overflow after the tree (Metal2 / 3 / 4 / 5)
     - 14,689 (96 / 10,398 / 157 / 4,038)
     - 480 (29 / 111 / 55 / 285)
   * - clk WNS / TNS on global routes (ns)
     - -9.86 / -1,174.7
     - -2.02 / -703.4
   * - dram_clk WNS on global routes (ns)
     - -6.39
     - -0.45
   * - cell area (um2)
     - 1,490,714
     - 1,484,230

.. image:: 023_candidate_a_congestion.png
   :width: 480

.. image:: 023_candidate_b_congestion.png
   :width: 480

The pictures show the placement with every GCell that global routing left
over capacity in red. In A the overflow is horizontal and lies over the
upright macros and along the channel mouths: the east-west wires of the
south half (the sequencer to both pairs, wb2 and the DFI command pins, the
clusters' south ends) can cross a 137 um macro only on Metal5, and the
channels between the pairs fill with their own north-south data. The wires
that detour around the pairs took setup on both clocks to -6 ns and worse.
In B the macros are in nobody's way, and what overflow is left sits in the
arbiter's compare patch at the centre and at the west end of wb1, where the
ACE-Lite logic meets wb1's pins.

B was kept. The flow then got the fixed pin order, the stage gate before
detailed routing, repair on the global routes by default, and the rest of
the closure work (run R).

Not checked
-----------

Neither candidate was routed in detail, so pin access on the upright macros
is judged only by OpenROAD's pin access on run R. Both runs used the clock
tree of 7d47b96, not the trunk that the closure work puts in.

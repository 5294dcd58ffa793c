Density limits south of the wb row
==================================

This run placed the RTL of commit d133dab with the new power grid (record
001) and read its congestion by global route (``make congestion``).

Cause
-----

The committed placement spread the cells evenly at a target density of 0.60.
The wb-rb channel and the band south of the rb row then held as much bus
logic as any other part of the core, although only the SRAM-side registers,
the command FIFO, the sequencer and the DFI registers belong there. We
counted the nets that have pins on both sides of a macro row: 990 crossed
the wb row and 1,340 the rb row, where the floorplan plans for about 320
through the 418 um gap between the two macros. The macros block Metal1 to
Metal4, so a crossing that does not find room in the gap runs over a macro
with no vertical track, and global route counts one overflow in every gcell
it crosses. The congestion report placed 42,700 of its 50,600 overflow over
the two rows and the channel between them, and three quarters of it was
vertical.

Fix
---

Global placement gets blockages with a density limit: 35% over the channel
and over the south band west of the keep-out, 40% over the gaps between the
macros of each row. The placer fills the rest of a limited region with dummy
cells, so the logic moves north of the rows::

  [INFO GPL-0009] Dummy instances:                138472
  [INFO GPL-1004] Minimum Feasible Density        0.7300 (cell_area / free_area)
  [INFO GPL-0110] Timing-driven: new target density: 0.8264016

An earlier try with a 40% limit over the channel had failed in detailed
placement on ten DFI and drain flip-flops (DPL-0036), because the detailed
placer takes any blockage that is not soft for a hard one. The blockages are
now removed at the end of global placement, and detailed placement legalized
every cell (check_placement clean).

.. list-table::
   :header-rows: 1

   * - placement
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total overflow
     - wb row crossings
     - rb row crossings
     - utilization
   * - even spread (committed), new grid
     - 12,179
     - 4,667
     - 29,523
     - 8,537
     - 54,906
     - 990
     - 1,340
     - 64%
   * - density limits
     - 6,921
     - 4,745
     - 13,505
     - 7,365
     - 32,536
     - 852
     - 429
     - 65%

The crossings of the rb row fell to a third. Those of the wb row fell little,
because the channel still takes the wb and rb pins' own nets and the logic
in the gap. The overflow moved: the rows now carry 14,000 of it, mostly over
wb1 and rb1, and a new patch of 15,000 (8,000 horizontal, 6,700 vertical)
lies north of wb1 between x = 1,400 and 1,800 um, where the north band is
packed to about 72%. That patch holds 6,000 unnamed gates and few
flip-flops, which is combinational logic of the bus side.

.. image:: 002_placement_density.png
   :width: 480

Not checked
-----------

Global route was run with ``-allow_congestion``, so its overflow counts only
demand beyond capacity. No detailed routing was run. The density limits were
not tried at other values.

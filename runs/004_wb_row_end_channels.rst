Channels at the ends of the wb row
==================================

This run placed the RTL of commit d133dab with the flow of run B (records
002 and 003) and one floorplan change.

Cause
-----

In run B, 7,200 of the 29,150 overflow lay over the wb row, nearly all of it
vertical. Both wb macros stood flush with the core's west and east edges, so
the only way across the row was the 418 um gap between them. A net from the
bus logic to a wb pin, or to a channel register near the far end of a macro,
either ran up to 700 um along the channel to the gap or went straight over
the macro, where Metal2 and Metal4 are blocked. The global router took the
second way for most of them: the tiles over the outer ends of wb0 and wb1
carried 234 and 461 overflow each.

Fix
---

wb0 and wb1 move 80 um in from the core edges (wb0 at x = 100.4 um, wb1 ending
at 1,764.2 um). The gap between them keeps 258 um, above the 130 um that DR-9
asks for, and each end channel is above the 40 um minimum. The rb row stays
flush with the edges, because an opening at its east end would lead only
into the keep-out, which blocks Metal1 to Metal4. The end channels get the
same 40% density limit as the gaps, so they stay open for wiring. The
arrangement of the rows, their orientations and the channel are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - total overflow
     - over the wb row
     - over the rb row
     - north of wb1
   * - B, wb row flush with the edges
     - 6,941
     - 3,777
     - 13,272
     - 5,160
     - 29,150
     - 7,245
     - 2,742
     - 16,306
   * - C, end channels of 80 um
     - 7,544
     - 3,931
     - 12,008
     - 4,531
     - 28,014
     - 6,322
     - 1,804
     - 16,746

The tiles over the outer ends of the row fell to 4 and 11, so the router uses
the new channels. The middle of wb1 still carries most of the row's overflow,
because its pins there are 300 um from either opening. The larger part of
what is left, 16,700, is the patch north of wb1 (x from 1,400 to 1,800 um, y
from 800 to 1,100 um) that record 002 describes, and this change does not
touch it. After timing repair clk was at -3.01 / -5,223.2 ns, dram_clk at
+0.20 ns and reset recovery at +2.59 ns; cell area was 1,267,601 um2.

.. image:: 004_wb_row_end_channels.png
   :width: 480

Not checked
-----------

The end channels were tried at 80 um only. The floorplan description in the
documents still shows the wb row flush with the core edges.

Floorplan
=========

The die is fixed from the first synthesis of the full RTL and does not move
afterwards. This page derives it and gives the placement of the macros and
pins. ``flow/floorplan.tcl`` and ``flow/pins.tcl`` build it by query, and
``scripts/check_floorplan.tcl`` holds every placed database to it.

Size
----

The first synthesis gave 962,360 um2 of standard cells once ABC's buffers
were removed, with ``WB_LINES`` = 32. The six macros take 535,800 um2. At the
specification's 54% starting utilization the core is

.. code-block:: text

   (962,360 + 535,800) / 0.54 = 2,774,300 um2

and at an aspect of 1.2:1 it is 1,824.5 um wide and 1,519.6 um high. With
a margin of about 20 um for the pins, rounded to whole rows, the die is
1,864.8 x 1,564.9 um. The core is wider than the 1,540 um that DR-9 asks
for.

The first synthesis came out well above the plan's estimate (550,000 to
650,000 um2 of cells, about 31,000 cells). It had 11,437 flip-flops against
the 7,000 to 7,600 that the plan counted, and about 57,000 cells without
buffers. ``WB_LINES`` was then set to 16, the value of the allowed range
that comes nearest the planned size. The RTL of c5a7e94 holds 10,957
flip-flops and 59,039 cells without buffers at 16 lines, and the added
pipeline registers and comparators of the timing work raised the fixed
die's starting utilization to 57.3% (run 007). The die was not changed.

Macros
------

.. list-table::
   :header-rows: 1

   * - instance
     - place
     - orientation
     - reason
   * - ``sb``
     - northwest corner, flush with the core's top and left edges
     - R0, pins down toward the crossbar
     - the stall buffer is read and written by the crossbar at the centre
   * - ``wb0``, ``wb1``
     - one row, 80 um in from the west and east core edges, 258 um apart
     - R0, pins down into the channel
     - written from the bus side, drained from the channel
   * - ``rb0``, ``rb1``
     - one row 120 um below the wb row, 40 um above the keep-out, flush
       with the core edges
     - MX, pins up into the channel
     - written from the DFI side, read by the crossbar
   * - ``wb2``
     - southwest corner
     - MX, pins up
     - strobes and parity, drained beside the DFI registers

The channel between the wb and rb rows is 120 um high and holds the
SRAM-side registers, the command queue and the sequencer. No macro pin edge
faces the keep-out. The rows stop 5 um short of every macro.

The wb row stands 80 um in from both core edges, so nets between the bus
logic and the channel can pass at the ends of the row as well as through the
258 um gap in its middle, which is still above the 130 um of DR-9. With the
row flush with the edges, the global router took most of those nets over
the outer ends of the macros, where Metal2 and Metal4 are blocked (run 004).
The rb row stays flush, because an opening at its east end would lead only
into the keep-out. During global placement, blockages with a density limit
(35% over the channel and the band south of it, 40% over the row gaps and
end channels) keep bus logic out of them. They are removed before detailed
placement.

Keep-out and pins
-----------------

The eFuse keep-out is the southeast corner of the die, 466.2 um wide (a
quarter of the width) and 313.0 um high (a fifth of the height). It has a
hard placement blockage and routing obstructions on Metal1 to Metal4 and
Via1 to Via4, and the rows that run into it are cut at its edge, so their
Metal1 rails stop there too.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layers
   * - ``c0_*``, ``c1_*``
     - west, between the wb row and ``sb``
     - Metal3, Metal5
   * - ``c2_*``, ``c3_*``
     - east, above the wb row
     - Metal3, Metal5
   * - ``io_*``
     - north, east of ``sb``
     - Metal2, Metal4
   * - ``clk``, ``rst_n``, scan and test
     - north, at the east end
     - Metal2, Metal4
   * - ``dfi_*``
     - south, between ``wb2`` and the keep-out
     - Metal2, Metal4
   * - ``dram_clk``, ``dram_rst_n``
     - south, beside the keep-out
     - Metal2, Metal4

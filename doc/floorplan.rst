Floorplan
=========

The die is sized from the synthesized netlist each time the floorplan is
built, so it follows the RTL until the outline is frozen. This page derives
it and gives the placement of the macros and pins. ``flow/floorplan.tcl`` and
``flow/pins.tcl`` build it by query, and ``scripts/check_floorplan.tcl``
holds every placed database to it.

Size
----

The floorplan first removes ABC's buffers and gives each tie load its own
tie cell. The standard cells that are left, before scan replacement, plus
the six macros set the core at 54% starting utilization and an aspect of
1.2:1. The height is rounded to whole rows (3.78 um) and the width to whole
sites (0.48 um). A margin of 20.16 um at the sides and 22.68 um at top and
bottom holds the pins. For the RTL of c5a7e94:

.. code-block:: text

   cells 1,053,357 um2 + macros 535,768 um2 = 1,589,125 um2
   1,589,125 / 0.54 = 2,942,824 um2 = 1.2 h x h, so h = 1,566.0 um
   h rounded to 414 rows = 1,564.92 um, w = 1.2 h to 3,912 sites = 1,877.76 um
   core 2,938,544 um2, start 54.1%, die 1,918.08 x 1,610.28 um

The rounding moves the start by less than 0.1 point. ``check_floorplan.tcl``
counts the cells of the netlist without its buffers, which leaves out the
extra tie cells, so it reads about 0.3 point lower (53.8%) and allows 54%
plus or minus one point.

The macro rows set a lower bound on the core width (DR-9). The wb row is the
narrower of the two, since it stands 80 um in from each core edge, and its
gap must keep 130 um for the signals that cross it:

.. code-block:: text

   core width >= 702.83 + 703.20 (macros on the site grid) + 2 x 80.16 + 130 = 1,696.4 um

At the size above the wb gap is 311.4 um and the rb gap 471.7 um.
``floorplan.tcl`` stops with an error if a smaller netlist would take the
wb gap under 130 um. That happens below about 1.29 mm2 of cells and macros.

The first synthesis came out well above the plan's estimate (550,000 to
650,000 um2 of cells, about 31,000 cells), with 11,437 flip-flops against
the 7,000 to 7,600 that the plan counted. ``WB_LINES`` was then set to 16,
the value of the allowed range that comes nearest the planned size. The die
of that synthesis (1,864.8 x 1,564.9 um) was kept while the RTL grew, and the
RTL of c5a7e94 (10,957 flip-flops, 59,039 cells without buffers) started at
57.3% on it. Since run 009 the die is derived from the netlist as above.
The RTL of b06b3d6 (11,642 flip-flops) gives 1,140,701 um2 of cells, a core of
1,932.48 x 1,610.28 um (426 rows) at 53.9% and a die of 1,972.80 x 1,655.64
um.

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
     - one row, 80 um in from the west and east core edges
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
gap in its middle. With the row flush with the edges, the global router took
most of those nets over the outer ends of the macros, where Metal2 and
Metal4 are blocked (run 004). The rb row stays flush, because an opening at
its east end would lead only into the keep-out.

During global placement, blockages with a density limit of 40% over the gaps
of both rows and the end channels of the wb row keep those openings free for
the wires that cross the rows. They are removed before detailed placement.
The channel and the band south of the rb row had limits of 35% as well
until run 009. Those took about 400,000 um2 out of the placer's free area,
so the placer raised its target density from 0.70 to 0.76 (0.85 after the
timing-driven repair) and packed the bus logic north of the wb row. The overflow that this caused was larger than what the crossing
wires cost without them.

The placer takes a wire between two cells for a straight line, even across
a macro. In run 022, bus logic lay both in the channel east of the wb gap and
north of wb1, and cells in the 43 um between the keep-out and rb1 joined the
channel above rb1. Their global routes crossed wb1 and rb1 on Metal2 and
Metal4, where the macros leave no track (1,006 of 4,214 overflow). Two
changes keep cells off those paths. The rows between the keep-out and rb1
are cut at the keep-out's west edge like the rows beside it, and a 5%
limit over the channel east of the wb gap leaves it to the capture
registers that ``place.tcl`` moves to the pins of rb1 and wb1. On the
placement of run 022 this took the global-route overflow after the clock
tree from 4,214 to 1,641. None of it lies over rb1 and wb1 any more, but 177
lies across wb0 and rb0 on the vertical layers, where the channel's west
part now holds more logic, and the compare patch north of wb1 is left.

Keep-out and pins
-----------------

The eFuse keep-out is the southeast corner of the die, a quarter of its
width by a fifth of its height (479.5 x 322.1 um at the size above). It has a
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

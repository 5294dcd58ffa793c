Floorplan
=========

Every macro stands against a core edge with its pins facing the core, so no
logic lies behind a macro and the middle of the core, where the arbiter,
transaction table, snoop unit and crossbar sit, has no macro at all. The read
buffers lie on the south edge beside the DFI pins, the write buffers in the
north corners, and the two smaller macros stand upright on the west and east
edges. ``flow/floorplan.tcl`` builds it by query, ``flow/pins.tcl`` places
the pins from ``flow/pin_order.tsv``, and ``scripts/check_floorplan.tcl``
holds every placed database to it.

.. image:: ../runs/024_edge_floorplan_place.png
   :width: 480

Size
----

The outline is sized from the netlist as it enters global placement: after
ABC's buffers are removed, every tie load has its own tie cell and every
flip-flop is a scan flip-flop. Those cells, the clock gates among them, plus
the six macros set the core at 54% starting utilization and 1.2:1. The
height is rounded to whole rows (3.78 um) and the width to whole sites (0.48
um). A margin of 20.16 um at the sides and 22.68 um at top and bottom holds
the pins. For the frozen RTL:

.. code-block:: text

   cells 1,311,494 um2 (11,642 scan flip-flops) + macros 535,768 um2 = 1,847,262 um2
   1,847,262 / 0.54 = 3,420,856 um2 = 1.2 h x h, so h = 1,688.4 um
   h rounded to 447 rows = 1,689.66 um, w = 1.2 h to 4,224 sites = 2,027.52 um
   core 3,425,819 um2, start 53.9%, die 2,067.84 x 1,735.02 um = 3,587,744 um2

The die lies inside the specification's goal of 3,490,000 to 3,710,000 um2.
Until run 022 the die was sized before scan replacement, which left out the
180,000 um2 that the scan flip-flops add. That netlist entered placement at
59.4% on a 3.27 mm2 die. ``scripts/check_final.tcl`` (part ``outline``) and
``scripts/check_floorplan.tcl`` count the same way, on the floorplan
database, and ``tests/cases/outline_cases.sh`` shows the part failing on the
die of run 022.

Macros
------

.. list-table::
   :header-rows: 1

   * - instance
     - place (um)
     - orientation
     - pins face
     - use
   * - ``rb0``
     - south edge, x 20.2 to 723.1
     - MX
     - north
     - read buffer [31:0], DRAM side written from the DFI, bus side read
       into the crossbar
   * - ``rb1``
     - south edge, x 843.0 to 1,545.8, 5 um from the keep-out
     - MX
     - north
     - read buffer [63:32]
   * - ``wb0``
     - northwest corner, x 20.2 to 723.1
     - R0
     - south
     - write buffer [31:0], written from the crossbar, drained to the DFI
   * - ``wb1``
     - northeast corner, x 1,344.6 to 2,047.4
     - R0
     - south
     - write buffer [63:32]
   * - ``sb``
     - west edge, y 207.9 to 992.4, upright, 48 um above ``rb0``
     - R90
     - east
     - stall buffer, written and read by the crossbar
   * - ``wb2``
     - east edge on the keep-out, y 352.0 to 772.0, upright
     - MXR90
     - west
     - write strobes and parity, beside the c2 and c3 ports

Every SRAM output drives one scan flip-flop, which ``place.tcl`` puts 7.56 um
in front of the pin, and every macro input gets an antenna diode 3.78 um in
front of it (``route.tcl``). The rows stop 5 um short of every macro.

Over a macro only Metal5 is free for signals. When the 256x32 macros lay in
two rows across the core (up to run 022), every north-south net between the
bus logic and the channel between the rows had to pass a 311 um or a 472 um
gap, and the placer joined cells straight across the macros, so 1,006 of
4,214 overflow lay over rb1 and wb1, where there is no track at all. Against
the edges the macros are in nobody's way: only the pins of the ports whose
edge they share have to pass them, and the pins are placed in the gaps.

Two placements were judged on the full netlist at global routing after the
clock tree (runs P and Q, ``runs/023_floorplan_candidates.rst``): the four
256x32 macros upright on the south edge in two facing pairs with channels
between them, and this one. The upright pairs left 14,689 overflow, 10,398
of it on Metal3, because every east-west wire of the south half had to cross
the pairs on Metal5. This floorplan left 480, and its setup after the tree
was -0.02 ns against +0.01 ns.

Gaps and channels
-----------------

The gaps are sized from the nets that pass them. Metal2 and Metal4 run
north-south at 0.48 um, Metal3 and Metal5 east-west at 0.42 um. The power
grid has no Metal5 straps over the rows, and each TopMetal1 strap (a VDD or
VSS strap every 15.84 um) takes one Metal2 and one Metal4 track for its via
stacks. Metal2 is also the cells' pin layer, so half of it is counted as
taken wherever there are rows.

.. list-table::
   :header-rows: 1

   * - gap
     - width (um)
     - nets through it
     - tracks needed
     - tracks supplied
     - use
   * - DFI gap between ``rb0`` and ``rb1``
     - 119.9
     - 161 DFI pins, ``dram_clk``, ``dram_rst_n``, north to the DFI
       registers
     - 163 on Metal2 and Metal4
     - 2 x 249, less 2 x 7 under seven straps, less half of Metal2: 359
     - 45%
   * - ACE-Lite gap between ``wb0`` and ``wb1``
     - 621.8
     - 276 ``io_`` pins, 4 clock and reset pins, 16 scan pins
     - 296 on Metal2 and Metal4
     - 2 x 1,295, less 2 x 38 under 38 straps, less half of Metal2: 1,866
     - 16%
   * - west edge between ``sb`` and ``wb0``
     - 583.0
     - 766 ``c0_`` and ``c1_`` pins, east to the port logic
     - 766 on Metal3 and Metal5
     - 2 x 1,388: 2,776
     - 28%
   * - east edge between ``wb2`` and ``wb1``
     - 803.4
     - 766 ``c2_`` and ``c3_`` pins
     - 766 on Metal3 and Metal5
     - 2 x 1,913: 3,826
     - 20%
   * - slot between ``rb0`` and ``sb``
     - 48.3
     - the 68 pins of ``rb0`` under ``sb``, 27 of them driven or
       captured, the rest tied
     - 27 on Metal3 and Metal5, the ties stay in the slot
     - 2 x 115, less the Metal5 stripes of the two macro grids: about 190
     - 14%

The cluster pins use 563 um of their edge, between ``sb`` and ``wb0`` on the
west and at the same height on the east, so that c0 faces c2 and c1 faces c3
and the snoop fanout sees equal wire to both edges. The pin order needs 160.4
um per cluster at one pin per track on alternating layers, and the DFI needs
76 um, so both spans have room to spare.

Keep-out and pins
-----------------

The eFuse keep-out is the southeast corner of the die, a quarter of its
width by a fifth of its height (516.96 x 347.00 um). It has a hard placement
blockage and routing obstructions on Metal1 to Metal4 and Via1 to Via4, and
the rows that run into it are cut at its edge, so their Metal1 rails stop
there too. No macro's pin edge faces it.

The pins are placed by ``flow/pins.tcl`` in the order of
``flow/pin_order.tsv``, which ``flow/pin_order.py`` generates from the port
list. The table is the pin order handed to the chip (port, edge, span,
layer, order), and the placement is the same in every run, so the ECO never
moves a pin. Each span gets its pins spread evenly over its tracks, on
alternating layers. Within a cluster the channels run AR, AW, W, B, R, AC,
CR, CD, RACK and WACK from south to north, each with its handshake first and
its payload in bit order, and all four clusters use the same order.

.. list-table::
   :header-rows: 1

   * - span
     - ports
     - edge, place
     - layers
   * - ``c0``, ``c1``
     - ``c0_*`` above ``c1_*``
     - west, between ``sb`` and ``wb0``
     - Metal3, Metal5
   * - ``c2``, ``c3``
     - ``c2_*`` above ``c3_*``
     - east, at the height of ``c0`` and ``c1``
     - Metal3, Metal5
   * - ``io``
     - ``io_*``
     - north, from ``wb0`` to the middle of the gap
     - Metal2, Metal4
   * - ``control``
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - north, middle of the gap between ``wb0`` and ``wb1``
     - Metal2, Metal4
   * - ``scan``
     - ``scan_in*``, ``scan_out*``
     - north, east of ``control``
     - Metal2, Metal4
   * - ``dfi_read``, ``dfi_command``, ``dram``, ``dfi_write``
     - read data and its enables, commands, ``dram_clk`` and
       ``dram_rst_n``, write data with each byte's mask
     - south, in the gap between ``rb0`` and ``rb1``, west to east
     - Metal2, Metal4

Power grid
----------

The Metal1 rails of the standard cells are tied straight to vertical
TopMetal1 straps, which are the block's supply pins. Each crossing of a rail
with a strap of the same net holds a stack with one cut on each level, Via1
to TopVia1. The core has no Metal5 straps. Metal5 carries supply only over
the macros, in the macro grids, and TopMetal2 is left to the chip.
``flow/pdn.tcl`` builds the grid.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of one net (um)
   * - Metal1
     - followpin rails
     - 0.44
     - 7.56
   * - TopMetal1
     - straps and block pins, VDD 7.68 um in from the west core edge, VSS
       15.84 um further
     - 2.2
     - 31.68
   * - Metal5
     - macro grids only, across the supply bars of a flat macro and along
       those of an upright one
     - 2.0
     - 20.16 flat, 17.68 or 11.24 upright

Limit and load
~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each rail. The sign-off ir
check runs at the typical corner (1.20 V, so 36 mV), feeds each net over its
TopMetal1 pins and takes the resistances of the tech LEF. We size the grid
for 3% of the slow supply, 32.4 mV, which covers the check.

Run 022 measured 105.0 mW. The macros draw 5.3 mW of it (1.17 mW for each
256x32, 0.61 mW for wb2 and 0.08 mW for sb), so the cells take 99.7 mW, or
83.1 mA at 1.20 V. Spread over the 2.69 mm2 of rows this is 31 nA/um2. The
power map of run 022 is far from even, because the flip-flop banks draw most
of it. Its densest 37.8 um square reaches 216 nA/um2, about seven times the
mean, and we size the stacks for 220 nA/um2. Each macro takes at most 1.0 mA
through its macro grid.

The tech LEF carries the maximum values of the SG13G2 process
specification. The current limits are the
specification's, for 11 years at 105 C.

.. list-table::
   :header-rows: 1

   * - layer
     - tech LEF
     - process typical
     - current limit
   * - Metal1
     - 0.135 ohm/sq
     - 0.110 ohm/sq
     - 1 mA/um
   * - Metal2 to Metal5
     - 0.103 ohm/sq
     - 0.088 ohm/sq
     - 2 mA/um
   * - TopMetal1
     - 0.021 ohm/sq
     - 0.018 ohm/sq
     - 15 mA/um
   * - Via1 to Via4
     - 20 ohm/cut
     - 9 ohm/cut
     - 0.4 mA/cut
   * - TopVia1
     - 4 ohm/cut
     - 2.2 ohm/cut
     - 1.4 mA/cut

Derivation
~~~~~~~~~~

A rail feeds the two rows beside it, 7.56 um of height. At the mean density
it carries j = 0.23 uA per um of length, and 1.66 uA/um at 220 nA/um2. A
0.44 um rail has r = 0.307 ohm/um. Between two stacks P apart it drops
j r P\ :sup:`2`/8, and past the last stack, on an end of length L, it drops
j r L\ :sup:`2`/2.

The grid of run 022 centred a Metal5 strap on every eighth rail of its net.
Over such a rail pdngen stops the TopMetal1 stack at Metal5, and the strap
reaches the rail through one five-cut array for the whole overlap, so the
rail is fed at a single point. On the placement with upright macros, the
rail at y = 956.34 um is 2,027.5 um long, and its one array at
x = 1,033.6 um carries 1.17 mA. Fed at its middle (L = 1,014 um), such a rail
drops 37 mV at the mean density alone, more than the whole budget, and the
worst points were its ends at the west and east core edges.

Metal5 runs parallel to the rails, so a Metal5 strap can feed only the rail
under it, and only through vias along the overlap. pdngen draws one array per
overlap, either the length of the rail, which walls off Metal2 to Metal4, or
a capped one at a single point. Neither gives more than the stacks at the
TopMetal1 crossings, and each 1.6 um strap took about five Metal5 tracks
from the east-west signals. The core therefore has no Metal5 straps, as in
the reference grid of the kit's platform, which ties Metal1 straight to
TopMetal1.

The strap pitch follows from the rule that each rail is fed from two sides.
Every row segment must then see two straps of each net, so 2P + 2.2 um must
not exceed the narrowest segment. With upright macros the narrowest are
69.6 um (wb2 to rb0) and 70.1 um (rb1 to wb0), and with the macros on the die
edges 109.4 um, so P must stay under 33.7 um. We take 31.68 um, which is 66
Metal2 tracks. The straps of the two nets alternate 15.84 um apart and are
centred on Metal2 tracks. The core (2,027.52 um) is 64 pitches wide, and
the first and last straps stand 7.68 um and 8.16 um in from its edges. No
rail end then lies more than one pitch from its last stack. The rails cut at
the keep-out are segments like any other and get their stacks west of it.
``pdn.tcl`` stops with an error when a rail gets fewer than two stacks of its
net. At the old pitch of 75.6 um it
would stop on 207 VDD rails with upright macros, in the rb channel, between
rb1 and wb0 and beside wb2.

TopMetal1 keeps its width of 2.2 um, which holds the chip's TopVia2 (0.9 um
cut with 0.5 um of enclosure) as well as the 0.42 um enclosure of TopVia1.
Sign-off takes the whole strap as the source. In the chip a strap carries
1.7 mA at the mean density, and fed from its two ends only it would add
3.4 mV, so the chip may tie it to TopMetal2 wherever it suits.

A stack with one cut per level has 4 x 20 + 4 = 84 ohm. It serves 7.56 x
31.68 um of rows, which draw 7.4 uA at the mean density and 52.7 uA at
220 nA/um2, so it drops 0.6 mV and 4.4 mV. Both currents are far below the
0.4 mA that one cut may carry. A single cut centred on a track takes one
Metal2 and one Metal4 track, because pdngen lays its min-area patches along
the track. Two cuts would take three tracks, and the five-cut stacks of the
old grid took five. Every level therefore gets one cut.

.. list-table::
   :header-rows: 1

   * - part of the drop
     - at 31 nA/um2 (mV)
     - at 220 nA/um2 (mV)
   * - stack, one cut per level
     - 0.6
     - 4.4
   * - Metal1 between stacks (P = 31.68 um)
     - 0.01
     - 0.06
   * - Metal1 past the last stack (L = 31.68 um)
     - 0.04
     - 0.26
   * - total, against 32.4 mV
     - 0.7
     - 4.7

Estimate
~~~~~~~~

We checked the grid with ``analyze_power_grid`` on the placed databases of
both macro placements. Their supply wires and pins were removed, and the old
grid and then ``pdn.tcl`` built them again on the same placement. Each cell
got its typical-corner power for an activity of 0.1 on every net, scaled so
that the cells total 99.7 mW, and each macro its figure from run 022, 105.0 mW
in all. The resistances are those of the tech LEF, and each net is fed over
its TopMetal1 pins, as in sign-off. The placed databases have no clock tree
yet, so its share of the power is spread over the cells.

.. list-table::
   :header-rows: 1

   * - macros
     - net
     - old grid, worst drop
     - new grid, worst drop
   * - upright pairs
     - VDD
     - 79.0 mV (6.59%), east core edge at (2,046.8, 956.5)
     - 3.03 mV (0.25%), between rb1 and wb0 at (929.8, 314.2)
   * - upright pairs
     - VSS
     - 70.9 mV (5.91%), west core edge at (21.1, 786.5)
     - 2.96 mV (0.25%), rb channel at (764.6, 325.4)
   * - on the die edges
     - VDD
     - 83.4 mV (6.95%), east core edge at (2,046.8, 1,258.9)
     - 3.21 mV (0.27%), gap between rb0 and rb1 at (737.7, 95.0)
   * - on the die edges
     - VSS
     - 68.8 mV (5.73%), east core edge at (2,046.8, 1,149.3)
     - 2.50 mV (0.21%), west of the centre at (537.6, 770.8)

Three of the four worst points now lie in the narrow strips between macros,
where dense flip-flop banks sit on rails with two or three stacks. No stack
carries more than 38 uA and no rail segment more than 80 uA.

The table gives the share of track length that supply shapes take, with
their spacing, for the old and the new grid. The last row counts the
vertical tracks that pass through stacks in the rows of cells.

.. list-table::
   :header-rows: 1

   * - layer and area
     - old grid
     - new grid
   * - Metal5 over the rows of cells
     - 7.9% (upright), 8.0% (edges)
     - 1.2%, 1.2%
   * - Metal5 over the macros
     - 24.9%, 30.5%
     - 25.0%, 30.4%
   * - Metal5 over the core without the keep-out
     - 10.7%, 11.6%
     - 5.1%, 6.0%
   * - Metal2 and Metal4 tracks through stacks
     - 317 and 300 of 4,224 (7.5%, 7.1%)
     - 128 of 4,224 (3.0%)

The Metal5 that is left over the rows is the TopVia1 pad of each stack,
0.62 um square. It cuts the Metal5 track above the rail and its two
neighbours for about a micron at every crossing.

On both floorplans the shapes of the grid alone pass the kit's KLayout deck,
run without the density and front-end rules.

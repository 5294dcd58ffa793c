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
the pins. For the RTL of b10b562, as floorplanned in run AC with the scripts
of 214a744:

.. code-block:: text

   cells 1,298,301 um2 (11,693 scan flip-flops) + macros 535,768 um2 = 1,834,069 um2
   1,834,069 / 0.54 = 3,396,424 um2 = 1.2 h x h, so h = 1,682.4 um
   h rounded to 445 rows = 1,682.10 um, w = 1.2 h to 4,205 sites = 2,018.40 um
   core 3,395,151 um2, start 54.0%, die 2,058.72 x 1,727.46 um = 3,556,356 um2

The die lies inside the specification's goal of 3,490,000 to 3,710,000 um2.
Until run 022 the die was sized before scan replacement, which left out the
180,000 um2 that the scan flip-flops add. That netlist entered placement at
59.4% on a 3.27 mm2 die. ``scripts/check_final.tcl`` (part ``outline``) and
``scripts/check_floorplan.tcl`` count the same way, on the floorplan
database, and ``tests/cases/outline_cases.sh`` shows the part failing on the
die of run 022.

Macros
------

The places are those of the floorplan of run AC.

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
     - south edge, x 836.2 to 1,539.1, 5 um from the keep-out
     - MX
     - north
     - read buffer [63:32]
   * - ``wb0``
     - northwest corner, x 20.2 to 723.1
     - R0
     - south
     - write buffer [31:0], written from the crossbar, drained to the DFI
   * - ``wb1``
     - northeast corner, x 1,335.4 to 2,038.3
     - R0
     - south
     - write buffer [63:32]
   * - ``sb``
     - west edge, y 207.9 to 992.4, upright, 48 um above ``rb0``
     - R90
     - east
     - stall buffer, written and read by the crossbar
   * - ``wb2``
     - east edge on the keep-out, y 350.5 to 770.4, upright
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

The gaps are sized from the nets that pass them, and the widths below are
those of run AC. Metal2 and Metal4 run north-south at 0.48 um, Metal3 and
Metal5 east-west at 0.42 um. The power grid has no Metal5 straps over the
rows, and each TopMetal1 strap (a VDD or VSS strap every 15.84 um) takes one
Metal2 and one Metal4 track for its via stacks. Metal2 is also the cells' pin
layer, so half of it is counted as taken wherever there are rows.

.. list-table::
   :header-rows: 1

   * - gap
     - width (um)
     - nets through it
     - tracks needed
     - tracks supplied
     - use
   * - DFI gap between ``rb0`` and ``rb1``
     - 113.2
     - 161 DFI pins, ``dram_clk``, ``dram_rst_n``, north to the DFI
       registers
     - 163 on Metal2 and Metal4
     - 2 x 235, less 2 x 6 under six straps, less half of Metal2: 340
     - 48%
   * - ACE-Lite gap between ``wb0`` and ``wb1``
     - 612.4
     - 276 ``io_`` pins, 4 clock and reset pins, 16 scan pins
     - 296 on Metal2 and Metal4
     - 2 x 1,275, less 2 x 38 under 38 straps, less half of Metal2: 1,836
     - 16%
   * - west edge between ``sb`` and ``wb0``
     - 575.4
     - 766 ``c0_`` and ``c1_`` pins, east to the port logic
     - 766 on Metal3 and Metal5
     - 2 x 1,370: 2,740
     - 28%
   * - east edge between ``wb2`` and ``wb1``
     - 797.4
     - 766 ``c2_`` and ``c3_`` pins
     - 766 on Metal3 and Metal5
     - 2 x 1,898: 3,796
     - 20%
   * - slot between ``rb0`` and ``sb``
     - 48.3
     - the 68 pins of ``rb0`` under ``sb``, 27 of them driven or
       captured, the rest tied
     - 27 on Metal3 and Metal5, the ties stay in the slot
     - 2 x 115, less the Metal5 stripes of the two macro grids: about 190
     - 14%

The cluster pins use 555 um of their edge, between ``sb`` and ``wb0`` on the
west and at the same height on the east, so that c0 faces c2 and c1 faces c3
and the snoop fanout sees equal wire to both edges. The pin order needs 160.4
um per cluster at one pin per track on alternating layers, and the DFI needs
76 um, so both spans have room to spare.

Keep-out and pins
-----------------

The eFuse keep-out is the southeast corner of the die, a quarter of its
width by a fifth of its height (514.68 x 345.49 um). It has a hard placement
blockage and routing obstructions on Metal1 to Metal4 and Via1 to Via4, and
the rows that run into it are cut at its edge, so their Metal1 rails stop
there too. No macro's pin edge faces it.

The pins are placed by ``flow/pins.tcl`` in the order of
``flow/pin_order.tsv``, which ``flow/pin_order.py`` generates from the port
list. The table is the pin order handed to the chip (port, edge, span,
layer, order). The order is the same in every run, the places follow the
macros, and the ECO never moves a pin. Each span gets its pins spread evenly
over its tracks, on alternating layers. Within a cluster the channels run
AR, AW, W, B, R, AC, CR, CD, RACK and WACK from south to north, each with its
handshake first and its payload in bit order, and all four clusters use the
same order.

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
     - south, in the gap between ``rb0`` and ``rb1``, west to east, the
       read and write spans sharing the spare room in proportion to their
       pins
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
edges 102.7 um (the DFI gap of run AC), so P must stay under 33.7 um. We
take 31.68 um, which is 66 Metal2 tracks. The straps of the two nets
alternate 15.84 um apart and are centred on Metal2 tracks. The core of run
AC (2,018.40 um) is 63.7 pitches wide and holds 64 VDD and 63 VSS straps,
and the first and last straps stand 7.68 um and 14.88 um in from its edges.
No rail end then lies more than one pitch from its last stack. The rails cut at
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
Clock trees
-----------

Each clock gets a tree that we build upward from its sinks. The flip-flops
are cut into small regions, TritonCTS gives each region its leaf buffers,
and our own trunk of ``sg13g2_buf_16`` joins the regions level by level, up
to a centre buffer in the middle of the sinks and a root buffer at the clock
pin. Every sink sees the same number of cells from its pin, and the fanout
limit of 8 holds on every net. The trunk nets carry a non-default rule and
are held to Metal4 and Metal5 in global and detailed routing. The figures
below come from the placement of run Q.

Sinks
~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - flip-flops on the port
     - flip-flops behind clock gates
     - SRAM clock pins
   * - ``clk``
     - 9,768
     - 1,072 behind 52 gates (16 of 4, 16 of 20, 8 of 23, 8 of 25 and 4 of 76)
     - 6
   * - ``dram_clk``
     - 802
     - none
     - 5

Regions and leaves
~~~~~~~~~~~~~~~~~~

The flip-flops of each port net are halved by count, across the longer side
of their spread, until a region holds at most 48 of them within 200 um. That
gives 279 regions for ``clk`` (35 flip-flops on average) and 64 for
``dram_clk``. Each region gets a net of its own with a stand-in driver, and
``clock_tree_synthesis -clk_nets`` builds the leaves on those nets and on the
52 gated nets, with clusters of at most 8 sinks. For a region of this size
TritonCTS puts one root buffer over at most eight leaf buffers. It gives all
of them the root buffer's master, so we size the leaf buffers down to
``sg13g2_buf_4`` afterwards. The stand-in driver is then removed, and the
input of the root buffer becomes the point where the region joins the trunk.

A leaf drives 5 flip-flops on average (7 at most) over 56 um of wire. Where
TritonCTS gave a root buffer more than eight loads, which happens on the four
gated nets of 76 flip-flops, a level of ``sg13g2_buf_8`` is put under it.

Trunk
~~~~~

Each subtree has a height, the number of cells from its entry point down to
its sinks. A region has height 2 (root buffer and leaf), a gate of 4 to 25
flip-flops has height 3 (gate, root buffer, leaf) and a gate of 76 has height
4. A region too small for a root buffer of its own keeps its driver and gets
one buffer in front of it, beside it. The trunk is then built from the lowest
height upward. At each level the items of that height are split evenly into
groups of at most 8, across the longer side of their spread, and each group
gets an ``sg13g2_buf_16`` at its centre of gravity. A taller subtree simply
waits for the level that matches it, so a gate joins the trunk one level
nearer the root than a region does. When eight items or fewer are left, the
centre buffer takes them, and the root buffer at the clock pin drives the
centre buffer. For ``clk`` this comes out as follows.

.. list-table::
   :header-rows: 1

   * - level
     - items
     - buffers
     - fanout
     - net length, mean and longest (um)
   * - 2
     - 276 regions
     - 35
     - 7 to 8
     - 438, 699
   * - 3
     - 35 trunk buffers, 48 gates and 3 regions with a split level
     - 11
     - 7 to 8
     - 673, 1,342
   * - 4
     - 11 trunk buffers and 4 gates
     - 2
     - 7 to 8
     - 1,354, 1,378
   * - centre
     - 2 trunk buffers
     - 1, at (1,084, 775) um
     - 2
     - 1,182
   * - root
     - centre buffer
     - 1, at the pin (1,039, 1,708) um
     - 1
     - 972

Every ``clk`` flip-flop is seven cells from the pin, and every ``dram_clk``
flip-flop five (root, centre, one trunk level of 8 buffers over 64 regions,
region root and leaf). The ``dram_clk`` centre net is the longest net of both
trees at 2,448 um, because 64 flip-flops of that clock sit along the north
edge, at the DRAM-side ports of wb0 and wb1, far from the DFI.

Each SRAM clock pin gets a leaf buffer of its own beside the pin, on the root
net of the nearest region of its clock, so it sees the same cells as the
flip-flops that feed and capture it. The nearest root buffer lies 21 to 395 um
away. A region root that has no room left gets a level more, and its subtree
joins the trunk one level higher. A gated subtree never takes an SRAM pin.

Buffers
~~~~~~~

The kit has no dedicated clock buffers, only ``sg13g2_buf_*`` and
``sg13g2_inv_*``. We use three sizes (slow corner).

.. list-table::
   :header-rows: 1

   * - cell
     - input capacitance (fF)
     - largest load (pF)
     - area (um2)
     - used for
   * - ``sg13g2_buf_4``
     - 3.5
     - 1.2
     - 14.5
     - leaves, SRAM leaves, padding
   * - ``sg13g2_buf_8``
     - 8.0
     - 2.4
     - 23.6
     - region roots, split levels
   * - ``sg13g2_buf_16``
     - 15.9
     - 4.8
     - 45.4
     - trunk, centre, root

A leaf load is at most 8 flip-flop clock pins of 2.6 fF and about 60 um of
wire, so ``sg13g2_buf_4`` holds the clock-pin slew well under 150 ps at the
typical corner. A trunk buffer drives 8 inputs of 15.9 fF and up to 1.4 mm of
wire. With ``sg13g2_buf_8`` leaves the ``clk`` spread on the global routes
was 0.05 ns smaller, for 22,000 um2 more area, so we kept ``sg13g2_buf_4``.

Non-default rule and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 60 trunk nets (50 of ``clk``, 10 of ``dram_clk``, centre and root nets
included) carry the rule ``clock_trunk``, twice the default width and spacing
on Metal4 and Metal5 (0.40 um wide, 0.42 um apart). The detailed routes keep
that width, with a few microns of Metal3 at the pins.

The layer matters more than the width. With the platform's layer RC a 2 mm
trunk net on the rule has about 0.65 kOhm (Metal4 or Metal5 at half their
0.63 to 0.68 Ohm/um) and about 0.26 pF of wire, and it drives 8 loads of
16 fF, which gives about 0.17 ns at its far end. The same net on Metal2 or
Metal3 at the default width has 3 to 5 kOhm and takes 0.8 to 1.3 ns. That is
why ``route.tcl`` and ``detail_route.tcl`` keep all clock nets on Metal4 and
Metal5, with via stacks down to the pins.

Note that ``estimate_parasitics -placement`` charges every clock net with the
signal wire RC (2.1 Ohm/um). It ignores ``set_wire_rc -clock`` for these nets,
so the figures after the tree show the long trunk nets slower and the spread
two to four times larger than the routed trees have.

Clock routing
~~~~~~~~~~~~~

We also tried routing the clock nets before the signals, in a trial stage
between the clock tree and ``route.tcl`` that global-routed the clock nets
alone on Metal4 and Metal5, routed them in detail and extracted them. What
the later stages do with such wires, on a small design and on this
placement:

- ``global_route`` skips a net that already has wires and takes the tracks
  of those wires out of its capacity, so the signals route around the clock.
- ``detailed_route`` starts from the existing wires and changes them only
  locally (total clock wire 4% shorter, no net more than 8 um longer). A
  ``FIXED`` wire type does not stop it.
- A pin that moves after the clock routing is not reconnected, and
  ``detailed_route`` reports no violation for the open, so every clock net
  whose pins move in a later legalization must lose its wires.
- ``detailed_placement`` turns every cell back to the orientation of its
  row, which undoes ``optimize_mirroring``, and on this placement it broke
  2,551 of the 2,986 routed clock nets until the stage legalized once before
  it routed.
- ``estimate_parasitics -global_routing`` gives a net that has wires but no
  global route no wire at all, and ``read_spef`` drops every estimated net,
  even with ``-increment``. The repair on the global routes would then work
  on clock arrivals 0.4 ns early.

Holding the clock nets to Metal4 and Metal5 in ``route.tcl`` gives nearly
the same clock figures (table below) without any of this, and costs no
overflow, while routing them first cost 90 (578 against 488). The flow
therefore holds the layers and routes the clock nets with the signals.

Results
~~~~~~~

We ran the committed ``cts.tcl`` (stock TritonCTS) and the new one on one
copy of the candidate B placement, each at 4 threads. The figures after the
tree are the stage's own, on the placement estimate. Port registers are the
flip-flops that a ``c*_``, ``io_`` or ``dfi_`` input reaches or that reach
such an output, and their distance to the mean uses the sign-off's latency,
midway between early and late at each corner. Slew is the worst clock-pin
slew over all flip-flops at the typical corner.

.. list-table:: After the clock tree and repair (placement estimate)
   :header-rows: 1

   * - figure
     - stock tree
     - new tree
   * - ``clk`` insertion at slow, mean (ns)
     - 2.79 to 3.30, 3.18
     - 1.72 to 2.35, 2.05
   * - ``clk`` spread at slow / fast (ns)
     - 0.51 / 0.21
     - 0.63 / 0.42
   * - ``dram_clk`` insertion at slow, mean (ns)
     - 2.41 to 3.11, 2.69
     - 1.55 to 2.41, 1.72
   * - ``dram_clk`` spread at slow / fast (ns)
     - 0.71 / 0.40
     - 0.86 / 0.63
   * - port registers from the mean, ``clk``, slow / fast / typical (ns)
     - 0.14 / 0.08 / 0.09
     - 0.16 / 0.14 / 0.15
   * - port registers from the mean, ``dram_clk`` (ns)
     - 0.27 / 0.13 / 0.17
     - 0.09 / 0.05 / 0.06
   * - clock-pin slew at typical
     - 384 ps, 5 pins over 150 ps
     - 125 ps, none over
   * - clock buffers, area
     - 2,322, 49,651 um2
     - 2,932, 48,065 um2
   * - setup WNS at slow, ``clk`` / ``dram_clk`` (ns)
     - -0.020 / +0.063
     - -0.029 / +0.325
   * - hold WNS of ``clk`` at slow / fast (ns)
     - +0.026 / +0.020
     - +0.029 / +0.028
   * - hold buffers
     - 635, 0.67% of cell area
     - 703, 0.74%
   * - stage time
     - 484 s
     - 305 s

On the placement estimate the new tree looks wider than the stock one,
because the estimate puts the signal RC on the trunk (see above). Routed
alone on Metal4 and Metal5 and timed on the global routes, the two trees
compare as follows. Stock ``clk`` spreads 0.61 / 0.23 ns at slow / fast, new
0.33 / 0.15 ns. For ``dram_clk`` the figures are 0.76 / 0.41 ns and 0.20 /
0.12 ns.

The global route uses ``route.tcl`` up to its timing on the global routes,
without its repair. The first two columns keep ``route.tcl`` as it is, with
the clock nets on Metal2 to Metal5 among the signals. The third holds the
clock nets to Metal4 and Metal5 in the same run. The last one routes the
clocks first in the trial stage and takes the clock figures from its
extraction.

.. list-table:: Global route
   :header-rows: 1

   * - figure
     - stock tree
     - new tree
     - new tree, clocks on Metal4 and Metal5
     - new tree, clocks routed first
   * - overflow
     - 480
     - 488
     - 482
     - 578
   * - ``clk`` insertion at slow (ns)
     - 3.09 to 4.02
     - 1.99 to 2.61
     - 1.43 to 1.76
     - 1.29 to 1.55
   * - ``clk`` spread at slow / fast (ns)
     - 0.93 / 0.46
     - 0.62 / 0.40
     - 0.33 / 0.15
     - 0.26 / 0.13
   * - ``dram_clk`` insertion at slow (ns)
     - 2.43 to 3.11
     - 1.65 to 2.62
     - 1.19 to 1.44
     - 1.08 to 1.27
   * - ``dram_clk`` spread at slow / fast (ns)
     - 0.68 / 0.32
     - 0.97 / 0.72
     - 0.25 / 0.16
     - 0.19 / 0.14
   * - port registers from the mean, ``clk``, slow / fast / typical (ns)
     - 0.13 / 0.08 / 0.09
     - 0.24 / 0.18 / 0.20
     - 0.10 / 0.06 / 0.07
     - 0.06 / 0.04 / 0.04
   * - port registers from the mean, ``dram_clk`` (ns)
     - 0.30 / 0.15 / 0.19
     - 0.13 / 0.08 / 0.10
     - 0.06 / 0.03 / 0.04
     - 0.05 / 0.02 / 0.03
   * - clock-pin slew at typical
     - 257 ps, 6 pins over
     - 112 ps
     - 111 ps
     - 83 ps
   * - setup WNS / TNS of ``clk`` at slow (ns)
     - -2.02 / -703
     - -2.18 / -422
     - -2.04 / -637
     - -2.42 / -328
   * - setup WNS of ``dram_clk`` at slow (ns)
     - -0.45
     - -0.06
     - -0.12
     - -0.14
   * - hold WNS of ``clk`` at slow / fast (ns)
     - -0.40 / -0.29
     - +0.05 / -0.08
     - +0.07 / +0.03
     - +0.03 / +0.01
   * - hold WNS of ``dram_clk`` at slow / fast (ns)
     - -0.08 / -0.03
     - -0.15 / -0.08
     - -0.09 / -0.05
     - -0.08 / -0.04

In the last column the slacks come from the global-route estimate, which
sees the pre-routed clock nets without their wires. Its clock arrivals are
0.4 ns early at slow and spread only 0.10 ns, so those slacks are not worth
much. The clock figures of that column come from the trial stage's
extraction.

With ``route.tcl`` as it is, the new ``dram_clk`` spreads more than the stock
one, since its long trunk nets land on Metal2 and Metal3. Either way of
keeping the clock nets on Metal4 and Metal5 fixes that. Holding them there in
``route.tcl`` costs no overflow on this placement, while routing them first
costs 90, because the finished clock wires and their via stacks take tracks
that the signals would otherwise share. The trial stage took 32 minutes at 4
threads and left no violation.

Open
~~~~

The timing repair in ``cts.tcl`` still works on the placement estimate, which
shows the clock spread two to four times wider than the routed trees have.
Its hold repair therefore works against skew that the routed tree does not
have (703 hold buffers against 635 with the stock tree).

A leaf buffer drives 5 flip-flops on average, since TritonCTS gives each
region eight leaves. Leaves of 7 or 8 would save several hundred of the
2,446 leaf buffers. The ``dram_clk`` centre net spans 2.4 mm for the
flip-flops at the north edge. A branch of their own from the root would
shorten it.

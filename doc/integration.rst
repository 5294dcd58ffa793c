Integration
===========

Lichen-FSB is delivered as one flat hard macro of 2,058.72 x 1,727.46 um in
IHP SG13G2. Its 1,991 signal pins sit on the four die edges on Metal2 to
Metal5, and its supply pins are vertical TopMetal1 straps over the whole
core. Inside the block, signals are routed on Metal2 to Metal5 and the power
grid ends on TopMetal1, so TopMetal2 belongs to the chip everywhere over the
block. The southeast corner is left empty below Metal5 for the chip's eFuse
bank. The block is not yet signed off, and the figures on this page name the
run they come from (see `Status`_).

.. code-block:: text

                 north: io_ | clk rst_n scan_en test_mode | scan_in/out
        +-----------------------------------------------------------+
        | wb0                                                   wb1 |
   west | c0_                                                   c2_ | east
        | c1_                                                   c3_ |
        | sb                                                    wb2 |
        | rb0                                    rb1 +--------------+
        |                                            |   keep-out   |
        +-----------------------------------------------------------+
                 south: dfi_ read | command | dram_clk dram_rst_n | write

Clocks
------

The block has two unrelated clocks. ``clk`` runs the cluster ports, the
ACE-Lite port and the bus logic, and ``dram_clk`` comes from the DFI PHY and
runs the DRAM sequencer and the DFI registers. Only Gray pointers,
synchronizers and handshake-held values cross between them inside the block,
and each of these paths is bounded to 7.30 ns. No port is timed against both
clocks, so the chip can declare the two clocks asynchronous.

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - pin
     - pin centre (um)
   * - ``clk``
     - 7.30 ns (137 MHz)
     - 40.0 ns
     - north edge, Metal2
     - x 1,021.44
   * - ``dram_clk``
     - 7.52 ns (133 MHz)
     - 40.0 ns
     - south edge, Metal2
     - x 779.52

``clk`` enters in the middle of the north edge, between wb0 and wb1.
``dram_clk`` enters in the DFI gap on the south edge, between rb0 and rb1,
next to the PHY-facing pins. The pin centres are those of the floorplan of
run AC. They follow from the fixed pin order (see `Pin order`_).

The block assumes the following at each clock pin.

.. list-table::
   :header-rows: 1

   * - item
     - assumed by the block
   * - source latency
     - none. The SDC sets none, and the Liberty models are written with the
       source latency at zero, so the chip's timing adds its own tree up to
       the pin.
   * - setup uncertainty
     - 0.22 ns on ``clk``, 0.23 ns on ``dram_clk``
   * - hold uncertainty
     - 0.05 ns on both
   * - driver at the pin
     - ``sg13g2_buf_2``, as on every input
   * - on-chip variation
     - 5% early and late, on cells and nets

How the uncertainty divides into jitter of the incoming clock and skew is
not given in the repository. The chip team should check that the jitter
at the pins fits inside these figures.

Inside, each clock is buffered from its pin by a separate tree. Every ``clk``
flip-flop is seven cells from the pin and every ``dram_clk`` flip-flop five
(``floorplan.rst``, Clock trees). On the final database of run AC (RTL of
b10b562, scripts of 214a744), ``scripts/check_final.tcl`` reads the
following late arrivals from the pin to the flip-flops.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flip-flops
     - arrival, min to max (ns)
     - mean (ns)
   * - ``clk``
     - slow
     - 10,891
     - 1.470 to 1.868
     - 1.661
   * - ``clk``
     - fast
     - 10,891
     - 0.693 to 0.952
     - 0.804
   * - ``dram_clk``
     - slow
     - 802
     - 1.202 to 2.104
     - 1.353
   * - ``dram_clk``
     - fast
     - 802
     - 0.573 to 1.263
     - 0.659

Every ``clk`` flip-flop lies within 0.207 ns of the mean at slow, against
the 0.300 ns that the check allows. One ``dram_clk`` flip-flop does not.
``wbuf.drain_data[32]`` arrives 0.751 ns after the mean at slow and
0.604 ns at fast, and the other 801 lie within 0.300 ns. It sits behind a
trunk net that lost its non-default rule in an antenna round of detailed
routing, and this item of the check is open on run AC.

Sign-off of run AC (83e9139) takes the mean arrival at slow as 1.645 ns
(``clk``) and 1.336 ns (``dram_clk``), and puts the port registers within
0.194 ns and 0.095 ns of it. These figures are not final while setup and
hold are still open (see `Status`_). The port budgets below count from the
registers' mean arrival, so the chip's tree should treat each clock pin as a
sink whose insertion is that mean. The Liberty models carry it in their arcs
from the clock pins. The same holds for the PHY, since the DFI registers see
``dram_clk`` that much later than the pin.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - pin centre (um)
     - timing at the port
   * - ``rst_n``
     - ``clk``
     - north edge, Metal4, x 1,026.72
     - bounded to 7.30 ns, no hold check, and to 3.50 ns to
       ``cdc.dram_peer_sync``
   * - ``dram_rst_n``
     - ``dram_clk``
     - south edge, Metal4, x 787.20
     - bounded to 7.30 ns, no hold check, and to 3.50 ns to
       ``cdc.bus_peer_sync``

Both resets are active low, asserted asynchronously and released
synchronously inside the block, so the chip does not need to synchronize
them. Each goes through a two-flop synchronizer on its own clock
(``cdc.bus_reset_sync`` and ``cdc.dram_reset_sync``, both
``fsb_reset_sync``). The bus reset then feeds 14 one-flop stages, one placed
among the registers of each bus unit and one for the write buffer's link, so
every unit releases one cycle after the synchronizer. The DRAM reset goes
from its synchronizer straight to the sequencer, the DFI registers and the
write buffer's DRAM side.

Each side also takes the other side's reset as data through a two-flop peer
synchronizer (``cdc.bus_peer_sync`` on ``clk``, ``cdc.dram_peer_sync`` on
``dram_clk``). One cycle after the synchronizer shows the reset, a register
(``bus_link_q`` or ``dram_link_q``) clears that side's ends of the crossings
at its clock edge. A side that keeps running is therefore never cleared
asynchronously. The pointers and flags that the resetting side clears at once
cross through three flops, one more than the reset, so the running side stops
reading before a cleared value reaches it. The 3.50 ns bound from each reset
pin to the other side's peer synchronizer holds this margin inside the block.
With ``test_mode`` high every synchronizer is bypassed (see `Scan`_).

``rst_n`` releases the bus side two ``clk`` cycles after it rises and each
unit one cycle after that, so no ready rises before the fourth rising edge.
A master may present a request in the first cycle after reset, and it is
held until the block is out of reset. ``dram_rst_n`` releases the DRAM side
two ``dram_clk`` cycles after it rises. The DRAM initialization then runs
once ``dfi_init_complete`` is high, and ``STATUS.DRAM_READY`` rises after
it.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

Either reset can be asserted alone while the other domain runs. Each reset
must then stay low for at least three cycles of both ``clk`` and
``dram_clk``, with both clocks running, so that the other side is sure to
see it. The outcomes are those of ``interface.rst`` (Resets).

.. list-table::
   :header-rows: 1

   * - what
     - ``dram_rst_n`` alone
     - ``rst_n`` alone
   * - resetting side
     - The sequencer, the DFI registers and the DRAM ends of the crossings
       are cleared at once. ``dfi_cke`` is low and ``dfi_init_start`` high
       while the reset is low.
     - Every bus unit and the bus ends of the crossings are cleared at once.
       Every ready and valid of the ports is low, and nothing is accepted
       until the release.
   * - other side
     - The bus side keeps running. Its peer synchronizer shows the reset
       two ``clk`` cycles after the edge (three when it resolves late),
       ``STATUS.DRAM_RESET`` is set, and one cycle later the bus ends of the
       crossings are cleared at a ``clk`` edge.
     - The DRAM side keeps running. In the first four ``dram_clk`` cycles
       after the edge it may still take a line that was queued before it,
       and the first READ or WRITE of that line reaches the DFI at most nine
       ``dram_clk`` cycles after the edge. It then finishes the burst in
       progress (the second READ or WRITE of a line may be dropped), drops
       the other commands, closes every row and waits. Refresh goes on, and
       the DRAM is not initialized again.
   * - reads in flight
     - Every DRAM read in flight, or arriving meanwhile, is answered with
       SLVERR and zero data. Reads served by a cluster and MakeUnique are
       answered normally. CleanUnique and Evict may get OKAY or SLVERR.
     - Lost with the bus domain. The clusters and the I/O fabric reset with
       ``rst_n``, and no transfer survives it.
   * - writes
     - Every write in the write buffer is lost, counted in ``LOST_WRITES``
       and flagged in ``IRQ_STATUS.LOST_WRITE``. A write without its B yet
       gets B with SLVERR. Writes arriving meanwhile are accepted, answered
       with SLVERR and counted.
     - Writes that have not drained are lost with the bus domain and are not
       counted.
   * - DRAM timing registers
     - back to their reset values
     - back to their reset values. The DRAM side keeps counting with the old
       values until its crossing ends are cleared.
   * - other traffic
     - Cache-to-cache transfers and register packets go on.
     - none
   * - after the release
     - DRAM traffic resumes once both domains are out of reset and the
       crossings are cleared on both sides. A DRAM request granted after that
       waits for the initialization and is then served normally. A request
       whose handshake falls within four ``clk`` cycles of either edge of
       ``dram_rst_n`` may get either outcome.
     - The bus side restarts empty. DRAM traffic resumes once the crossings
       are cleared on both sides, without a new initialization.

Full reset
~~~~~~~~~~

For a full reset both resets are asserted, in either order, with both clocks
running, and each is held low for at least three cycles of both clocks.
``formal/cdc`` proves the crossings for any order of falls and releases
under that rule. The testbench powers the block up as follows, and this is
the full-reset sequence that has been simulated:

1. ``rst_n`` and ``dram_rst_n`` fall together.
2. Both stay low for six ``clk`` cycles.
3. ``dram_rst_n`` is released first, and ``rst_n`` three ``clk`` cycles
   later.
4. ``STATUS.DRAM_READY`` is polled through the ACE-Lite port, and traffic
   starts once it reads 1.

The PHY must hold ``dfi_init_complete`` low for the JEDEC power-up wait, and
the block starts the DRAM initialization only after it rises.

Port timing
-----------

Every cluster, ACE-Lite and DFI port is registered at the die edge inside
the block. The SDC gives each port a maximum and a minimum delay outside the
block against one clock. Before the clock tree exists the delays count from
the ideal clock edge. Once the tree is built they count from the mean arrival
of that clock at the block's registers, taken midway between early and late
latency and averaged over every register (macros and clock gates left out),
at each corner. The written SDC of the hand-off gives this as a
``-reference_pin`` on one register clock pin. The outside share of a budget
therefore starts at the edge as the block's registers see it, not at the
clock pin.

For example, a cluster flip-flop that drives ``c0_arvalid`` must get its
value to the pin within 3.3 ns of the edge at the block's registers. The
block then has 7.30 - 3.3 - 0.22 = 3.78 ns, less setup and derate, up to its
edge register. In the other direction the block's output is valid 3.3 ns
before the next edge, and the chip's path to its capturing flip-flop,
setup included, must fit in those 3.3 ns. A minimum delay of 0.0 ns means
that the block needs no hold margin from the outside beyond the edge, and
gives none.

The tables list the outside delays. The time left inside is the period less
the outside delay and the setup uncertainty, before setup and derate, and is
the same for inputs and outputs.

Cluster ports
~~~~~~~~~~~~~

``c0_*`` to ``c3_*``, 383 pins each, on ``clk``.

.. list-table::
   :header-rows: 1

   * - direction
     - outside, max (ns)
     - outside, min (ns)
     - left inside (ns)
   * - inputs
     - 3.3
     - 0.0
     - 3.78
   * - outputs
     - 3.3
     - 0.0
     - 3.78

ACE-Lite port
~~~~~~~~~~~~~

``io_*``, 276 pins on ``clk``, ``io_irq`` included.

.. list-table::
   :header-rows: 1

   * - direction
     - outside, max (ns)
     - outside, min (ns)
     - left inside (ns)
   * - inputs
     - 4.0
     - 0.0
     - 3.08
   * - outputs
     - 4.0
     - 0.0
     - 3.08

DFI
~~~

``dfi_*``, 161 pins on ``dram_clk``.

.. list-table::
   :header-rows: 1

   * - direction
     - outside, max (ns)
     - outside, min (ns)
     - left inside (ns)
   * - inputs
     - 3.0
     - 0.0
     - 4.29
   * - outputs
     - 3.0
     - 0.0
     - 4.29

Configuration
~~~~~~~~~~~~~

The block has no configuration pins. The registers are reached by register
packets on the ACE-Lite port, in the window ``0xFF_FFFF_0000`` to
``0xFF_FFFF_FFFF``, so they share its budget. The DRAM timing registers
reach the DRAM side through a handshake inside the block.

.. list-table::
   :header-rows: 1

   * - item
     - how it is set
     - timing
   * - registers (``interface.rst``, Registers)
     - register packets on ``io_*``
     - ACE-Lite budget
   * - ``io_irq``
     - level output, high while ``IRQ_STATUS & IRQ_ENABLE`` is non-zero
     - ACE-Lite output budget
   * - ``WB_LINES``
     - fixed at 16 in the netlist
     - no pin

Test
~~~~

.. list-table::
   :header-rows: 1

   * - pins
     - functional mode
     - shift mode
   * - ``scan_en``, ``test_mode``
     - held at 0 by case analysis in sign-off
     - held at 1 by case analysis
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - bounded to 7.30 ns, no hold check
     - 10.0 ns max, 0.0 ns min, against ``clk``
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - bounded to 7.30 ns, no hold check
     - 10.0 ns max, 0.0 ns min, against ``dram_clk``

The flow and the hand-off models hold only ``test_mode`` at 0 and leave
``scan_en`` free, so that the shift paths through the scan multiplexers also
get hold repair. Only the functional and shift modes are constrained. A
capture mode, and
with it the timing of ``scan_en`` between shift and capture, is not yet
given.

Loads and drivers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - driver on every input, clocks and resets included
     - ``sg13g2_buf_2``
   * - load on every signal pin
     - 20 fF
   * - fanout limit inside the block
     - 8

Note that ``constraints/func.sdc`` and ``constraints/shift.sdc`` source the
sign-off tool's ``sdc.tcl`` for the mean arrival. Where that tool is not
installed, the chip should read the written SDC of the hand-off, in which
every delay carries its reference pin.

Pin order
---------

The pins are placed by ``flow/pins.tcl`` from ``flow/pin_order.tsv``, which
``flow/pin_order.py`` generates from the port list of ``rtl/lichen_fsb.sv``
(``flow/pin_order.py --check`` fails when the two differ). The table holds
one row per pin with its port, edge (left, right, top or bottom), span, layer
and order. The order counts from south to north on the west and east edges
and from west to east on the north and south edges. Each span is a fixed
stretch of one edge, set in ``flow/floorplan.tcl`` from the macro places, and
its pins are spread evenly over the tracks in it on two alternating layers.
Every pin is 0.2 um wide and 0.72 um long. The order is the same in every
run, the places follow the macros, and the ECO never moves a pin.

.. list-table::
   :header-rows: 1

   * - span
     - ports
     - pins
     - edge
     - first to last pin centre (um)
     - layers
   * - ``c1``
     - ``c1_*``
     - 383
     - west
     - y 1,002.54 to 1,278.90
     - Metal3, Metal5
   * - ``c0``
     - ``c0_*``
     - 383
     - west
     - y 1,281.42 to 1,557.78
     - Metal3, Metal5
   * - ``c3``
     - ``c3_*``
     - 383
     - east
     - y 1,002.54 to 1,278.90
     - Metal3, Metal5
   * - ``c2``
     - ``c2_*``
     - 383
     - east
     - y 1,281.42 to 1,557.78
     - Metal3, Metal5
   * - ``io``
     - ``io_*``
     - 276
     - north
     - x 733.44 to 1,017.12
     - Metal2, Metal4
   * - ``control``
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 4
     - north
     - x 1,021.44 to 1,036.80
     - Metal2, Metal4
   * - ``scan``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 16
     - north
     - x 1,041.60 to 1,089.12
     - Metal2, Metal4
   * - ``dfi_read``
     - ``dfi_rddata*``
     - 66
     - south
     - x 731.52 to 764.16
     - Metal2, Metal4
   * - ``dfi_command``
     - the other ``dfi_*`` pins
     - 22
     - south
     - x 766.56 to 777.12
     - Metal2, Metal4
   * - ``dram``
     - ``dram_clk``, ``dram_rst_n``
     - 2
     - south
     - x 779.52 to 787.20
     - Metal2, Metal4
   * - ``dfi_write``
     - ``dfi_wrdata*``
     - 73
     - south
     - x 791.52 to 828.00
     - Metal2, Metal4

The positions are those of the floorplan of run AC. Within a cluster span the
channels run AR, AW, W, B, R, AC, CR, CD, RACK and WACK from south to north,
each with its valid and ready first and its address or data last, in bit
order. All four clusters use the same order, so c0 faces c2 and c1 faces c3
across the die. The DFI write data goes out by byte lane, each mask bit
after its eight data bits, as the PHY groups DQ and DM. The south edge east
of rb1 and the east edge below wb2 hold no pins.

``make handoff`` copies the table into the hand-off folder as
``lichen_fsb_pin_order.tsv``, and the LEF carries the same pin shapes.

Supply
------

The Metal1 rails of the standard cells are tied straight to vertical
TopMetal1 straps, with one via stack at each crossing of a rail and a strap
of its net. These straps are the block's supply pins. Metal5 carries supply
only over the macros, and the block puts no shape on TopMetal2.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - width (um)
     - pitch of the net (um)
     - first strap, centre (um)
     - length
   * - VDD
     - 64
     - 2.2
     - 31.68
     - x 27.84, 7.68 in from the west core edge
     - full core height
   * - VSS
     - 63
     - 2.2
     - 31.68
     - x 43.68, 15.84 east of the first VDD strap
     - same

The chip connects VDD and VSS from above. Its TopMetal2 straps (horizontal
in the tech LEF) cross the block and drop TopVia2 onto each TopMetal1 strap
of the same net. The 2.2 um strap holds a TopVia2 (0.9 um cut
with 0.5 um of enclosure). The chip may tie a strap wherever it suits,
because the block's sign-off takes the whole strap as its source. In the chip
a strap carries 1.7 mA at the mean current density, and fed from its two ends
only it would add 3.4 mV. The pitch of the chip's TopMetal2 straps is the
chip's choice and is not given here.

Sign-off measured 103.3 mW for the block on run AC's final database, at the
typical corner over the workload test. The macros draw 5.3 mW of it. Glitch
power is left out, because the activity comes from a simulation without cell
delays. The grid is sized on the power map of run 022 (old floorplan,
105.0 mW), whose densest 37.8 um square reached about seven times the mean
current density (``floorplan.rst``, Limit and load).

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail, which the
sign-off ir check measures at the typical corner (36 mV at 1.20 V) with
each net fed over its TopMetal1 pins. The 3% is therefore the block's share
from its TopMetal1 pins down. The drop that the chip may spend above those
pins is not yet given.

The sign-off ir check passes on run AC's final database. With ideal supplies
at the 64 TopMetal1 pin shapes of VDD and the 63 of VSS it found the worst
static drops below, so the block uses under a tenth of its 3% share. The
estimate beside them, by ``analyze_power_grid`` on the placement of run Q
with each cell given its typical-corner power scaled to run 022's total and
no clock tree, came before it (``floorplan.rst``, Estimate).

.. list-table::
   :header-rows: 1

   * - net
     - sign-off, run AC
     - place (um)
     - estimate, run Q
     - place (um)
   * - VDD
     - 3.09 mV (0.26%)
     - hold delay cell on ``dfi_rddata[6]`` in the gap between rb0 and
       rb1, (730.8, 49.5)
     - 3.21 mV (0.27%)
     - gap between rb0 and rb1, (737.7, 95.0)
   * - VSS
     - 3.00 mV (0.25%)
     - load cell on a ``dram_clk`` leaf net in the same gap,
       (830.0, 30.0)
     - 2.50 mV (0.21%)
     - west of the centre, (537.6, 770.8)

Keep-out corner
---------------

The chip's eFuse bank takes the southeast corner of the block, a quarter of
the die width by a fifth of its height.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - size
     - 514.68 x 345.49 um
   * - place
     - x 1,544.04 to 2,058.72 um, y 0 to 345.49 um
   * - neighbours
     - rb1 ends 5 um west of it, and wb2 stands 5 um above it. Neither
       faces it with its pin edge.
   * - in the block
     - a hard placement blockage, routing obstructions on Metal1 to Metal4
       and Via1 to Via4, and rows cut at its edge, so the Metal1 rails stop
       there

Inside the corner the chip may place its cells and route on Metal1 to Metal4
with Via1 to Via4. Metal5 over the corner stays open to the block's router,
and TopMetal1 carries 16 VDD and 15 VSS straps of the block across it, so
both belong to the block there. TopMetal2 is the chip's, as everywhere. The
block occupies everything west and north of the corner, so the chip's Metal1
to Metal4 connections to the bank must leave across the south or east die
edge, where the block has no pins.

The corner is checked twice. ``scripts/check_floorplan.tcl`` checks the
blockage, the obstructions on all eight layers, and that no instance, row or
supply shape below Metal5 lies in it. ``scripts/check_final.tcl`` (part
``keepout``) reads the cells from the final database and every shape on
Metal1 to Via4 from the final GDS (``scripts/check_keepout.py``). On run AC's
final database and GDS no cell and no shape on Metal1 to Metal4 or Via1 to
Via4 lies in the corner.

Note that ``flow/abstract.tcl`` writes the LEF with
``-bloat_occupied_layers``, which may cover a used layer with one obstruction
over the whole outline, corner included. The script therefore cuts the
obstructions below Metal5 around the corner and reads the LEF back (see
`Hand-off views`_). The hand-off LEF of run AC's final database has 10
obstructions, none of them below Metal5 in the corner.

Scan
----

Every flip-flop is a scan flip-flop on one of eight chains. Chains 0 to 5 are
clocked by ``clk`` and chains 6 and 7 by ``dram_clk``. No chain mixes clocks,
so none needs a lockup latch, and none ends on the first stage of a
synchronizer. The macros are not scanned, and every SRAM output is captured
by a scan flip-flop.

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain inputs and outputs, chain N from ``scan_in[N]`` to
       ``scan_out[N]``
   * - ``scan_en``
     - shift enable, and the test enable of every clock gate
       (``sg13g2_slgcp_1``)
   * - ``test_mode``
     - bypasses every reset synchronizer, so that the tester controls reset

``scan_en`` and ``test_mode`` are held low in functional operation. The
chains are stitched by location after the first global placement. Their
lengths follow from the flip-flop count, but the order along each chain can
change from run to run, so the patterns must come from the final netlist.
The chains of run AC hold all 11,693 scan flip-flops.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
   * - 0 to 4
     - ``clk``
     - 1,816
   * - 5
     - ``clk``
     - 1,811
   * - 6, 7
     - ``dram_clk``
     - 401

The shift mode is constrained by ``constraints/test_shift.sdc`` and
``constraints/shift.sdc``. Both clocks run at 40.0 ns with the functional
uncertainties. ``scan_en``, ``test_mode``, ``rst_n`` and ``dram_rst_n`` are
held at 1 by case analysis, so the resets have no recovery or removal check
in shift. Every other port gets 10.0 ns max and 0.0 ns min against the mean
arrival of its clock. The cluster and ACE-Lite ports and chains 0 to 5 are on
``clk``, and the DFI and chains 6 and 7 on ``dram_clk``.

The tester holds both resets high for the whole of a shift. With
``test_mode`` high, ``rst_n`` and ``dram_rst_n`` drive every reset pin and
both link resets directly, so a low level during shift would clear the
chains. A reset may be asserted only while ``scan_en`` is low.

``scripts/scan_shift.sh`` checks the chains on a gate-level netlist. It
traces each chain from its ``scan_in`` to its ``scan_out``
(``scripts/scan_shift_chains.py``), then simulates the netlist in Verilator
with cell models made from the kit's typical Liberty, ``test_mode`` and
``scan_en`` high, the resets high and both clocks at 40 ns. Each chain is
filled with alternating bits and followed by a 32-bit marker of its own, and
passes when the marker comes back after exactly its traced length. On the
final netlist of run AC the chains have the lengths of the table above, and
all eight returned their pattern with no bit wrong. Sign-off times the
``shift`` mode on run AC with setup met (+1.892 ns at slow). Hold is met at
typical and misses by 0.087 ns at fast and 0.111 ns at slow at
``rbuf.rb0.macro/A_DIN[2]``, from ``dfi.ctl_rddata[2]``, as in the
functional mode.

Hand-off views
--------------

``make handoff`` writes the views of the final database into
``build/flow/handoff`` and those of the ECO database into
``build/eco/handoff``, with the same names in both.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``lichen_fsb.gds``
     - the final DEF streamed by KLayout with the kit's standard-cell and
       SRAM layouts merged. The SRAM layouts hold placeholder cells of the
       bit array, which the merge may leave empty.
   * - ``lichen_fsb.lef``
     - abstract (``write_abstract_lef -bloat_occupied_layers``) with the
       obstructions below Metal5 cut around the keep-out corner.
       ``flow/abstract.tcl`` reads the LEF back and fails if any shape
       below Metal5 reaches into the corner.
   * - ``lichen_fsb_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of each sign-off corner, each written in a session that
       reads that corner's Liberty alone
   * - ``lichen_fsb_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - one extraction with the kit's rules (the updated rules for the ECO),
       with the capacitance scaled by 1.12, 1 and 0.88 as sign-off does
   * - ``lichen_fsb_func.sdc``, ``lichen_fsb_shift.sdc``
     - the constraints of each mode as timed on the built tree, with the
       reference pins at every corner
   * - ``lichen_fsb.v``, ``lichen_fsb_pg.v``
     - netlist without fill cells, and with every cell and its supplies for
       LVS
   * - ``lichen_fsb_pin_order.tsv``
     - the pin order table, copied after ``flow/pin_order.py --check``
       confirms that it matches the RTL

The timing models are written with the functional constraints,
``test_mode`` at 0, ``scan_en`` free and propagated clocks. The clock ports
get no driving cell there, since the model would count its delay into
every arc from the clock, and the chip times its own clock driver.

The views of the final database come from run AC. That database is not
signed off, and its timing models describe a block that misses setup by
0.487 ns at the slow corner and hold by 0.087 ns at the fast corner inside
(see `Status`_).

Kit-update ECO
~~~~~~~~~~~~~~

``make eco eco-gds`` updates the kit and applies it to the final database in
``build/eco``. The kit update (``eco/kit_update.py``) raises the capacitance
of Metal2 to Metal5 by 12% in the layer RC and the extraction rules, and it
bans two kinds of cell:

- every delay cell but the longest,
- the four-input NAND and NOR of drive 1.

The ECO (``eco/place.tcl``, ``eco/route.tcl`` and ``eco/eco.tcl``) swaps the banned cells, repairs slew,
capacitance, setup and hold with allowed cells, legalizes the new and
changed cells, routes the nets they touch and extracts with the updated
rules. It keeps the outline, every pin and every macro.

.. list-table::
   :header-rows: 1

   * - file in ``build/eco``
     - content
   * - ``eco.gds``
     - GDS, streamed as for the frozen database
   * - ``eco.def``, ``eco.odb``
     - ECO database
   * - ``eco.v``, ``eco_pg.v``
     - netlists without fill and with supplies
   * - ``eco.spef``
     - extraction with the updated rules
   * - ``eco.sdc``
     - constraints as timed
   * - ``eco_changes.txt``
     - instances changed, added, removed and moved against the frozen
       database, and the nets routed again
   * - ``eco_pins.txt``
     - every pin with its edge, layer and place, for comparison with the
       frozen pins

``make handoff`` writes the ECO's views as above. ``make eco-signoff`` runs
``signoff/lichen_fsb_eco.toml`` and the project's checks on it.

Status
------

The block is not signed off. ``README.md`` gives each target with its latest
figure and lists what is closed and what is open, and ``signoff/pending``
holds one row per open sign-off item. The figures on this page come from
these runs. Run AC's database is built from the RTL of b10b562 with the
scripts of 214a744, and its sign-off ran on 83e9139.

.. list-table::
   :header-rows: 1

   * - figure
     - source
   * - die, pin places, supply straps, scan chain lengths
     - floorplan, final database and final netlist of run AC
   * - clock insertion delays, port register skew
     - final database of run AC, ``check_final.tcl`` and sign-off
   * - IR drop, power, shift timing
     - sign-off of run AC
   * - IR drop estimate
     - ``analyze_power_grid`` on the placement of run Q
   * - keep-out, hand-off views, scan shift through all chains
     - final database, GDS, hand-off views and netlist of run AC

Not yet done on the current floorplan:

- setup closure. At sign-off run AC misses setup by 0.487 ns at the slow
  corner over 181 endpoints, the worst from ``io.ar_addr_q[28]`` to
  ``io.cfg_offset[10]`` in the I/O port. 149 of the endpoints lie in the
  arbiter (worst -0.355 ns, ``arb.line_equal_q[28]`` to
  ``arb.entry_line[195]``), 28 in the I/O port, 3 in the crossbar and 1 in
  a cluster port. The timing models therefore describe a block that does
  not yet meet 137 MHz at the slow corner.
- hold. ``dram_clk`` misses by 0.087 ns at fast and 0.111 ns at slow at
  ``rbuf.rb0.macro/A_DIN[2]``, from ``dfi.ctl_rddata[2]``, in both modes.
- the electrical limits and the clock-pin slew. At sign-off 6 pins are over
  their slew limit and 1 over its capacitance limit, and the clock-pin slew
  at typical is 150.05 ps on 2 pins against 150 ps.
- the ``dram_clk`` arrivals. ``wbuf.drain_data[32]`` arrives 0.751 ns after
  the mean at slow, against 0.300 ns.
- the kit-update ECO through sign-off. Its run on run Z's final database
  (``runs/034_eco_antenna_in_routing.rst``) passes routing, DRC, LVS and
  antenna at sign-off, and misses setup by 1.960 ns at slow, the clock-pin
  slew limit at typical on 9 pins (160.6 ps against 150 ps) and the
  capacitance limit on 10 pins. Its views are those of that database.
  On run AB's final database (``runs/037_eco_routed_loads.rst``) a partial
  sign-off read setup -1.295 ns and 2 capacitance pins and 1 slew pin over
  their limits, and no views were built from it. The ECO has not been run
  on run AC's database.

Lichen-FSB specification
========================

Lichen-FSB is the coherent bus controller of a four-cluster SoC. It sits
between four CPU clusters (ACE), the I/O fabric (ACE-Lite) and one x32
DDR-266 channel behind a 1:1 DFI PHY. Coherent requests are serialized by one
round-robin arbiter. The snoop unit sends each request's address to the
other clusters, combines their MOESI responses, and then moves the 64-byte
line from its owner (cache to cache) or from DRAM. The block is one flat
level in IHP SG13G2, closed at 137 MHz on the bus clock, with six SRAM macros,
about 11,600 flip-flops and about 71,000 standard cells before buffering.

The ports and registers are specified in ``interface.rst``. This page gives
the structure behind them, the clocks, the memories, the floorplan and the
budgets that the implementation is held to.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``fsb_ace_port`` (4)
     - ``clk``
     - edge registers on every channel, AR and AW presented to the arbiter
       before the handshake, W held until its slot is ready, CR and CD
       capture, R output register, RACK and WACK
   * - ``fsb_io_port``
     - ``clk``
     - ACE-Lite edge registers, register-window decode, requests to the
       arbiter, R and B ordering
   * - ``fsb_arb``
     - ``clk``
     - five-way round robin, same-line mask from the match matrix, line
       reservations, one grant a cycle
   * - ``fsb_txn``
     - ``clk``
     - eight-entry transaction table, from grant to completion
   * - ``fsb_snoop``
     - ``clk``
     - AC broadcast, CR collection, MOESI combine, data source
   * - ``fsb_xbar``
     - ``clk``
     - registered switch between buffers, CD inputs and R outputs, and from
       W and CD to the write buffer
   * - ``fsb_sb``
     - ``clk``
     - stall buffer, 32 line slots in the single-port macro ``sb``
   * - ``fsb_wb``
     - both
     - write buffer, ``WB_LINES`` slots from a free list, drain queue in
       order of completion, address table matched by every DRAM read,
       macros ``wb0``, ``wb1``, ``wb2``
   * - ``fsb_rb``
     - both
     - read buffer, 32 line slots, macros ``rb0``, ``rb1``
   * - ``fsb_cdc``
     - both
     - reset synchronizers, command queue, completion and drain-queue
       pointers, status and DRAM timing crossings
   * - ``fsb_dram_seq``
     - ``dram_clk``
     - in-order open-page sequencer with per-bank rows and timers, refresh
       and initialization
   * - ``fsb_dfi``
     - ``dram_clk``
     - DFI command, write-data and read-data registers
   * - ``fsb_cfg``
     - ``clk``
     - registers behind the ACE-Lite window

SRAMs, clock gates and synchronizers sit behind the wrappers
``fsb_sram_2p_256x32``, ``fsb_sram_2p_256x16``, ``fsb_sram_1p_256x64``,
``fsb_clock_gate``, ``fsb_sync`` and ``fsb_reset_sync``.

Size
----

Synthesis of the RTL with ``WB_LINES`` at 16 gives 11,856 flip-flops and
72,377 standard cells (1,141,100 um2) before buffering. ABC then adds 81,916
buffers for fanout (718,194 um2), so the synthesized netlist holds 154,293
standard cells beside the six macros. ``WB_LINES`` is already at the lowest
value allowed, and these are the figures we plan for.

The early estimate of about 31,000 cells (550,000 to 650,000 um2 from 7,000
to 7,600 flip-flops) was low. It counted one waiting request per port in the
arbiter, an R output register at each port and a crossbar without queues.
The RTL holds more, mostly queues and register copies that keep the grant and
data paths within one 7.3 ns cycle at full rate:

- Each cluster port has 1,019 flip-flops. The R path takes 256 of them (a
  three-beat queue and the output register), the two-beat W queue 128, the
  CD capture register 64, the two AC slots 80, the AR and AW addresses 80 and
  the RACK order queue 64.
- The crossbar queues up to four CD beats per cluster, and their data waits
  in a ring of 1,024 flip-flops (four clusters, four beats of 64 bits).
- The arbiter copies both presented requests of every port, 400 address
  bits, and compares each presented line address a cycle ahead against the
  eight table lines and the ten copies. These 180 compares of 34 bits make it
  the largest unit in cells, since one of them maps to about 67 cells.

The table gives each unit from a synthesis that keeps the hierarchy and maps
for area. Cells are standard cells, the macros are counted on their own, and
the cell areas are the same at every corner. ``synth/unit_size.tcl`` writes
the table to ``synth/unit_size.rst``. The synthesized netlist, which is flat,
has 95,053 more cells, most of them the buffers above and the rest from
mapping for delay at the slow corner, and 160 fewer flip-flops, because
flattening removes or merges register bits that no other unit reads, that
hold constants or that duplicate each other.

.. Copied from synth/unit_size.rst, which synth/unit_size.tcl generates.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flip-flops
     - area (um2)
     - macros
   * - ``fsb_arb``
     - 1
     - 15,688
     - 1,160
     - 214,709
     - 0
   * - ``fsb_xbar``
     - 1
     - 12,580
     - 2,192
     - 219,847
     - 0
   * - ``fsb_ace_port``
     - 4
     - 11,969
     - 4,076
     - 299,657
     - 0
   * - ``fsb_wb``
     - 1
     - 5,134
     - 1,051
     - 95,670
     - 3
   * - ``fsb_txn``
     - 1
     - 4,353
     - 747
     - 72,349
     - 0
   * - ``fsb_snoop``
     - 1
     - 2,884
     - 609
     - 54,937
     - 0
   * - ``fsb_io_port``
     - 1
     - 2,789
     - 886
     - 66,489
     - 0
   * - ``fsb_dram_seq``
     - 1
     - 1,849
     - 411
     - 36,229
     - 0
   * - ``fsb_cdc``
     - 1
     - 955
     - 445
     - 27,622
     - 0
   * - ``fsb_cfg``
     - 1
     - 628
     - 136
     - 11,252
     - 0
   * - ``fsb_dfi``
     - 1
     - 172
     - 161
     - 7,951
     - 0
   * - ``fsb_sb``
     - 1
     - 74
     - 64
     - 3,299
     - 1
   * - ``fsb_rb``
     - 1
     - 64
     - 64
     - 3,135
     - 2
   * - ``fsb_reset_sync``
     - 14
     - 28
     - 14
     - 940
     - 0
   * - top level
     - 1
     - 73
     - 0
     - 684
     - 0
   * - total
     -
     - 59,240
     - 12,016
     - 1,114,770
     - 6

Grant pipeline
--------------

Every channel is registered at the die edge (AC from a two-entry register,
which holds the spare snoop, through a 2:1 select), and the arbiter, table, snoop
unit and write-buffer address table sit at the die centre. A coherent read
runs as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - ``arvalid`` and ``araddr`` sampled in the port's edge register, no
       handshake yet
   * - 1
     - request registered at the arbiter, match-matrix row written
   * - 2
     - grant, table entry and buffer slots allocated, pointer updated
   * - 3
     - ``arready`` at the requester (handshake) and ``acvalid`` at every
       snooped port
   * - after the last CR
     - combine, data source decided, crossbar selects registered, ``cdready``
       raised at the owner
   * - CD beat k, k+1, k+2
     - owner's CD edge register, centre crossbar register, requester's R
       register

A port presents a request before its handshake, so all queueing (for the
arbiter, a busy line, a full table or buffer) happens while ``arvalid`` is
high and ``arready`` low. The snoop latency after the handshake is then fixed
at zero cycles, well inside the four-cycle bound.

The grant loop must close in one cycle. We keep a registered match matrix of
five waiting requests by eight table entries. A row is written when a request
reaches the arbiter (eight comparators of 34 bits), a column when an entry is
allocated (five comparators, including the entry allocated in that cycle),
and a column is cleared when its entry retires. The loop is then the matrix
OR, the request mask, the five-way priority and the pointer and allocate
registers. The plan counted about ten gate levels. In its first form it
was 27 logic cells deep from a request copy to a table entry (run AB's
worst path, ``runs/036_routed_loads.rst``), 4.2 ns of logic and 2.9 ns of
buffers at the slow corner, and it missed the cycle by 0.98 ns.

The loop is therefore kept flat. A request's classes (coherent, needs an
entry, a write-buffer slot, two slots, an I/O slot or the DRAM queue, a
write-back) are decoded when it is copied. The table terms that the
eligibility reads, live coherent entries, occupied entries, reserved
entries that have retired and the count of entries that WriteUniques and
WriteLineUniques hold, are registers of their own beside the entries.
The five-way priority is a matrix formed from the pointer, so a request is
granted when it is eligible and no eligible request comes before it. Every
value that a grant writes (table write enable and line, grant fields,
joined entry and slot, write-buffer allocation) is prepared for each
request and channel, and one select by the grant and the channel choice
follows. In the arbiter alone at the slow corner with ideal wires this takes
the worst path from 4.49 to 3.50 ns, for 74 more flip-flops. In the routed
block of run AC (``runs/038_flattened_grant_loop.rst``) the loop still
misses by up to 0.355 ns at the table lines and match registers, which the
grant's table write enable selects.

A coherent request that finds its line busy reserves the line in the
table entry that holds it. The entry keeps its line after it retires, until
the reserving port has been granted its request, and other ports' requests
for that line stay masked meanwhile. The reservation uses the match-matrix
bits that already exist, so it adds one OR term per entry to the mask and
no comparator. When the entry retires, the reserving request takes that same
entry, so a reservation never costs a free entry. Without it, a port that
keeps losing the round robin to a stream of requests for the same line,
each granted while the others are masked, could wait for ever.

The round-robin rule is section 2.2 of "Design and Implementation of a VME
Bus Controller for a Multi-Microcomputer System", taken from four requesters
to five. The pointer is one-hot and names the last grantee, which gets the
lowest priority. It holds while nobody requests. When it holds no set bit or
several, the lowest set bit (requester 0 when none is set) is taken as the
last grantee, so one grant puts it back to one-hot. ``formal/arb`` proves
these properties with SymbiYosys from an arbitrary pointer state.

The snoop decision is the one path that cannot be pipelined further. It runs
from the CR edge registers of three ports through the combine at the centre
to the R select registers at the far edges, about 800 um each way. With
about 1.3 ns of wire and 2 ns of logic it fits in the 6.6 ns that remain of
the period after uncertainty, setup and derate.

Coherence
---------

The MOESI transitions are those of section 2.3.2 of "Research and Design of
the LX1164 Bus Controller", with one correction: a write miss is issued as
ReadUnique (a read for ownership). The block itself holds no cache state.
It learns the line's state from the CR responses of each snoop and tells the
requester its final state through IsShared and PassDirty.

Four rules keep the protocol free of deadlock and lost data.

- Write-back class requests (WriteBack, WriteClean, WriteEvict, Evict) are
  exempt from the same-line check and take no table entry, because a
  snooped cluster holds its CR until its own write-back completes.
- Write-buffer slots are allocated at grant from a free list, never when W
  data arrives. A slot joins the drain queue once its data is complete.
  Slots that wait for W data never fill the buffer, and WriteUniques and
  WriteLineUniques never hold more than seven of the eight table entries,
  so a write whose W data waits for a read of the same master never holds
  up a read.
- Every coherent request takes a dirty-line slot at grant, and a WriteUnique
  takes a second slot for its own bytes. A dirty line that must reach DRAM
  (passed on a ReadOnce, CleanUnique or WriteUnique, or written back while
  the snoop waits) always joins the queue ahead of any newer data of its
  line, and a racing write-back never waits for a free slot.
- Neither ``wready`` nor B of a write waits for a snoop. Otherwise a
  cluster's W or B channel could wait on another cluster's CR, which waits
  on that cluster's own write-back, queued behind its own WriteUnique.

The last two rules came from cases found after the plan review, listed in
``design_review.rst``. The protocol models in ``protocol_models.rst`` check
them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - port A
     - port B
   * - ``rb0``, ``rb1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - read buffer data [31:0] and [63:32], 32 lines of 8 beats
     - ``dram_clk``, write from DFI
     - ``clk``, read to the crossbar
   * - ``wb0``, ``wb1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - write buffer data [31:0] and [63:32]
     - ``dram_clk``, read for drain
     - ``clk``, write
   * - ``wb2``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - write strobes [7:0], to which a slot's later writes add their own,
       and even parity of each byte [15:8]
     - ``dram_clk``, read for drain
     - ``clk``, write
   * - ``sb``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - stall buffer, 32 line slots
     - ``clk``
     -

The slot address is ``{slot[4:0], beat[2:0]}``. ``A_DLY`` and ``B_DLY`` are
tied to 1 and the BIST inputs to 0. Every SRAM output goes straight into a
flip-flop at its pins.

Cluster reads use the read-buffer and stall-buffer slot of their table
entry (0 to 7). Non-snooping ACE-Lite reads and ACE-Lite ReadOnce use slots
8 to 31. Every write except Evict, and every CleanUnique, takes a
write-buffer slot at grant, and a WriteUnique takes two. ``WB_LINES`` sets how many of the 32 macro lines
are tracked. It must be a power of two (16 or 32), because the drain-queue
pointers cross clock domains in Gray code.

Clocks, resets and crossings
----------------------------

``clk`` (7.30 ns) and ``dram_clk`` (7.52 ns) are unrelated. Four things
cross between them:

- the command queue, eight entries with Gray pointers, carrying DRAM reads
  with their line and read-buffer slot,
- the read-buffer fill count (DRAM to bus) and the write buffer's drain
  queue, whose join pointer goes to the DRAM side and whose drain pointer
  comes back, in Gray code,
- DRAM status (initialization done, parity error) through synchronizers,
- the DRAM timing registers, by a four-phase request and acknowledge.

Line data crosses only through the macros, and a slot is read only after its
pointer has crossed. The drain queue's slot numbers and the write buffer's
address table are read from the DRAM side as held data, stable from the
slot's join until it drains. The command entries, the queue and the address
table take no reset, so that a bus reset cannot change them while the DRAM
side, which has not seen that reset yet, reads them. Every crossing has a
``set_max_delay -ignore_clock_latency`` bound of 7.30 ns.

Each reset is synchronized to its own clock for its own logic, asserted at
once and released on a clock edge. A domain's reset also clears that
domain's ends of every crossing at once, which is safe because nothing in
it is running. The other domain is running, so it takes that reset as data
through a two-flop synchronizer, and one cycle later a register clears its
own ends of the crossings at its clock edge. Nothing that runs is therefore
cleared asynchronously.

The macros are the exception to clearing at once, because a macro's other
port may still be running. A write port whose enable, address or data moved
between its clock edges could write a mixed word into a slot that the other
side still reads. Every register that drives a macro's enable, address,
data or mask, directly or through logic, is therefore cleared at its own
clock edge or takes no reset. This holds for the read ports too (the
crossbar's buffer reads follow the ports' R credits), and the testbench's
SRAM models fail a run in which any of these pins moves between edges.

The cleared pointers and flags race that reset to the running side. A
synchronizer can resolve a change a cycle late, so two synchronizers fed in
the same cycle can differ by one cycle. Every pointer and flag that is
cleared at once therefore crosses through three flops, one more than the
reset, and is read only after them. The running side has stopped reading a
crossing before a cleared value can come out of its synchronizer. For
example, when ``dram_rst_n`` falls while an I/O read waits for fill 5, the
bus side fails that read on the reset and never takes the cleared fill
count for fill 5. The margin is one cycle of the running clock, so the
reset input and the cleared pointers must reach their synchronizers within
less than a cycle of each other, and each reset must last at least three
cycles of both clocks so that the other side sees it. RTL simulation gives
every synchronizer the same delay and cannot show the hazard, so
``formal/cdc`` checks it with synchronizers that may take any change a cycle
late, and the constraints hold each reset's path to the other side's
synchronizer to 3.5 ns. The outcomes of each reset alone are given in
``interface.rst``.

Test
----

Every flip-flop is a scan flip-flop. There are eight chains: chains 0 to 5 on
``clk`` and chains 6 and 7 on ``dram_clk``. No chain mixes clocks, and none
ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1``
with the test enable on ``scan_en``. In the ``shift`` mode both clocks run
at 40 ns, with ``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses
the reset synchronizers so that the tester controls reset. The macros are
not scanned, and their outputs are captured by scan flip-flops.

The tester holds both resets deasserted for the whole of a shift. With
``test_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``dram_rst_n`` drive every reset pin, both link resets and the peer
synchronizers directly. A low level on either reset during shift would clear
the chains, so the tester may assert a reset only while ``scan_en`` is low.

.. list-table::
   :header-rows: 1

   * - port
     - level in shift
   * - ``scan_en``
     - 1
   * - ``test_mode``
     - 1
   * - ``rst_n``
     - 1
   * - ``dram_rst_n``
     - 1

The ``shift`` constraints hold all four ports at these levels by case
analysis. The resets are constant in that mode, so it has no recovery or
removal check, and the reset paths are timed in the functional mode only,
where they enter through their synchronizers.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - cluster input to edge register
     - 7.30 - 3.3 (outside) - 0.22 (uncertainty) = 3.78 ns less setup and
       derate
   * - ACE-Lite input to edge register
     - 7.30 - 4.0 - 0.22 = 3.08 ns less setup and derate
   * - DFI input to edge register
     - 7.52 - 3.0 - 0.23 = 4.29 ns less setup and derate
   * - SRAM read to flip-flop at its pins
     - 7.30 - 5.27 (slow clock-to-output) - 0.22 = 1.81 ns less setup and
       derate, about 1.3 ns of slack
   * - grant loop
     - about 4.5 ns of logic in 6.6 ns (run AB, first form: 4.2 ns of
       logic and 2.9 ns of buffers; flattened, 0.355 ns short in run AC)
   * - DRAM line
     - two READ commands of burst length 8, eight ``dram_clk`` cycles
       (60.2 ns, or 8.24 bus cycles). A refresh costs about 16 of every
       1024 cycles, so a sustained stream takes 8.13 DRAM cycles a line.
       The plan's figure counts DFI cycles over 32 page hits with no refresh
       in the window.
   * - snoop decision to R select
     - 3.3 to 3.8 ns in 6.6 ns

Hold buffers are budgeted at under 3% of cell area, mostly on the SRAM write
inputs, which need about 1.0 ns of hold at the slow corner and 0.4 ns at the
fast one. The limit is 8%.

Floorplan
---------

The macros take 535,800 um2. The die is a rectangle of aspect 1.2:1, sized
for 54% starting utilization of cells and macros over the core, counted on
the netlist as it enters placement. The eFuse keep-out takes the southeast
corner, a quarter of the die width by a fifth of its height. It holds no
cells and no wiring below Metal5.

Every macro stands against a core edge with its pins facing the core, so
no logic lies behind a macro and the centre, where the grant loop and the
snoop fanout must reach both side edges equally, has no macro at all.

.. code-block:: text

   north  [ wb0, pins down ]  ACE-Lite pins, clk, rst_n, scan  [ wb1, pins down ]
          c0 port                                                      c2 port
          c1 port          arb, txn, snoop, xbar (centre)              c3 port
          [ sb, upright,                                   [ wb2, upright,
            pins east ]                                      pins west ]
   south  [ rb0, pins up ]  DFI pins, dram_clk  [ rb1, pins up ] | eFuse keep-out |

Over a macro only Metal5 is free for signals, so a macro that lies across
the data flow is a wall. At the edges the macros block only the pins of the
edge they share, and those pins are placed in the gaps: the DFI between rb0
and rb1, the ACE-Lite port between wb0 and wb1, and the clusters between
the upright macros and the north corners. Signals use Metal2 to Metal5. The
grid uses Metal1 followpins tied by via stacks to vertical TopMetal1 straps,
Metal5 stripes only over the macros' supply pins, and TopMetal2 belongs to
the chip. The derived die, the
gaps and the placed figures are in ``floorplan.rst``.

Kit-update ECO
--------------

After sign-off the kit changes in two ways, and the frozen database is
closed again by an ECO against the same targets. The update is applied by
``eco/kit_update.py`` from the installed kit into the build folder:

- Every delay cell but ``sg13g2_dlygate4sd3_1``, the longest at every
  corner, is banned, and so are ``sg13g2_nand4_1`` and ``sg13g2_nor4_1``.
- Wire capacitance rises by 12% per unit length on Metal2 to Metal5, in the
  flow's layer RC and in the extraction rules that the ECO's sign-off uses
  at every corner.

Each banned cell is replaced in place. A shorter delay cell becomes the
longest one, and hold repair then takes back any delay that setup cannot
afford. ``sg13g2_nor4_1`` becomes ``sg13g2_nor4_2``. The kit has no
four-input NAND of drive 2, so each ``sg13g2_nand4_1`` becomes a
``sg13g2_nand3_1`` whose third input is an ``sg13g2_and2_1`` of two of the
original inputs. The function is unchanged, since
!(A & B & C & D) = !(A & B & (C & D)), and the two inputs with the most
setup slack go through the AND2, so that the added stage lands off the
critical input. Before the repair, every net whose frozen wire, extracted
with the updated rules and 5% more capacitance, puts its driver over a
capacitance or slew limit, or over 0.5 ns of output slew on a path that
misses setup, gets a stronger driver (``eco/loads.tcl``), as the frozen
flow's ``routed_loads.tcl`` does after routing. The repair works on
estimated wires, which read such nets low. Setup, hold, slew and
capacitance are then repaired with allowed cells only, the new and changed
cells are legalized with every other cell held, and only the nets they
touch are routed again.

The outline, the pins and their order, and the six macros stay where the
frozen database has them (the ``[frozen]`` table of
``signoff/lichen_fsb_eco.toml``, and a check of the macro places in each
ECO stage). The changed instances are counted against the frozen database
as changed masters, added, removed and moved cells, each with its share of
all instances, beside the count of nets routed again (``eco_changes.txt``).

The ECO runs in three stages, each writing its database: swaps, repair,
legalization and global routes (``eco/place.tcl``), detailed routing and
antenna repair in one session (``eco/route.tcl``), and views, extraction
and reports (``eco/eco.tcl``). The clock trunk nets are routed again with
the changed nets, and no router starts on trunk nets that already carry
wires, because such a router cut some of them without a violation or an
error (records 031 and 032). The run on run Z's final database
(``runs/034_eco_antenna_in_routing.rst``) changed 8,363 instances, 8.65%
of the 96,690 frozen instances (1,299 changed masters, 4,766 new cells of
which 150 antenna diodes, 1,937 removed, 361 moved) and routed 17,998 nets
again, 18.3% of the signal nets. Its sign-off run passes routing, DRC,
LVS, antenna, IR drop and the frozen items. It fails on setup (-1.960 ns
at slow, the frozen grant loop under the heavier wires, where the frozen
database reads -2.194 ns on the updated rules), on 9 clock pins at
160.6 ps at typical against 150 ps, and on 10 capacitance pins and 1 slew
pin, so the ECO is not closed. On run AB's final database
(``runs/037_eco_routed_loads.rst``) the ECO changed 8,607 instances
(8.89%) and routed 18,330 nets again (18.60%). A sign-off run of its
clocks, routing, slack, electrical and frozen classes read setup
-1.295 ns at slow (-0.983 ns on the frozen database), hold +0.051 ns at
fast on the flow's extraction, and 2 capacitance pins and 1 slew pin over
their limits. DRC and IR drop were not run on that database. The earlier
runs are recorded in
``runs/030_kit_update_eco.rst`` to ``runs/032_kit_update_eco_trunks.rst``.

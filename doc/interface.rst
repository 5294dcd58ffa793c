Lichen-FSB interface
====================

Lichen-FSB connects four CPU clusters (ACE), the I/O fabric (ACE-Lite) and one
x32 DDR-266 channel (DFI 1:1). This page gives what is seen at the ports and in
the registers, in enough detail to build a testbench from it. Where two
requests can meet on one line or one resource, the outcome is stated, or the
order is stated to be free.

All addresses are byte addresses. A line is 64 bytes, carried in eight beats
of 64 bits. The line address of a byte address ``A`` is ``A[39:6]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - bus clock, 7.30 ns (137 MHz), set by the clusters. Every cluster and
       ACE-Lite signal is sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - bus-domain reset, active low, asserted asynchronously, released
       synchronously inside the block
   * - ``dram_clk``
     - in
     - DRAM clock, 7.52 ns (133 MHz), from the PHY, asynchronous to ``clk``.
       Every DFI signal is sampled and driven on its rising edge.
   * - ``dram_rst_n``
     - in
     - DRAM-domain reset, active low, asserted asynchronously, released
       synchronously inside the block
   * - ``scan_en``
     - in
     - scan shift enable. Held low in functional operation.
   * - ``test_mode``
     - in
     - test mode. Held low in functional operation.
   * - ``scan_in[7:0]``
     - in
     - scan chain inputs. Chains 0 to 5 are clocked by ``clk``, chains 6 and 7
       by ``dram_clk``.
   * - ``scan_out[7:0]``
     - out
     - scan chain outputs

Each reset releases two ``clk`` (or ``dram_clk``) cycles after its
deassertion, through a synchronizer, and each unit one cycle after that. No
ready rises before the fourth rising edge after ``rst_n`` rises. A request
held from the first cycle is then accepted after the usual arbitration. A master may
present a request in the first cycle after reset. It is held (valid high,
ready low) and accepted once the block is out of reset.

Cluster ACE ports
-----------------

The four ports are identical. Port ``cN`` uses the prefix ``cN_`` (``c0_`` to
``c3_``). Every transfer on a cluster port is one whole line, eight beats of
64 bits, in wrapping order from the beat ``addr[5:3]``. There is no length,
size or burst field. ``addr[2:0]`` is carried to the snoop address and
otherwise ignored.

.. list-table::
   :header-rows: 1

   * - channel
     - signals (direction from the block)
   * - AR
     - ``arvalid`` in, ``arready`` out, ``arid[3:0]``, ``araddr[39:0]``,
       ``arsnoop[3:0]``, ``ardomain[1:0]`` in
   * - AW
     - ``awvalid`` in, ``awready`` out, ``awid[3:0]``, ``awaddr[39:0]``,
       ``awsnoop[2:0]``, ``awdomain[1:0]`` in
   * - W
     - ``wvalid`` in, ``wready`` out, ``wdata[63:0]``, ``wstrb[7:0]``,
       ``wlast`` in
   * - R
     - ``rvalid`` out, ``rready`` in, ``rid[3:0]``, ``rdata[63:0]``,
       ``rresp[3:0]``, ``rlast`` out
   * - B
     - ``bvalid`` out, ``bready`` in, ``bid[3:0]``, ``bresp[1:0]`` out
   * - AC
     - ``acvalid`` out, ``acready`` in, ``acaddr[39:0]``, ``acsnoop[3:0]``
       out
   * - CR
     - ``crvalid`` in, ``crready`` out, ``crresp[4:0]`` in
   * - CD
     - ``cdvalid`` in, ``cdready`` out, ``cddata[63:0]``, ``cdlast`` in
   * - acknowledge
     - ``rack`` in, ``wack`` in (one-cycle pulses)

``rresp[1:0]`` is OKAY (``00``) or SLVERR (``10``), ``rresp[2]`` is PassDirty
and ``rresp[3]`` is IsShared. ``crresp`` bits are DataTransfer (0), Error (1),
PassDirty (2), IsShared (3) and WasUnique (4), and WasUnique is not used.
The block takes no exclusive accesses, so ``bresp`` is never EXOKAY.
Handshakes follow the AXI and ACE rules. In particular a valid, once raised,
stays high with its payload stable until its handshake, and the block never
waits for a ready before it raises a valid.

Supported requests
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - request
     - channel and encoding
     - snoop sent to the other three clusters
     - data source
     - response
   * - ReadNoSnoop
     - AR, ``ardomain`` 00 or 11, ``arsnoop`` 0000
     - none
     - DRAM
     - 8 beats, ``rresp[3:2]`` = 00
   * - ReadOnce
     - AR, ``ardomain`` 01 or 10, ``arsnoop`` 0000
     - ReadOnce (0000)
     - a cluster that returns data, else DRAM
     - 8 beats, ``rresp[3:2]`` = 00
   * - ReadShared
     - AR, ``ardomain`` 01 or 10, ``arsnoop`` 0001
     - ReadShared (0001)
     - a cluster that returns data, else DRAM
     - 8 beats, IsShared and PassDirty as combined below
   * - ReadUnique
     - AR, ``ardomain`` 01 or 10, ``arsnoop`` 0111
     - ReadUnique (0111)
     - a cluster that returns data, else DRAM
     - 8 beats, IsShared = 0, PassDirty as combined below
   * - CleanUnique
     - AR, ``ardomain`` 01 or 10, ``arsnoop`` 1011
     - CleanInvalid (1001)
     - none. Dirty data from a snooped cluster is written back to DRAM.
     - 1 beat, ``rresp[3:2]`` = 00
   * - MakeUnique
     - AR, ``ardomain`` 01 or 10, ``arsnoop`` 1100
     - MakeInvalid (1101)
     - none
     - 1 beat, ``rresp[3:2]`` = 00
   * - WriteNoSnoop
     - AW, ``awdomain`` 00 or 11, ``awsnoop`` 000
     - none
     - W
     - B
   * - WriteUnique
     - AW, ``awdomain`` 01 or 10, ``awsnoop`` 000
     - CleanInvalid (1001)
     - W, over the dirty line of a snooped cluster if one returns it
     - B
   * - WriteLineUnique
     - AW, ``awdomain`` 01 or 10, ``awsnoop`` 001
     - MakeInvalid (1101)
     - W
     - B
   * - WriteClean, WriteBack, WriteEvict
     - AW, ``awsnoop`` 010, 011, 101 (any domain but 11)
     - none
     - W
     - B
   * - Evict
     - AW, ``awsnoop`` 100 (any domain but 11)
     - none
     - none (no W beats)
     - B

Any other combination of ``ardomain`` and ``arsnoop``, or of ``awdomain`` and
``awsnoop``, is unsupported. It is accepted without arbitration, snoops
nobody, takes no buffer and is answered with SLVERR (8 R beats of zero data,
or, for AW, 8 W beats accepted and discarded, then B). It sets
``IRQ_STATUS.UNSUPPORTED``.

A single-beat R response (CleanUnique, MakeUnique) carries zero data and
``rlast`` = 1. The R beat of a CleanUnique is sent after any dirty line has
been written into the write buffer. Within one port, B responses follow the
AW handshake order. The first W beat of a write is accepted no earlier than
the cycle of its AW handshake, and the block takes W beats up to the one
with ``wlast``.
The strobes of WriteNoSnoop, WriteUnique and the write-back class may be any
value. WriteLineUnique must write every byte.

Every request that reads or writes DRAM takes the whole line there. The
DRAM address map is given under DFI below. Cluster requests never address the
register window.

Request acceptance
~~~~~~~~~~~~~~~~~~

A port presents its pending AR or AW to the central arbiter before the
handshake. ``arready`` or ``awready`` rises for one cycle when the request is
granted, so a request may wait with its valid high for any number of cycles.
The waits are:

- the arbiter grants one request per cycle, round robin over c0, c1, c2, c3
  and io. The last grantee drops to the lowest priority. A port whose AR or
  AW can be granted takes its turn. When both can, the port takes them
  alternately. A request that waits for any reason below never holds back
  the other channel of its port. For example, c0's WriteBack of X is granted
  in its turn while c0's AR of Z waits for a busy line or a full table.
- a port that was granted is not granted again in the next two cycles. One
  port alone therefore gets a grant at most every third cycle.
- a coherent request (ReadOnce, ReadShared, ReadUnique, CleanUnique,
  MakeUnique, WriteUnique, WriteLineUnique) waits while a transaction to the
  same line is in the transaction table (see below). WriteNoSnoop,
  ReadNoSnoop and the write-back class (WriteBack, WriteClean, WriteEvict,
  Evict) never wait for a line.
- a coherent request waits while a port that it would snoop holds a snoop
  that it has not accepted. The block sees this four cycles late, so a
  request whose handshake falls in those cycles still goes out, and its
  snoop waits in the port's spare register.
- each port, the ACE-Lite port included, holds at most four writes awaiting
  B, and a cluster port eight reads awaiting RACK, unsupported ones
  included. A cluster port also holds one unsupported read until the
  handshake of its last R beat. A ReadNoSnoop also waits while the
  DRAM command queue is nearly full.
- a table entry is reused only once every CD beat owed to it has arrived.
- a request that needs a table entry waits while all eight entries are in use.
  A WriteUnique or WriteLineUnique also waits while seven entries hold
  WriteUniques and WriteLineUniques, so such writes never fill the table.
- a read that needs a read-buffer slot waits while none is free. A write
  that takes write-buffer slots of its own waits while fewer than two slots
  are free, and a coherent request on AR, which takes one dirty-line slot,
  waits while none is free. Slots that wait for W beats therefore never fill
  the buffer. One of a WriteUnique's two slots is its dirty-line slot, which
  its snoop frees or fills without its W beats.
- a read whose ``arid`` equals that of a read of the same port that has not
  yet had its RACK waits until that RACK. A write whose ``awid`` equals that
  of a write of the same port that has not had its B handshake waits until
  then. A B handshake takes effect inside the block one cycle later, so a
  write with the same ID, and a WriteUnique or WriteLineUnique that retires
  at its WACK, see it from the second cycle after the handshake. Responses
  with equal IDs are therefore never outstanding together, and responses
  with different IDs can return in any order.

Coherent requests that wait for the same line are served in turn. The first
port whose coherent request waits for a line held by a table entry reserves
that line. When several ports start to wait in the same cycle, the first in
round-robin order after the last grantee takes the reservation. After the
entry retires, no other port is granted a coherent request to that line
until the reserving port has been granted its request to it, and a port that
then still waits, or starts to wait, reserves the line again. In the two
cycles after a grant, the channel that was granted takes no reservation,
because the request it presents then is the one just granted. The port's
other channel reserves as usual. Only a presented request reserves. One that
its own port holds back (same ID, its read or write limit) takes none, and a
reservation ends when its port no longer presents a coherent request for
the line. While seven entries hold WriteUniques and WriteLineUniques, a
WriteUnique or WriteLineUnique neither takes nor keeps a reservation, so
that a retired entry is never kept for a write that may not take it. Apart
from that case, a port that waits for a line is granted it before any other
port is granted that line twice. For example, while I/O masters poll a flag
in line X with back-to-back ReadOnce requests and c0 waits to write X, c0 is
granted X after at most one further ReadOnce. The reservation only orders
grants to the reserved line. Requests to other lines, and ReadNoSnoop,
WriteNoSnoop and the write-back class, are granted as before.

The order in which the block completes two requests to different lines is
free.

Transaction table and coherence
-------------------------------

Every coherent request, and every cluster ReadNoSnoop, takes one of eight
table entries at grant. A cluster read retires its entry when RACK arrives
after its last R beat. A WriteUnique or WriteLineUnique retires at the later
of its WACK (its B handshake on the ACE-Lite port) and the end of its snoop,
when every CR has arrived and any dirty line is in its slot. An ACE-Lite
ReadOnce retires once its line has been captured in a buffer.
ReadNoSnoop entries take no part in the same-line check.

Snoop timing
~~~~~~~~~~~~

``acvalid`` rises on each snooped port in the cycle of the requester's AR
or AW handshake, provided that port accepted its earlier snoops when they
were raised. Each port holds one spare snoop, so a port that keeps
``acready`` low for k cycles can receive the one snoop granted meanwhile up
to k cycles after that snoop's handshake. A snoop granted while the spare
waits rises in the cycle after the port accepts the spare. Later coherent requests that would
snoop it wait for their grant. ``acaddr`` is the request's address. A cluster may delay ``crvalid`` for as long as it needs,
and must return CD beats (eight, in wrapping order from ``acaddr[5:3]``) when
it sets DataTransfer. The block raises ``cdready`` only after every CR of that
snoop has arrived. A line that goes straight to its requester waits, in
addition, while the requester's R channel sends another cache-to-cache line,
also one that it starts after the last CR, so that lines follow each other
on R without a gap. A line whose requester's R channel is stalled by
``rready``, or is sending a line from DRAM, goes to the stall buffer instead
of waiting. A request that a write-back joined (see the write
buffer below) is combined, and raises ``cdready``, only after that
write-back's B handshake. The first CD beat is accepted within four cycles
of the later of the last CR and that line's last R beat, and later beats
without backpressure, except for two cycles after each line and in these
cases:

- a beat that is written into the write buffer (a dirty line passed for
  ReadOnce, CleanUnique or WriteUnique) is accepted only in its port's turn
  for the buffer's write port. The turns go round the owners that pass such
  lines, one owner a cycle, so with k of them each is given at least one turn
  in every k cycles. An owner counts from the combine of its snoop until the
  cycle after its last CD handshake, so seen at the ports another owner's
  turns can hold ``cdready`` low until two cycles after that owner's last CD
  handshake. An owner keeps its turns while it holds its beats back. W beats
  never delay a CD beat.
- a line for a cluster requester is not started while the owner's earlier
  beats still wait for the stall buffer.
- a beat that goes to the stall buffer may wait after its CD handshake while
  the stall buffer takes another owner's line or sends a beat to R, and
  behind it the owner's later beats may find ``cdready`` low. Seen at the
  ports, the stall buffer takes another owner's beat in the cycle after that
  owner's CD handshake or later, and sends a beat to R three cycles before
  that beat's ``rvalid`` rises or earlier. A line waiting in the stall buffer
  counts until its last R beat.

A beat that goes straight to R, also one of a ReadOnce line passed dirty,
never waits after its CD handshake (see Response timing). No beat waits more
than 64 cycles.

A snooped cluster that has its own WriteBack, WriteClean or WriteEvict of the
same line in progress (from the cycle its ``awvalid`` rises until its B
handshake) must hold its CR until that B handshake. A cluster never raises
``awvalid`` for a write-back of a line whose snoop it has taken and not yet
answered. The write-back class never waits for a
line, a table entry, a free slot or a snoop, so this never deadlocks. The
written-back line goes into the dirty-line slot of the request that snooped
(see the write buffer below). A read then finds no copy in the caches and is
served from DRAM, after that slot.

Combining snoop responses
~~~~~~~~~~~~~~~~~~~~~~~~~

The data source is the lowest-numbered snooped cluster whose CR has
DataTransfer = 1 and PassDirty = 1, else the lowest-numbered with
DataTransfer = 1, else DRAM. CD beats of every other cluster that set
DataTransfer are accepted and discarded.

.. list-table::
   :header-rows: 1

   * - request
     - ``rresp[3]`` IsShared
     - ``rresp[2]`` PassDirty
     - written back to DRAM
   * - ReadShared
     - OR of IsShared over the snooped CRs
     - PassDirty of the data source (0 for DRAM)
     - nothing
   * - ReadUnique
     - 0
     - PassDirty of the data source
     - nothing
   * - ReadOnce
     - 0
     - 0
     - the data source's line if its PassDirty is 1
   * - CleanUnique
     - 0
     - 0
     - the data source's line if its PassDirty is 1
   * - WriteUnique
     - (B only)
     -
     - the data source's line if its PassDirty is 1, under the written bytes
   * - MakeUnique, WriteLineUnique
     - 0 / (B only)
     -
     - nothing (CD beats, if any, are discarded)

A CR with Error = 1 sets ``IRQ_STATUS.SNOOP_ERROR`` and is otherwise combined
as if Error were 0. The final states of the requester and the snooped
clusters follow the MOESI transitions of section 2.3.2 of "Research and Design
of the LX1164 Bus Controller", with a write miss issued as ReadUnique (a read
for ownership) instead of the write there.

Response timing
~~~~~~~~~~~~~~~

A cache-to-cache beat for a cluster reaches the requester's R channel in the
third cycle after its CD handshake (``rvalid`` high in that cycle) when the
requester's R channel is idle. This holds for every beat of the line, also
when a ReadOnce line passed dirty is written into the dirty-line slot in the
same cycles. When it is busy with another line or stalled
by ``rready``, the beat goes into the stall buffer and the line is sent from
there later. The owner's CD channel never waits for the requester. A beat's
R order is the CD order. An ACE-Lite ReadOnce served by a cluster is captured in the
stall buffer and sent from there, and one served from DRAM from the read
buffer, so the bound above applies to cluster requesters only.

Lines from DRAM are sent in wrapping order from ``araddr[5:3]``. A port sends
one line at a time on R. Among lines ready for one port, the order is free.

Writes and the write buffer
---------------------------

The write buffer tracks ``WB_LINES`` line slots, a power of two between 16
and 32. The block is built with ``WB_LINES`` = 16, the value that brings the
design nearest its planned size (see ``floorplan.rst``). Slots are taken at
grant from any free slot. Every coherent request (ReadOnce, ReadShared,
ReadUnique, CleanUnique, MakeUnique, WriteUnique, WriteLineUnique) takes a
dirty-line slot for a line that must be written back. A WriteUnique takes a
second slot for its W beats. WriteNoSnoop and the write-back class take one
slot for their W beats, and Evict takes none. A WriteLineUnique's W beats go
into its dirty-line slot.

A dirty line goes into the dirty-line slot in these cases:

- a snooped cluster passes dirty data (PassDirty) for a ReadOnce,
  CleanUnique or WriteUnique. For ReadShared and ReadUnique the dirty line
  goes to the requester instead.
- a write-back-class write (WriteBack, WriteClean, WriteEvict) is granted
  while a coherent request of the same line still waits for the CR of the
  write-back's own port. The write takes no slot of its own, so it never
  waits for a free one. A second write-back joined to the same slot is
  written over the first, so DRAM receives the later write's bytes over the
  earlier write's line. For MakeUnique and WriteLineUnique, which overwrite
  every byte, its data is accepted and discarded. A write-back granted after
  its port has answered takes its own slot, and waits while fewer than two
  slots are free.

Draining
~~~~~~~~

A slot joins the drain queue once its data is complete, and slots drain to
DRAM in the order in which they joined. A slot's data is complete:

- for a slot of W beats, when its last W beat is in the buffer,
- for a dirty-line slot, when every CR of its snoop has been combined and
  any dirty line, passed by a cluster or written back into it, is in,
- for a WriteLineUnique's slot, when its last W beat is in and every CR of
  its snoop has been combined.

A dirty-line slot that receives no data is freed when every CR of its snoop
has been combined, and never reaches DRAM. A granted write whose W beats have not all arrived
holds its own slot, and a WriteUnique or WriteLineUnique also its table
entry. Because such writes never fill the table or the buffer (see Request
acceptance), they never keep a read from being granted and served, so a
master may send W data after a read of its own returns. They can delay other
writes, which wait for the same entries and slots. For example, an I/O DMA
engine may issue AW X, then read line Y, and send the W beats of X after the
read data of Y has arrived, while c0's WriteBack of Y drains ahead of that
read.

Writes to one line join in this order:

- a WriteUnique's own slot joins after its dirty-line slot. The W bytes
  therefore always land on top of the owner's line.
- a write with a slot of its own (WriteNoSnoop, or a write-back whose port
  had already answered) that is granted while a coherent request of the
  same line is in the transaction table joins after that request's
  dirty-line slot, or after that slot is freed. A line that a port passed
  earlier therefore never lands over a newer one. When the request is a
  WriteLineUnique whose W beats are still missing, the write waits only for
  the end of its snoop.
- slots that can join in the same cycle join in grant order.

A write whose B handshake came before the AW handshake of another write of
the same line therefore always reaches DRAM first. Two writes of one line
that are outstanding together, so that neither had its B handshake before
the other's AW handshake, reach DRAM in the order in which their slots join,
which is free. For example, when c0 and c3 both write bytes of X with
WriteNoSnoop and c3's W beats arrive first, c0's bytes are the ones left in
DRAM where both wrote.

``wready`` rises once the write has been granted. It may fall while the
write-buffer port carries other ports' W beats or owners' lines, and never
waits for a snoop or for another write to complete.

B is sent once every W beat is in the buffer. It never waits for a snoop,
because a WriteBack's B can be queued behind it on the same port while that
port's CR waits for the WriteBack. ``bresp`` is OKAY, or SLVERR as given
under resets. A write whose B handshake came before the AR handshake of a
read of the same line is seen by that read. A read and a write of one line
that are outstanding together are ordered freely, but the read sees every
byte of that write or none of it.

Every read of DRAM, from any port, is matched against the line addresses of
the slots that hold data for DRAM: slots whose W beats are complete, and
dirty-line slots from their grant until they drain or are freed. On a
match, the read waits until every matching slot has drained. It does not
wait for a slot whose W beats are still missing, or for any other slot.
Otherwise reads go ahead of posted writes. Writes drain when no read waits,
or when more than ``CONTROL.WB_WATERMARK`` slots are in use, and in that
second case a waiting read still goes after at most four write lines. The
sequencer counts the write lines that it starts while a read waits at the
head of its queue, starts that read once the count reaches four, and clears
the count when it starts a read line.

Non-coherent requests (ReadNoSnoop, WriteNoSnoop) of a line that a cluster
holds dirty see or overwrite DRAM only. Keeping such lines out of the caches
is the software's job.

ACE-Lite port
-------------

The I/O fabric port uses the prefix ``io_``. It has no snoop channels and no
acknowledges. Its beats are 64 bits.

.. list-table::
   :header-rows: 1

   * - channel
     - signals (direction from the block)
   * - AR
     - ``arvalid`` in, ``arready`` out, ``arid[3:0]``, ``araddr[39:0]``,
       ``arlen[7:0]``, ``arsnoop[3:0]``, ``ardomain[1:0]`` in
   * - AW
     - ``awvalid`` in, ``awready`` out, ``awid[3:0]``, ``awaddr[39:0]``,
       ``awlen[7:0]``, ``awsnoop[2:0]``, ``awdomain[1:0]`` in
   * - W
     - ``wvalid`` in, ``wready`` out, ``wdata[63:0]``, ``wstrb[7:0]``,
       ``wlast`` in
   * - R
     - ``rvalid`` out, ``rready`` in, ``rid[3:0]``, ``rdata[63:0]``,
       ``rresp[1:0]``, ``rlast`` out
   * - B
     - ``bvalid`` out, ``bready`` in, ``bid[3:0]``, ``bresp[1:0]`` out
   * - interrupt
     - ``irq`` out, level, high while ``IRQ_STATUS & IRQ_ENABLE`` is non-zero

As on the cluster ports, ``rresp`` and ``bresp`` are OKAY or SLVERR.

A request is one of:

.. list-table::
   :header-rows: 1

   * - address
     - length
     - domain and snoop
     - meaning
   * - in the register window
     - ``len`` = 0
     - any
     - register packet (one beat)
   * - outside the window
     - ``len`` = 7
     - ``domain`` 00 or 11, ``snoop`` 0
     - ReadNoSnoop or WriteNoSnoop of one line, in wrapping order from
       ``addr[5:3]``
   * - outside the window
     - ``len`` = 7
     - ``domain`` 01 or 10, ``arsnoop`` 0000 or ``awsnoop`` 000
     - ReadOnce or WriteUnique, snooping all four clusters
   * - outside the window
     - ``len`` = 7
     - ``domain`` 01 or 10, ``awsnoop`` 001
     - WriteLineUnique, snooping all four clusters
   * - any other
     -
     -
     - accepted without arbitration and answered with SLVERR (``len`` + 1
       beats of zero data, or ``len`` + 1 W beats discarded, then B). Sets
       ``IRQ_STATUS.UNSUPPORTED``.

ACE-Lite requests go through the same arbiter, same-line check, write-buffer
slots and combine as cluster requests. The io port keeps the same-ID rule of
the clusters: a read waits while a read with its ID has not finished its last
R beat, and a write while a write with its ID has not had its B handshake.
Non-snooping ACE-Lite reads use read-buffer slots 8 to 31 (up to 24 lines in
flight). Register packets are accepted by the port itself, outside the arbiter. The
port answers them in arrival order, after every earlier request of the same
channel.

The register window is ``0xFF_FFFF_0000`` to ``0xFF_FFFF_FFFF``. A register
packet addresses one 64-bit register at ``addr[15:3]``. ``addr[2:0]`` must be
0. An access to an unmapped offset, or a write to a read-only register other
than ``LOST_WRITES``, returns SLVERR (with zero read data) and changes
nothing. Bits outside a
register's fields read 0 and ignore writes.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0000_0001_4C46_5342
     - [31:0] block code, [39:32] version
   * - 0x008
     - ``CONTROL``
     - RW
     - 3 x ``WB_LINES`` / 4 (0x0C)
     - [5:0] ``WB_WATERMARK``, slots in use above which writes drain ahead
       of reads
   * - 0x010
     - ``DRAM_TIMING0``
     - RW, DRAM domain
     - 0x8489_2633
     - [3:0] tRCD 3, [7:4] tRP 3, [12:8] tRAS 6, [17:13] tRC 9, [21:18]
       tRRD 2, [25:22] tWR 2, [29:26] tWTR 1, [33:30] tMRD 2 (DRAM cycles)
   * - 0x018
     - ``DRAM_TIMING1``
     - RW, DRAM domain
     - 0x1108_A400
     - [11:0] tREFI 1024, [18:12] tRFC 10, [22:19] ``WRLAT`` 1 (DFI
       tphy_wrlat), [26:23] ``RDDATA_EN`` 2 (DFI trddata_en), [29:27] CAS
       latency code for the mode register 2
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - [0] ``DRAM_READY`` (both domains out of reset and initialization
       done), [1] ``DRAM_RESET`` (DRAM domain in reset), [2] ``CFG_BUSY``,
       [13:8] write-buffer slots in use, [19:16] table entries that hold a
       request not yet retired (an entry that only waits for owed CD beats
       is not counted)
   * - 0x028
     - ``LOST_WRITES``
     - RO, cleared by any write (OKAY)
     - 0
     - [15:0] lines lost to DRAM resets, saturating
   * - 0x030
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``LOST_WRITE``, [1] ``READ_ERROR`` (SLVERR on a DRAM read), [2]
       ``PARITY`` (write-buffer parity on drain), [3] ``SNOOP_ERROR``, [4]
       ``UNSUPPORTED``
   * - 0x038
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0], one bit for each ``IRQ_STATUS`` bit

An event sets its ``IRQ_STATUS`` bit, and ``io_irq`` follows a change of
``IRQ_STATUS`` or ``IRQ_ENABLE``, within twelve ``clk`` cycles.

A register write takes the bytes whose strobes are set. ``LOST_WRITES`` is
cleared by any write. A write to ``DRAM_TIMING0`` or ``DRAM_TIMING1`` is
applied by handshake: the block stops issuing DRAM commands from the bus
side, waits until the command queue has drained and the data enables of
every command already issued have ended, passes the value across, and
returns B only after the DRAM side has taken it. Register packets behind it
wait. A DRAM command issued before the B is timed with the old values, one
issued after it with the new values. Each
timing is counted with the value in force when the command that starts it
was issued, so a REFRESH issued before the B keeps
the old tRFC. ``STATUS.CFG_BUSY`` is 1 from the AW handshake of such a
write until its B. While the DRAM domain is in reset, such a write returns
SLVERR and changes nothing. Either reset returns both timing registers to
their reset values.

DFI port
--------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - description
   * - ``dfi_address[12:0]``, ``dfi_bank[1:0]``
     - out
     - command address and bank
   * - ``dfi_cs_n``, ``dfi_ras_n``, ``dfi_cas_n``, ``dfi_we_n``
     - out
     - command, JEDEC encoding, one per ``dram_clk`` cycle
   * - ``dfi_cke``
     - out
     - clock enable, low from reset until initialization starts
   * - ``dfi_wrdata_en``, ``dfi_wrdata[63:0]``, ``dfi_wrdata_mask[7:0]``
     - out
     - write data, two DDR beats per cycle (``[31:0]`` first). A mask bit of
       1 keeps the byte in DRAM.
   * - ``dfi_rddata_en``
     - out
     - read data enable, four cycles for each READ
   * - ``dfi_rddata[63:0]``, ``dfi_rddata_valid``
     - in
     - read data from the PHY, in order, ``[31:0]`` first
   * - ``dfi_init_start``
     - out
     - high from reset until the PHY reports ``dfi_init_complete``
   * - ``dfi_init_complete``
     - in
     - PHY initialized. The PHY holds it low for the JEDEC power-up wait.

A byte address ``A`` maps to row ``A[25:13]``, bank ``A[12:11]`` and column
``A[10:2]``. Address bits ``[39:26]`` are not decoded, so DRAM repeats every
64 MB. A line is two READ (or WRITE) commands of burst length 8, at columns
``{A[10:6], 0000}`` and ``{A[10:6], 1000}``, issued four cycles apart, which
gives eight data cycles for each line. The column address is driven on
``dfi_address[8:0]`` with ``dfi_address[10]`` = 0 (no auto-precharge).

The sequencer takes commands in order and keeps each bank's row open until a
different row, a refresh or a reset needs it closed. ``dfi_wrdata_en`` rises
``WRLAT`` cycles after each WRITE for four cycles. ``dfi_rddata_en`` rises
``RDDATA_EN`` cycles after each READ for four cycles. The PHY may return the
read data any number of cycles later, in order. Cycles without a command are
DESELECT (``dfi_cs_n`` high). Every JEDEC timing of the ``DRAM_TIMING``
registers is kept. tWR and tWTR count from the end of the write burst (the
WRITE plus five cycles for burst length 8). A WRITE follows a READ by at
least the CAS latency of the code in force, rounded up, plus four cycles, and a PRECHARGE follows a
READ by at least four cycles. A REFRESH is issued on average every tREFI
cycles, after all banks are precharged. The first follows the end of
initialization (the 200 cycles included) by at most tREFI. After a change of tREFI, the first
REFRESH may follow either value. It waits for a line already started.
The CAS latency code is that of the DDR mode register (2 for CL2, 6 for
CL2.5, 3 for CL3).

Initialization runs after each release of ``dram_rst_n``, once
``dfi_init_complete`` is high: ``dfi_cke`` high, PRECHARGE ALL, EMRS (bank
01, DLL enabled), MRS (bank 00, DLL reset, burst length 8 sequential, the
CAS latency code), PRECHARGE ALL, two REFRESH, MRS without DLL reset, then
200 cycles before the first READ. ``STATUS.DRAM_READY`` rises after that.
The CAS latency code reaches the DRAM only here, and either reset returns it
to 2, so a part that needs another code gets it written after ``dram_rst_n``
is released and before the PHY raises ``dfi_init_complete``. A code written
in that window is carried by both MRS commands of initialization.

Resets
------

A reset of one domain alone has these outcomes.

``dram_rst_n`` alone (the bus domain keeps running):

- the sequencer, the DFI outputs and the DRAM sides of the buffers are idle
  while it is asserted. ``dfi_cke`` is low and ``dfi_init_start`` high.
- every DRAM read that was in flight, or arrives meanwhile, is answered with
  SLVERR (all beats zero data, IsShared undefined). Reads served by a
  cluster are answered normally, and so is MakeUnique. A CleanUnique or
  Evict may be answered OKAY or SLVERR. A coherent read served from DRAM
  counts from its last CR: it gets SLVERR if that falls while the DRAM
  domain is in reset, and is served normally once the crossings are
  cleared.
- every write in the write buffer is lost and counted in ``LOST_WRITES``,
  with ``IRQ_STATUS.LOST_WRITE`` set. A write that had not had its B gets B
  with SLVERR. Writes that arrive meanwhile, or are granted while the
  crossings are being cleared, are accepted, answered SLVERR and counted.
  The crossings are cleared before ``STATUS.DRAM_READY`` rises, and a write
  granted after that is answered normally.
- cache-to-cache traffic and register packets continue. DRAM-bound traffic
  resumes once both domains are out of reset and the crossings have been
  cleared on both sides. A DRAM request granted after that waits for
  initialization and is then served normally. The bus side sees the reset
  begin and end through a synchronizer, so a request whose handshake falls
  within four ``clk`` cycles of either edge of ``dram_rst_n`` may get either
  outcome.

``rst_n`` alone (the DRAM domain keeps its clock):

- ``rst_n`` is the reset of the whole bus domain, so the clusters and the
  I/O fabric reset with it and no transfer survives it. Every bus-side state
  is cleared, every port's ready and valid is low, and nothing is accepted
  until the reset has been released. Writes in the buffer that have not
  drained are lost with the rest of the bus domain and are not counted.
  The DRAM side sees the reset through a synchronizer, so it may still take
  a line that was queued before ``rst_n`` fell during the first four
  ``dram_clk`` cycles after that edge. The first READ or WRITE command of
  such a line reaches the DFI at most nine ``dram_clk`` cycles after the
  edge, and no line starts after that.
- the sequencer finishes the DFI burst in progress (it may drop the second
  READ or WRITE of a line), drops the rest of its commands, closes every row, and idles until the crossings show both
  domains out of reset. Refresh goes on meanwhile. The DRAM is not
  initialized again. The DRAM side counts with the timing values it held
  until the crossings are cleared, then with the reset values.

Both resets reach every clock crossing. Each side takes the other side's
reset through a synchronizer and clears its own ends of the crossings at its
own clock edge, so no logic that keeps running is cleared asynchronously.
The pointers and flags that the resetting side clears at once pass through
one more register stage than the reset, so the running side has stopped
reading a crossing before a cleared value can reach it. For example, a
single-beat I/O read that waits for read-buffer fill 5 is answered with
SLVERR when ``dram_rst_n`` falls, never with stale data, even when the
cleared fill count arrives through its synchronizer a cycle early. Each
reset must be held low for at least three cycles of both ``clk`` and
``dram_clk``, so that the other side is sure to see it. Both ends of every
crossing restart from empty.

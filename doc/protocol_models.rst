Protocol models
===============

The coherence protocol of Lichen-FSB is checked with two small Murphi models
before its RTL is written. ``model/murphi/messages.m`` follows the messages
of the protocol between the clusters, the io port, the transaction table and
the write buffer. ``model/murphi/pipeline.m`` follows the grant and snoop
pipeline cycle by cycle with its registers and tables. Both are checked with
rumur (Debian package ``rumur``), whose generated C is compiled with
``gcc -O2 -mcx16`` and run on two threads.

.. code-block:: sh

   make -C model/murphi          # both models, each fails after 300 s
   make -C model/murphi faults   # ten broken variants, each must fail

Each fault variant is a copy of a model in ``build/model/`` with one rule
changed by ``sed``. The target passes only when rumur finds a counterexample
in the copy.

Message model
-------------

The model has two clusters, the io port and one line X of two halves. Each
half holds a one-bit value, so a line has four values. Clusters issue
ReadShared, ReadUnique (a write miss, section 2.3.2 of "Research and Design
of the LX1164 Bus Controller" with the write replaced by a read for
ownership), CleanUnique and WriteBack, and store into lines they hold
Exclusive or Modified. The io port issues ReadOnce, WriteUnique of half 1
alone or of the whole line, and WriteNoSnoop of another line, which only
occupies a slot. The block has two table entries and two write-buffer slots
that drain in grant order.

Every coherent request takes a dirty-line slot at grant, and a WriteUnique
takes a second slot for its W beats. The dirty-line slot takes a line passed
dirty for a ReadOnce, CleanUnique or WriteUnique, and the line of a
redirected WriteBack. It drains once every CR is in, any dirty line has
arrived and every redirected WriteBack has written it. ``wready`` and B
never wait for a snoop. An io WriteUnique retires at the later of its B
handshake and the end of its snoop, and its bytes count as the latest value
from then on.

Every message is a variable that its receiver takes in a rule of its own
(AR or AW presented and granted, AC, CR, CD, W, R, B, RACK). A message that
arrives in a state that does not expect it stops the check. A cluster whose
WriteBack is presented or granted holds its CR until the WriteBack's B. A
cluster answering a ReadOnce snoop from Modified or Owned may pass the dirty
line and keep a clean copy. Reads from DRAM wait until every slot of X has
drained.

The model checks:

- ownership: at most one cluster holds the line Modified or Owned, and a
  cluster in Modified or Exclusive holds the only copy
- data: every valid copy holds the latest value, every read returns a line
  value that was the latest at some time while the read was in the table,
  and DRAM holds the latest value once no cluster owns the line and the
  buffer is empty
- order: at most one coherent transaction of the line is in the table
- deadlock: rumur's deadlock check, and a liveness property that from every
  state the block can return to idle with an empty buffer

Every store flips its half and every io write writes the inverse of the
latest value, so a lost write always changes what a later read sees.
Clusters store only to half 0, and the io port writes half 1 or both halves.

With two slots, every WriteUnique fills the buffer, and a read's dirty-line
slot with a WriteNoSnoop behind it fills it too. The oldest slot then waits
for a snoop that a cluster holds for its WriteBack, and the check shows that
the redirected WriteBack still completes.

The check explores 873,720 states (3,138,764 rules fired) in about 26 s.

The model leaves out MakeUnique, WriteLineUnique, WriteClean, WriteEvict,
Evict, ReadNoSnoop, WriteUnique from a cluster, silent eviction, ReadUnique
from Shared, clean copies that return data, the ID rules, beats within a
line, the read and stall buffers, the register window, error responses and
resets. The discarded write-back of a racing MakeUnique or WriteLineUnique
is therefore not checked. Two slots also mean that a WriteBack granted
before a WriteUnique never shares the buffer with it.

Pipeline model
--------------

The model has three ports (c0, c1 and io), two lines, a two-entry table,
three write-buffer slots and a three-by-two match matrix. Each rule firing
is one bus clock. A port's request passes through the master, the edge
register and the centre request register, and the grant register drives
``arready`` or ``awready`` and the AC registers one cycle later. The pointer
is one-hot and starts from each of its eight values. In one cycle at most
one new request is presented and at most one of these happens: ``acready``
at one cluster, a CR, the retirement of an entry whose CRs are in (RACK or
B), or the drain of the oldest slot once its snoop is over. c0 reads either
line, c1 reads line 0 or writes it back, and the io port writes either line
with WriteUnique.

A read takes a dirty-line slot and a WriteUnique takes a dirty-line slot and
a data slot. c1 holds a CR for line 0 while its WriteBack of line 0 is
presented, and presents no such WriteBack while it holds an unanswered snoop
of line 0. A WriteBack granted while an entry of its line waits for c1's CR
takes no slot.

The model checks:

- no two coherent transactions of one line are in the table at once
- each match-matrix row of a valid request register equals the comparison of
  that request with every valid table entry
- a granted coherent request's snoop is in the AC register of every port it
  snoops in its handshake cycle
- the master still presents the granted request when ``ready`` rises
- each grant goes to the first eligible port after the last grantee, the
  pointer holds while nobody is granted, and it is one-hot after the first
  grant from any start value
- from every state, every pending request can still be accepted (deadlock
  and livelock)

The check explores 663,805 states (5,189,765 rules fired) in about 204 s,
most of it in the liveness proof.

The model leaves out the alternation of one port's AR and AW, the ID waits,
non-coherent requests, data beats and the B of a write-back (which follows
its handshake without waiting on anything), the combine itself, the read and
stall buffers and the contents of the write buffer. The message model covers
the combine and the buffer contents.

Decisions
---------

The specification leaves a few rules to the implementation. The models use
the following choices.

- A port drops its request from its edge register in its own handshake
  cycle, because it drives ``ready`` itself.
- A granted port is not granted again in the next three cycles. The trace
  below shows why two are not enough.
- A coherent request also waits while a request granted in the previous
  cycle will snoop one of its ports. That snoop is still in the grant
  register and reaches the AC register only in the next cycle.
- A write-back is redirected into a dirty-line slot only while the snoop
  still waits for the CR of the write-back's own port (see below).
- The block has taken a cluster's CR before that cluster's next ``awvalid``
  reaches the arbiter. The CR needs one register to reach the table, and the
  AW needs two to reach the arbiter, so the RTL should meet this, but no
  model checks it.
- A cluster whose CleanUnique loses its copy to another snoop before the
  grant stays Invalid when the response comes.

The holdoff follows from this trace of one WriteBack from c1, with nothing
else requested:

- cycle 0: ``awvalid`` rises, and the edge register samples it (copy A).
- cycle 1: A moves to the centre register, and the edge register samples
  copy B.
- cycle 2: the arbiter grants A into the grant register. Copy C is sampled.
- cycle 3: the grant register loads c1's ready register. B is at the centre
  and copy D is sampled, because ``awready`` is not yet high.
- cycle 4: ``awready`` is high and the handshake happens. C is at the
  centre. The edge register does not sample.
- cycle 5: D is at the centre. The edge register is empty.
- cycle 6: the centre register is empty.

The stale copies B, C and D are at the centre in cycles 3, 4 and 5, so the
port must sit out three cycles after its grant. With two, D is granted in
cycle 5 and ``awready`` rises again in cycle 7 for a request that was
already accepted. Two cycles are enough only if the port also stops loading
its edge register when the grant register shows its grant (cycle 3), so that
copy D is never sampled. Clearing the edge register in the handshake cycle
alone does not remove D. We derived this from the trace and have not run
the model with that change.

Counterexamples
---------------

Each counterexample below is a fault variant of ``make faults`` and becomes
a testbench case. The line is X, with bytes 0 to 31 as half 0 and bytes 32
to 63 as half 1.

WriteBack in its own slot (``messages_no_merge``)
   The racing write-back takes a slot of its own. c0 reads X with
   ReadShared, stores to bytes 0 to 31 and raises AW WriteBack X. The io
   port's WriteUnique X with strobes on bytes 32 to 63 is granted first and
   takes both slots. c0 holds its CR, the io W beats land and io gets B,
   but the WriteBack finds no free slot and nothing can move. With more
   slots the WriteBack would drain after the io bytes and undo them. The
   testbench runs this with c0's ``crvalid`` held until its B and checks
   the line in DRAM and a later ReadOnce.

Redirected write-back waiting for a slot (``messages_slot_wait``)
   The redirected write-back still needs a free slot. As above, c0 holds X
   Modified with AW WriteBack X raised, and the io WriteUnique X fills the
   buffer. Its oldest slot waits for c0's CR and the WriteBack waits for a
   slot, so nothing can move. The testbench fills the buffer (WriteNoSnoop
   of other lines behind a ReadShared or WriteUnique of X whose snoop c0
   holds) and checks that c0's B comes.

WriteBack from a port that has answered (``messages_any_port``)
   The write-back is redirected whenever the snoop waits, as the interface
   now states. c1 reads X with ReadUnique and stores. The io ReadOnce X is
   granted. c0 answers with no copy, but its CR is not yet taken. c1 answers
   with PassDirty, keeps X Exclusive, stores again and raises AW WriteBack
   X. The WriteBack is granted while the snoop still waits for c0 and goes
   into the ReadOnce's dirty-line slot. Its W beats land, then c1's CD beats
   (the older line) land in the same slot, and DRAM loses the second store.
   The testbench delays c0's ``crvalid`` for the io ReadOnce, lets c1 pass
   dirty, store and write back, and checks DRAM.

WriteUnique in one slot (``messages_one_slot``)
   The W beats and the dirty line share one slot. c0 holds X Modified after
   a store. The io WriteUnique X of bytes 32 to 63 is granted, its W beats
   land, and c0 answers CleanInvalid with its dirty line, which overwrites
   the io bytes. The testbench sends the io W beats before c0's ``crvalid``
   and checks DRAM.

WriteBack waiting for its line (``messages_no_exemption``)
   Write-backs fall under the same-line check. c0 holds X Modified and
   raises AW WriteBack X. c1's ReadShared X is granted and snoops c0, which
   holds its CR until the WriteBack's B. The WriteBack waits for the line,
   and no rule can fire. The testbench holds c0's ``crvalid`` until its B
   and checks that c1's R arrives with the written-back data.

Read ahead of a matching write (``messages_no_match``)
   DRAM reads pass the write buffer. c1 holds X Modified after a store,
   writes it back and gets B while its write is still in the buffer. c0's
   ReadShared X finds no copy and reads DRAM. The testbench presents c0's
   read in the cycle after c1's B and checks that c0 reads c1's data.

Stale copy of a granted request (``pipeline_holdoff2``)
   The holdoff is two cycles. c1 presents one WriteBack and nothing else is
   requested, as in the trace above. The testbench presents single requests
   from one port with idle cycles between and checks one ``awready`` for
   each request.

Snoop behind the grant register (``pipeline_ac_register``)
   The grant register is left out of the AC-busy check. c1 presents
   ReadShared of line A and, one cycle later, the io port presents
   WriteUnique of line B. c0 holds ``acready`` low. c1 is granted in cycle n
   and the io port in cycle n + 1, because c0's AC register is still empty
   then. In cycle n + 2 the io port handshakes while c0's AC register still
   holds c1's snoop. The testbench holds ``acready`` low on c0 and checks
   that ``acvalid`` of every snoop rises in its requester's handshake cycle.

Same-cycle allocation missing from the match matrix (``pipeline_no_bypass``)
   A new entry's column is compared with the request registers of the old
   cycle. c0 presents ReadShared X and c1 presents ReadShared X one cycle
   later. c0 is granted in the cycle in which c1's request reaches the
   centre, and c1's row then misses c0's entry. The testbench checks that
   c1's AR handshake comes only after c0's RACK.

Full buffer behind a held snoop (``pipeline_no_redirect``)
   Write-backs always need a slot. c0's read of line 0 is granted and takes
   a dirty-line slot, and c1 holds its CR because its WriteBack of line 0 is
   presented. The io WriteUnique of line 1 takes the two remaining slots.
   The oldest slot waits for c1's CR and the WriteBack waits for a slot. The
   testbench holds c1's ``crvalid`` for its WriteBack and fills the buffer
   with other lines' writes. rumur reports the liveness violation without a
   trace, so this is the case the variant was written for, not a printed
   trace.

Changes to the interface
------------------------

The models show that ``doc/interface.rst`` needs these changes.

- "a port that was granted is not granted again in the next two cycles. One
  port alone therefore gets a grant at most every third cycle." becomes "in
  the next three cycles" and "at most every fourth cycle", unless the port
  stops loading its edge register when its grant arrives.
- "a coherent request waits while a port that it would snoop has both its
  snoop registers in use" gains "counting a snoop granted in the previous
  cycle".
- "a write-back-class write ... is granted while a coherent request of the
  same line waits for its snoop responses" becomes "... while a coherent
  request of the same line still waits for the CR of the write's own port".
  A write-back of a cluster that has answered takes a slot of its own, after
  the dirty-line slot. Otherwise a line passed dirty for a ReadOnce can land
  over the newer written-back line (``messages_any_port``).
- The interface should state that the block takes a cluster's CR before
  that cluster's later ``awvalid`` reaches the arbiter, or that a cluster
  raises ``awvalid`` for a write-back only after the CR handshake of every
  snoop of that line.

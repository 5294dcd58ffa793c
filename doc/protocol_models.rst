Protocol models
===============

The coherence protocol of Lichen-FSB is checked with two small Murphi models.
``model/murphi/messages.m`` follows the messages of the protocol between the
clusters, the io port, the transaction table and the write buffer.
``model/murphi/pipeline.m`` follows the grant and snoop pipeline cycle by
cycle with its registers and tables. Both are checked with rumur (Debian
package ``rumur``), whose generated C is compiled with ``gcc -O2 -mcx16`` and
run on two threads.

.. code-block:: sh

   make -C model/murphi          # both models, each fails after 300 s
   make -C model/murphi faults   # fourteen broken variants, each must fail

The pipeline model is checked twice, once as written and once with c1
presenting its AR and its AW together (``pipeline_paired``). Each fault
variant is a copy of a model in ``build/model/`` with one rule changed by
``sed``. The target passes only when rumur finds a counterexample in the copy.

Message model
-------------

The model has two clusters, the io port and a coherent line X of two halves.
Each half holds a one-bit value, so X has four values. Clusters issue
ReadShared, ReadUnique (a write miss, section 2.3.2 of "Research and Design
of the LX1164 Bus Controller" with the write replaced by a read for
ownership), CleanUnique and WriteBack, and store into lines they hold
Exclusive or Modified. The io port issues ReadOnce, WriteUnique of half 1
alone or of the whole line, and a DMA copy. The block has two table entries
and two write-buffer slots.

The DMA copy reads line Y and writes line Z, both outside the coherent
domain. The io port presents AW WriteNoSnoop Z, and after its handshake reads
Y with ReadNoSnoop. The W beats of Z are sent only once the read data of Y
has arrived. c1 writes Y with WriteNoSnoop, so a slot of Y can be granted
after the copy's slot of Z and be needed by the copy's read.

Every coherent request takes a dirty-line slot at grant, and a WriteUnique
takes a second slot for its W beats. The dirty-line slot takes a line passed
dirty for a ReadOnce, CleanUnique or WriteUnique, and the line of a
redirected WriteBack. A slot joins the drain queue once its data is complete,
and the queue drains in join order:

- a slot of W beats is complete with its last W beat,
- a dirty-line slot is complete once every CR is in, any dirty line has
  arrived and every redirected WriteBack has written it. One that received no
  data is freed instead,
- a WriteUnique's own slot joins after its dirty-line slot, and a write with
  a slot of its own that was granted while a dirty-line slot of its line was
  pending (a WriteBack from a port that had answered, DR-18) joins after that
  slot,
- slots that can join together join in grant order.

A read from DRAM waits for every queued slot of its line and every pending
dirty-line slot of its line, but never for W beats that have not arrived.
``wready`` and B never wait for a snoop or for the drain queue. An io
WriteUnique retires at the later of its B handshake and the end of its snoop,
and its bytes count as the latest value from then on.

Every message is a variable that its receiver takes in a rule of its own
(AR or AW presented and granted, AC, CR, CD, W, R, B, RACK). A message that
arrives in a state that does not expect it stops the check. A cluster whose
WriteBack is presented or granted holds its CR until the WriteBack's B
(DR-10). A cluster answering a ReadOnce snoop from Modified or Owned may pass
the dirty line and keep a clean copy.

The model checks:

- ownership: at most one cluster holds X Modified or Owned, and a cluster in
  Modified or Exclusive holds the only copy
- data: every valid copy holds the latest value of X, every read of X returns
  a value that was the latest at some time while the read was in the table,
  and the copy's read of Y returns a value of Y that was the latest at some
  time after its AR handshake
- the last write to reach DRAM is the newest: DRAM holds the latest value of
  X once no slot of X, no owner and no write of X remains, and the same for Y
- order: at most one coherent transaction of X is in the table
- deadlock: rumur's deadlock check, and a liveness property that from every
  state the block can return to idle with an empty buffer

Every store flips its half and every io write writes the inverse of the
latest value, so a lost or misordered write always changes what a later read
or DRAM holds. Clusters store only to half 0, and the io port writes half 1
or both halves.

rumur reports a cover property that is never reached as an error, so the
model also has to reach these sequences:

.. list-table::
   :header-rows: 1

   * - cover property
     - sequence
   * - WriteBack into the slot of an io WriteUnique that waits for its CR
     - the io WriteUnique of X is granted while c0 presents its WriteBack of
       X, and the WriteBack joins the dirty-line slot (DR-10)
   * - io WriteUnique granted behind a WriteBack in its own slot
     - the WriteBack is granted first, and the WriteUnique snoops c0 before
       c0's B
   * - WriteBack B while its CR for an io WriteUnique is held
     - c0 gets its B while it still holds the CR of the WriteUnique's snoop
   * - WriteUnique bytes complete behind their dirty-line slot
     - the io W beats are in before the snoop ends
   * - WriteBack of a port that answered behind the dirty-line slot
     - the DR-18 case
   * - copy read of Y waits for a drain while the copy holds a slot
     - the DMA copy case

The check explores 4,718,640 states (18,527,408 rules fired) in about 165 s,
most of it in the liveness proof.

The model leaves out MakeUnique, WriteLineUnique, WriteClean, WriteEvict,
Evict, WriteUnique from a cluster, silent eviction, ReadUnique from Shared,
clean copies that return data, the ID rules, beats within a line, the read
and stall buffers, the register window, error responses and resets. The
copy writes a non-coherent line, because a WriteUnique takes both slots and
would leave none for the write of Y. Only c1 writes Y, and nothing reads Z.
A slot joins the queue in the step in which its data completes, so the model
has no cycle between the two. The example in ``interface.rst``, a copy whose
read of Y is coherent while c0 writes Y back, is not modelled as such.

Pipeline model
--------------

The model has three ports (c0, c1 and io), two lines, a two-entry table,
three write-buffer slots and a match-matrix row for each channel of each
port. Each rule firing is one bus clock. A request passes through the
master, the edge register and the centre request register, and the grant
register drives ``arready`` or ``awready`` and the AC registers one cycle
later. The pointer is one-hot and starts from each of its eight values. In
one cycle at most one new request is presented and at most one of these
happens: ``acready`` at one cluster, a CR, the retirement of an entry whose
CRs are in (RACK or B), or the drain of a slot. c0 reads line 1, c1 reads
line 1 or writes back line 0, and the io port writes either line with
WriteUnique. In ``pipeline_paired``, c1 may present its read and its
write-back together, and the io port writes line 0 only.

A port is eligible when either of its channels can be granted, and it
alternates between them when both can. A read takes a dirty-line slot and a
WriteUnique takes a dirty-line slot and a data slot. A slot joins the drain
queue once the snoop of its line is over, and not before an older slot of
its line that still waits for a snoop. c1 holds a CR for line 0 while its
WriteBack of line 0 is presented, and presents no such WriteBack while it
holds an unanswered snoop of line 0. A WriteBack granted while an entry of
its line waits for c1's CR takes no slot.

Line reservations follow ``interface.rst``. A coherent request that waits
for a line held by a table entry reserves the line if nobody holds it. When
several start to wait in the same cycle, the first in round-robin order after
the last grantee takes it. Until the reserving port is granted its request
to the line, no other port is granted a coherent request to that line.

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
- a port whose write-back can be granted is eligible, whatever its AR waits
  for
- a port that waits for a line is granted it before any other port is
  granted that line twice, as ``interface.rst`` states
- a reservation always belongs to a port whose request is at the centre
- deadlock: rumur's stuttering check, which fails in any state where no
  rule changes the state, so no request can move

.. list-table::
   :header-rows: 1

   * - check
     - states
     - rules fired
     - time
   * - ``pipeline``
     - 1,326,400
     - 8,519,619
     - 204 s
   * - ``pipeline_paired``
     - 890,907
     - 6,039,440
     - 155 s

Both were measured on the shared machine under load, so the times vary.

The earlier model proved a liveness property, that every pending request can
still be accepted from every state. With the second channel of c1, the
reservations and the new drain order, that proof no longer finishes in five
minutes for either port mix, so we removed it and use the stuttering check.
A request that starves while other requests keep moving is therefore caught
only by the two bounded-wait checks above, and ``pipeline_paired`` has no
liveness check at all. c0 no longer reads line 0, and c1 no longer reads the
line that it writes back. The reservation checks cover three ports, while the
block has five.

The model also leaves out the ID waits, non-coherent requests, data beats
and the B of a write-back (which follows its handshake without waiting on
anything), the combine itself, the read and stall buffers and the contents
of the write buffer. The message model covers the combine and the buffer
contents.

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
  still waits for the CR of the write-back's own port.
- The block has taken a cluster's CR before that cluster's next ``awvalid``
  reaches the arbiter. The CR needs one register to reach the table, and the
  AW needs two to reach the arbiter, so the RTL should meet this, but no
  model checks it.
- A cluster whose CleanUnique loses its copy to another snoop before the
  grant stays Invalid when the response comes.
- The request copies of the channel granted last do not wait and do not
  reserve a line during the holdoff. They belong to a request that has
  already been accepted (``pipeline_stale_reserve``). We also ran
  ``pipeline_paired`` once with the whole port left out of the reservation
  during its holdoff, as the RTL's holdoff flags would do it, and it passed
  (878,998 states).
- A reservation is taken from the match matrix of the cycle after the
  entry's grant, so the round-robin order then starts after the port that
  was just granted the line.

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
copy D is never sampled. We derived this from the trace and have not run
the model with that change.

Fault variants
--------------

Every variant below fails. The second column names the rule that the
variant breaks, the third what rumur reports.

.. list-table::
   :header-rows: 1

   * - variant
     - rule broken
     - result
   * - ``messages_no_exemption``
     - write-backs exempt from the same-line check
     - deadlock
   * - ``messages_no_merge``
     - racing write-back into the dirty-line slot
     - deadlock
   * - ``messages_slot_wait``
     - redirected write-back needs no free slot
     - deadlock
   * - ``messages_any_port``
     - redirect only while the write-back's own port has not answered
     - last write of X to reach memory is not the newest
   * - ``messages_one_slot``
     - second slot for a WriteUnique's W beats
     - last write of X to reach memory is not the newest
   * - ``messages_no_match``
     - DRAM reads wait for matching slots
     - copy reads a stale Y
   * - ``messages_grant_order``
     - slots join when complete, reads ignore W beats still missing
     - deadlock
   * - ``pipeline_holdoff2``
     - three-cycle holdoff
     - a reservation does not belong to a waiting port
   * - ``pipeline_no_bypass``
     - same-cycle allocation in the match matrix
     - match matrix disagrees with the table
   * - ``pipeline_ac_register``
     - grant register counted as a busy AC
     - snoop not out in the handshake cycle
   * - ``pipeline_no_redirect``
     - redirected write-back needs no slot
     - deadlock
   * - ``pipeline_no_reservation``
     - line reservation
     - a port granted a line twice while another waits
   * - ``pipeline_ar_first``
     - a port offers whichever channel can be granted
     - a blocked read hides a write-back
   * - ``pipeline_stale_reserve``
     - stale copies do not reserve
     - a reservation does not belong to a waiting port

Counterexamples
---------------

Each counterexample below becomes a testbench case. The line is X, with bytes
0 to 31 as half 0 and bytes 32 to 63 as half 1.

Drain in grant order (``messages_grant_order``)
   Slots join the drain queue at grant, and reads also wait for W beats
   that have not arrived. The io port presents AW WriteNoSnoop Z and is
   granted the first slot. c1's WriteNoSnoop Y is granted the second slot,
   its W beats arrive and c1 gets B. The io port's ReadNoSnoop Y now waits
   for the Y slot, which waits behind the Z slot, whose W beats wait for
   the read of Y. The testbench runs this DMA copy with a write of Y from a
   cluster granted between the copy's AW and AR, and checks that the read
   returns the new Y and that both lines reach DRAM.

WriteBack in its own slot (``messages_no_merge``)
   The racing write-back takes a slot of its own. c0 reads X with
   ReadShared, stores to bytes 0 to 31 and raises AW WriteBack X. The io
   port's WriteUnique X with strobes on bytes 32 to 63 is granted first and
   takes both slots. c0 holds its CR, the io W beats land and io gets B,
   but the WriteBack finds no free slot and nothing can move. With more
   slots the WriteBack would join after the io bytes and undo them. The
   testbench runs this with c0's ``crvalid`` held until its B and checks
   the line in DRAM and a later ReadOnce.

Redirected write-back waiting for a slot (``messages_slot_wait``)
   The redirected write-back still needs a free slot. As above, c0 holds X
   Modified with AW WriteBack X raised, and the io WriteUnique X fills the
   buffer. Its dirty-line slot waits for c0's CR and the WriteBack waits for
   a slot, so nothing can move. The testbench fills the buffer with slots
   that cannot join (WriteUnique of lines whose snoops c0 holds) and checks
   that c0's B comes.

WriteBack from a port that has answered (``messages_any_port``)
   The write-back is redirected whenever the snoop waits. c1 reads X with
   ReadUnique and stores. The io ReadOnce X is granted. c0 answers with no
   copy, but its CR is not yet taken. c1 answers with PassDirty, keeps X
   Exclusive, stores again and raises AW WriteBack X. The WriteBack is
   granted while the snoop still waits for c0 and goes into the ReadOnce's
   dirty-line slot. Its W beats land, then c1's CD beats (the older line)
   land in the same slot, and DRAM loses the second store. The testbench
   delays c0's ``crvalid`` for the io ReadOnce, lets c1 pass dirty, store
   and write back, and checks DRAM.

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
   DRAM reads pass the write buffer. c1's WriteNoSnoop Y joins the queue
   and c1 gets B, then the copy's read of Y is issued before the slot has
   drained and returns the old Y. The testbench presents a read of the line
   in the cycle after a write's B, for Y and for a written-back X, and
   checks the data.

Stale copy of a granted request (``pipeline_holdoff2``)
   The holdoff is two cycles. c1 presents one WriteBack and nothing else is
   requested, as in the trace above, and copy D is at the centre after the
   holdoff. rumur now first reports a stale copy of a coherent request that
   reserves the line of its own accepted request. The earlier model, without
   reservations, showed the stale write-back granted a second time. The
   testbench presents single requests from one port with
   idle cycles between and checks one ``ready`` for each request.

Snoop behind the grant register (``pipeline_ac_register``)
   The grant register is left out of the AC-busy check. c0 reads line 1,
   and one cycle later the io port presents WriteUnique of line 0. c1 holds
   ``acready`` low. c0 is granted in cycle n and the io port in cycle
   n + 1, because c1's AC register is still empty then. In cycle n + 2 the
   io port handshakes while c1's AC register still holds c0's snoop. The
   testbench holds ``acready`` low on one cluster and checks that
   ``acvalid`` of every snoop rises in its requester's handshake cycle.

Same-cycle allocation missing from the match matrix (``pipeline_no_bypass``)
   A new entry's column is compared with the request registers of the old
   cycle. c0 and c1 present reads of one line a cycle apart. c0 is granted
   in the cycle in which c1's request reaches the centre, and c1's row then
   misses c0's entry. The testbench checks that c1's AR handshake comes only
   after c0's RACK.

Full buffer behind a held snoop (``pipeline_no_redirect``)
   Write-backs always need a slot. c1 presents a WriteBack of line 0 while
   the io port's WriteUnique of line 0 waits for c1's CR. The three slots
   hold that WriteUnique's dirty-line slot and two slots of line 0 that join
   only after it, so the WriteBack finds no free slot and c1 never answers.
   The testbench holds c1's ``crvalid`` for its WriteBack and fills the
   buffer with writes of the same line.

Overtaken waiter (``pipeline_no_reservation``)
   Lines are not reserved. The io port's WriteUnique of line 1 holds the
   line, and c0's read of line 1 waits for it. The io port presents a
   second WriteUnique of line 1, which waits behind c0's read. When c0's
   entry retires, only one slot is free, so the io write cannot be granted
   and c0's next read of line 1 is granted again. The testbench keeps the
   buffer nearly full with other lines' writes while one cluster reads a
   line back to back, and checks that the io write of that line is granted
   before the cluster's second read after it started to wait.

Read hiding a write-back (``pipeline_ar_first``)
   A port offers whichever channel its alternation points at. c0 reads line
   1 and is granted. c1 presents a read of line 1 and, a cycle later, a
   WriteBack of line 0, and its alternation points at the AR. The read waits
   for c0's entry, keeps the port's turn, and the write-back never reaches
   the arbiter. If the busy entry waited for c1's CR, which c1 holds for the
   write-back, nothing could move. The
   testbench holds a cluster's AR on a busy line, raises its WriteBack of
   another line whose snoop it holds, and checks the B.

Stale copy reserving a line (``pipeline_stale_reserve``)
   The copies left at the centre after a grant may reserve. The io port's
   WriteUnique of line 0 is granted, and in the next cycle its stale copy
   sees line 0 held by its own entry and reserves the line for the io port.
   The copies then leave, and every other coherent request of line 0 stays
   masked until the io port writes line 0 again. The testbench follows a
   coherent request with a read of the same line from another port and
   checks that the read is granted once the entry retires.

What the models settled
-----------------------

The models settled three rules, which "Lichen-FSB interface" now states.

- The hold-off after a grant stays at two cycles, because the port stops
  loading its edge register when its grant arrives. Request acceptance keeps
  "a port that was granted is not granted again in the next two cycles".
- A coherent request waits while a port that it would snoop holds a snoop
  that it has not accepted, which the block sees four cycles late. Request
  acceptance says so, with the spare register that takes the snoop of a
  request granted in those cycles.
- The copy of a request that has just been granted takes no reservation
  (``pipeline_stale_reserve``). The reservation paragraph of Request
  acceptance says which copy is kept out.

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
   make -C model/murphi faults   # six broken variants, each must fail

Each fault variant is a copy of a model in ``build/model/`` with one rule
removed by ``sed``. The target passes only when rumur finds a counterexample
in the copy.

Message model
-------------

The model has two clusters, the io port and one line of two halves. Each half
holds a one-bit value, so a line has four values. Clusters issue ReadShared,
ReadUnique (a write miss, section 2.3.2 of "Research and Design of the LX1164
Bus Controller" with the write replaced by a read for ownership),
CleanUnique and WriteBack, and store into lines they hold Exclusive or
Modified. The io port issues ReadOnce and WriteUnique, either to half 1 alone
or to the whole line. The block has two table entries and two write-buffer
slots that drain in grant order.

Every message is a variable that its receiver takes in a rule of its own
(AR or AW presented and granted, AC, CR, CD, W, R, B, RACK). A message that
arrives in a state that does not expect it stops the check. A cluster whose
WriteBack is presented or granted holds its CR until the WriteBack's B. This
is the strictest reading of the interface. Reads from DRAM wait until every
write-buffer slot of their line has drained.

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
Clusters store only to half 0, and the io port always writes half 1.

The check explores 760,168 states (2,856,408 rules fired) in about 25 s.

The model leaves out MakeUnique, WriteLineUnique, WriteClean, WriteEvict,
Evict, the non-coherent requests, WriteUnique from a cluster, silent
eviction, ReadUnique from Shared, clean copies that return data, the ID
rules, beats within a line, the read and stall buffers, the register
window, error responses and resets. With the first nine of these the check
had not finished after ten minutes and 34 million states. The one line also
means that the buffer is never full of other lines' writes.

Pipeline model
--------------

The model has three ports (c0, c1 and io), two lines, a two-entry table, two
write-buffer slots and a three-by-two match matrix. Each rule firing is one
bus clock. A port's request passes through the master, the edge register and
the centre request register, and the grant register drives ``arready`` or
``awready`` and the AC registers one cycle later, as in the plan. The
pointer is one-hot and starts from each of its eight values. In one cycle at
most one new request is presented and at most one of these happens:
``acready`` at one cluster, a CR, the retirement of an entry whose CRs are in
(RACK or B), or the drain of the oldest slot once its snoop is combined. c0
reads either line, c1 reads line 0 or writes it back, and the io port writes
either line with WriteUnique.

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

The check explores 691,286 states (5,689,001 rules fired) in about 200 s, of
which about 145 s go to the liveness proof.

The model leaves out the alternation of one port's AR and AW, the ID waits,
non-coherent requests, data beats, the combine itself, the read and stall
buffers and the contents of the write buffer. The message model covers the
combine and the buffer contents.

Decisions
---------

The specification leaves a few rules to the implementation. The models use
the following choices.

- A port drops its request from its edge register in its own handshake
  cycle, because it drives ``ready`` itself.
- A granted port is not granted again in the next three cycles, not two. The
  arbiter sees a request two registers after the port, and the port learns of
  the grant two registers after the arbiter, so three stale copies of a
  granted request reach the arbiter.
- A coherent request also waits while a request granted in the previous
  cycle will snoop one of its ports. That snoop is still in the grant
  register and reaches the AC register only in the next cycle.
- A write-back granted while a CleanUnique, WriteUnique or WriteLineUnique
  of its line waits for its snoop writes its line into that request's slot
  and takes no slot of its own. The waiting request's W beats land later, on
  top, because ``wready`` rises only after the combine. This write-back never
  needs a free slot, which also removes a deadlock when the buffer is full and
  its oldest slot waits for that snoop.
- A cluster whose CleanUnique loses its copy to another snoop before the
  grant stays Invalid when the response comes.

Counterexamples
---------------

Each counterexample below becomes a testbench case. The first three are
faults of the plan that the models found, the last three are the fault
variants of ``make faults``. The line is X, with bytes 0 to 31 as half 0 and
bytes 32 to 63 as half 1.

WriteBack buried under a partial write
   This was found with the slot merge left out (``messages_no_merge``). c1
   reads X with ReadUnique, stores to bytes 0 to 31 and raises AW WriteBack
   X. The io port's WriteUnique X with strobes on bytes 32 to 63 only is
   granted first, and c1 holds its CR. The WriteBack is granted next and
   gets the younger slot, then B, then c1 answers the CR with no copy. The io
   W beats land in the older slot. c0's ReadShared X drains both slots and
   reads bytes 32 to 63 from c1's old line. The testbench runs this with
   c1's ``crvalid`` held until its B and checks c0's R data.

Stale copy of a granted request
   This was found with a two-cycle mask (``pipeline_holdoff2``). c1 presents
   one WriteBack and nothing else is requested. It is granted in cycle 2 and
   accepted in cycle 3. The edge register sampled it again in cycle 2,
   before the port saw the grant. That copy reaches the centre in cycle 4 and
   is granted in cycle 5, so ``awready`` rises in cycle 6 for a request that
   has already been accepted. The testbench presents single requests from one port with idle cycles between
   and checks one ``awready`` for each request.

Snoop behind the grant register
   This was found with the grant register left out of the AC-busy check
   (``pipeline_ac_register``). c1 presents ReadShared of line A and, one
   cycle later, the io port presents WriteUnique of line B. c0 holds
   ``acready`` low. c1 is granted in cycle n and the io port in cycle n + 1,
   because c0's AC register is still empty then. In cycle n + 2 the io port
   handshakes while c0's AC register still holds c1's snoop. The testbench
   holds ``acready`` low on c0 and checks that ``acvalid`` of every snoop
   rises in its requester's handshake cycle.

Same-cycle allocation missing from the match matrix
   ``pipeline_no_bypass`` compares a new entry's column with the request
   registers of the old cycle. c0 presents ReadShared X and c1 presents
   ReadShared X one cycle later. c0 is granted in the cycle in which c1's
   request reaches the centre, and c1's row then misses c0's entry. The
   testbench checks that c1's AR handshake comes only after c0's RACK.

WriteBack waiting for its line
   ``messages_no_exemption`` puts write-backs under the same-line check. c0
   holds X Modified and raises AW WriteBack X. c1's ReadShared X is granted
   and snoops c0, which holds its CR until the WriteBack's B. The WriteBack
   waits for the line, and no rule can fire. The testbench holds c0's
   ``crvalid`` until its B and checks that c1's R arrives with the written
   back data.

Read ahead of a matching write
   ``messages_no_match`` lets DRAM reads pass the write buffer. c1 holds X
   Modified after a store, writes it back and gets B while its write is still
   in the buffer. c0's ReadShared X finds no copy and reads DRAM. The
   testbench presents c0's read in the cycle after c1's B and checks that c0
   reads c1's data.

Changes to the interface
------------------------

The models show that ``doc/interface.rst`` needs these changes.

- "a port that was granted is not granted again in the next two cycles. One
  port alone therefore gets a grant at most every third cycle." becomes "in
  the next three cycles" and "at most every fourth cycle".
- "a coherent request waits while a port that it would snoop has an AC
  outstanding (sent and not yet accepted)" gains "or has one due in the next
  cycle from the previous grant".
- "A snooped cluster that has its own WriteBack, WriteClean or WriteEvict of
  the same line in progress may hold its CR until that write's B handshake."
  does not say whether "in progress" starts at ``awvalid`` or at the AW
  handshake. We read it as ``awvalid``. The paragraph then needs the
  outcome for a waiting CleanUnique, WriteUnique or WriteLineUnique, as
  follows. "If the snoop is of a CleanUnique, WriteUnique or WriteLineUnique
  that takes a slot, the written-back line goes into that request's slot
  under its written bytes." The sentence "Every write except Evict takes a
  write-buffer slot at its grant." then needs "except Evict and a write-back
  merged into a waiting request's slot".
- The interface does not say what a cluster with a write-back in progress
  may answer if it does not hold its CR. The model only holds. Either the
  interface requires holding, or it states the answer (as for the line
  before the write-back) and the model gains that case.

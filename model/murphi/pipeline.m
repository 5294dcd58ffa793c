-- Lichen-FSB grant and snoop pipeline, one rule firing per bus clock

const
  PORTS: 3;
  CLUSTERS: 2;
  LINES: 2;
  ENTRIES: 2;
  SLOTS: 3;
  HOLDOFF: 3;
  NONE: 3;

  -- PAIRED = 1 lets c1 present its AR and its AW together. The io port
  -- writes lines below IO_LINES.
  PAIRED: 0;
  IO_LINES: 2;

type
  Port: 0..PORTS - 1;
  PortOrNone: 0..PORTS;
  Cluster: 0..CLUSTERS - 1;
  LineAddress: 0..LINES - 1;
  EntryIndex: 0..ENTRIES - 1;
  SlotIndex: 0..SLOTS - 1;
  SlotCount: 0..SLOTS;
  Holdoff: 0..HOLDOFF;

  Channel: enum { AR, AW };
  Kind: enum { Read, Write, WriteBack };

  Request: record
    valid: boolean;
    kind: Kind;
    line: LineAddress;
  end;

  PortRequests: array [Channel] of Request;
  Eligibility: array [Port] of array [Channel] of boolean;

  Entry: record
    valid: boolean;
    line: LineAddress;
    port: Port;
    waiting: array [Cluster] of boolean;
  end;

  AcRegister: record
    valid: boolean;
    entry: EntryIndex;
  end;

  SlotEntry: record
    line: LineAddress;
    snooping: boolean;
  end;

  -- One new request and one response from a cluster or DRAM per cycle.
  -- Offer 0 is no request, offers 1 to 5 are listed in OfferRequest.
  Offer: 0..5;
  EventKind: enum { Quiet, AcReady, CrValid, Complete, Drain };

var
  master: array [Port] of PortRequests;
  edge: array [Port] of PortRequests;
  centre: array [Port] of PortRequests;
  match: array [Port] of array [Channel] of array [EntryIndex] of boolean;
  holdoff: array [Port] of Holdoff;
  preferAw: array [Port] of boolean;
  pointer: array [Port] of boolean;
  everGranted: boolean;

  -- grant register at the centre, ready registers at the port edges
  granted: PortOrNone;
  grantedChannel: Channel;
  grantedRequest: Request;
  grantedEntry: EntryIndex;
  ready: PortOrNone;
  readyChannel: Channel;
  readyRequest: Request;
  readyEntry: EntryIndex;

  -- line reservations, and the ports granted a line while another waited
  reservation: array [LineAddress] of PortOrNone;
  passed: array [Port] of array [Port] of boolean;

  table: array [EntryIndex] of Entry;
  ac: array [Cluster] of AcRegister;
  crQueue: array [Cluster] of array [EntryIndex] of EntryIndex;
  crCount: array [Cluster] of 0..ENTRIES;
  slot: array [SlotIndex] of SlotEntry;
  slotsUsed: SlotCount;

-- request classes

function Coherent(k: Kind): boolean;
begin
  return k != WriteBack;
end;

-- slots of a request that is not redirected
function SlotsFor(k: Kind): SlotCount;
begin
  return (k = Write ? 2 : 1);
end;

function Snoops(p: Port; c: Cluster): boolean;
begin
  return p != c;
end;

-- c0 and c1 read line 1, c1 writes back line 0, and the io port writes
-- either line with WriteUnique.
function OfferRequest(o: Offer): Request;
var
  q: Request;
begin
  q.valid := true;
  switch o
  case 1, 2:
    q.kind := Read;
    q.line := 1;
  case 3:
    q.kind := WriteBack;
    q.line := 0;
  else
    q.kind := Write;
    q.line := o - 4;
  endswitch;
  return q;
end;

function OfferPort(o: Offer): Port;
begin
  return (o <= 1 ? 0 : (o <= 3 ? 1 : 2));
end;

function OfferChannel(o: Offer): Channel;
begin
  return (o = 3 | o >= 4 ? AW : AR);
end;

-- a write-back is in progress from awvalid, and B follows its handshake
function WriteBackInProgress(c: Cluster; line: LineAddress): boolean;
begin
  return master[c][AW].valid & master[c][AW].kind = WriteBack
    & master[c][AW].line = line;
end;

-- no awvalid for a write-back of a line whose snoop is taken and unanswered
function OfferAllowed(o: Offer): boolean;
var
  q: Request;
  c: Cluster;
begin
  if o = 0 then
    return true;
  endif;
  q := OfferRequest(o);
  if master[OfferPort(o)][OfferChannel(o)].valid
     | (PAIRED = 0 & master[OfferPort(o)][OfferChannel(o) = AR ? AW : AR].valid)
     | q.line >= IO_LINES & OfferPort(o) = 2 then
    return false;
  endif;
  if q.kind != WriteBack then
    return true;
  endif;
  c := OfferPort(o);
  return !exists i: EntryIndex do
    i < crCount[c] & table[crQueue[c][i]].line = q.line
  endexists;
end;

-- arbiter

function LineBusy(p: Port; ch: Channel): boolean;
begin
  return exists e: EntryIndex do match[p][ch][e] endexists;
end;

function FreeEntry(): boolean;
begin
  return exists e: EntryIndex do !table[e].valid endexists;
end;

-- Every port here has at most one coherent channel.
function WaitingChannel(p: Port): Channel;
begin
  if centre[p][AR].valid & Coherent(centre[p][AR].kind) then
    return AR;
  endif;
  return AW;
end;

-- The channel granted last still has stale copies at the centre during the
-- holdoff. They must neither wait nor reserve, or a port would reserve the
-- line of a request that has already been accepted.
function Waits(p: Port): boolean;
var
  ch: Channel;
begin
  ch := WaitingChannel(p);
  return centre[p][ch].valid & Coherent(centre[p][ch].kind)
    & !(holdoff[p] != 0 & ch = (preferAw[p] ? AR : AW));
end;

function WaitLine(p: Port): LineAddress;
begin
  return centre[p][WaitingChannel(p)].line;
end;

function Reserved(p: Port; line: LineAddress): boolean;
begin
  return reservation[line] != NONE & reservation[line] != p;
end;

-- A grant made in the previous cycle has its AC still in the grant register,
-- so it counts as outstanding at the ports it will snoop.
function AcBusy(p: Port): boolean;
begin
  return exists c: Cluster do
    Snoops(p, c)
    & (ac[c].valid
       | (granted != NONE & Coherent(grantedRequest.kind) & Snoops(granted, c)))
  endexists;
end;

-- A write-back granted while a request of its line waits for its port's CR
-- goes into that request's dirty-line slot and needs no slot of its own.
function Redirected(p: Port; q: Request): boolean;
begin
  return q.kind = WriteBack & p < CLUSTERS
    & exists i: EntryIndex do
        table[i].valid & table[i].line = q.line & table[i].waiting[p]
      endexists;
end;

function Eligible(p: Port; ch: Channel): boolean;
var
  q: Request;
begin
  q := centre[p][ch];
  if !q.valid then
    return false;
  endif;

  -- same-line check, write-backs exempt
  if Coherent(q.kind) & LineBusy(p, ch) then
    return false;
  endif;

  -- line reserved for another port
  if Coherent(q.kind) & Reserved(p, q.line) then
    return false;
  endif;

  if Coherent(q.kind) & (!FreeEntry() | AcBusy(p)) then
    return false;
  endif;
  if Redirected(p, q) then
    return true;
  endif;
  return slotsUsed + SlotsFor(q.kind) <= SLOTS;
end;

procedure FindEligible(var eligible: Eligibility);
begin
  for p: Port do
    for ch: Channel do
      eligible[p][ch] := Eligible(p, ch);
    endfor;
  endfor;
end;

-- A port offers the channel that can be granted, and alternates when both
-- can.
function OfferedChannel(p: Port; eligible: Eligibility): Channel;
begin
  if eligible[p][AW] & (!eligible[p][AR] | preferAw[p]) then
    return AW;
  endif;
  return AR;
end;

function PortEligible(p: Port; eligible: Eligibility): boolean;
begin
  return holdoff[p] = 0 & eligible[p][OfferedChannel(p, eligible)];
end;

function PortEligibleNow(p: Port): boolean;
var
  eligible: Eligibility;
begin
  FindEligible(eligible);
  return PortEligible(p, eligible);
end;

-- A pointer with no set bit or more than one is read as its lowest set bit,
-- or port 0 when none is set.
function LastGrantee(): Port;
begin
  for p: Port do
    if pointer[p] then
      return p;
    endif;
  endfor;
  return 0;
end;

-- priority mask form, as the logic computes it
function Winner(eligible: Eligibility): PortOrNone;
var
  last: Port;
begin
  last := LastGrantee();
  for p: Port do
    if p > last & PortEligible(p, eligible) then
      return p;
    endif;
  endfor;
  for p: Port do
    if p <= last & PortEligible(p, eligible) then
      return p;
    endif;
  endfor;
  return NONE;
end;

-- cyclic search, for the check
function CyclicWinner(eligible: Eligibility): PortOrNone;
var
  p: Port;
begin
  for step: 1..PORTS do
    p := (LastGrantee() + step) % PORTS;
    if PortEligible(p, eligible) then
      return p;
    endif;
  endfor;
  return NONE;
end;

function ColumnBit(q: Request; line: LineAddress): boolean;
begin
  return q.valid & Coherent(q.kind) & q.line = line;
end;

-- write buffer

-- A slot joins the drain queue once its snoop is over, and not before an
-- older slot of its line that still waits for a snoop.
function Joined(s: SlotIndex): boolean;
begin
  return s < slotsUsed & !slot[s].snooping
    & !exists t: SlotIndex do
        t < s & slot[t].snooping & slot[t].line = slot[s].line
      endexists;
end;

-- cluster and DRAM side

function EventEnabled(event: EventKind; index: 0..1): boolean;
begin
  switch event
  case Quiet:
    return index = 0;
  case AcReady:
    return ac[index].valid;
  case CrValid:
    return crCount[index] > 0
         & !WriteBackInProgress(index, table[crQueue[index][0]].line);
  case Complete:
    return table[index].valid
         & !exists c: Cluster do table[index].waiting[c] endexists;
  case Drain:
    return index = 0 & exists s: SlotIndex do Joined(s) endexists;
  endswitch;
end;

-- clock

ruleset offer: Offer; event: EventKind; index: 0..1 do
  rule "clock"
    OfferAllowed(offer) & EventEnabled(event, index)
  ==>
  var
    nextMaster: array [Port] of PortRequests;
    nextEdge: array [Port] of PortRequests;
    nextCentre: array [Port] of PortRequests;
    nextTable: array [EntryIndex] of Entry;
    nextAc: array [Cluster] of AcRegister;
    nextMatch: array [Port] of array [Channel] of array [EntryIndex] of boolean;
    winner: PortOrNone;
    channel: Channel;
    request: Request;
    newEntry: EntryIndex;
    allocated: boolean;
    drained: boolean;
    blocked: array [Port] of boolean;
    waiting: array [Port] of boolean;
    first: PortOrNone;
    last: Port;
    eligible: Eligibility;
    retired: array [EntryIndex] of boolean;
    arrived: array [Port] of array [Channel] of boolean;
    e: EntryIndex;
  begin
    nextMaster := master;
    nextTable := table;
    nextAc := ac;
    for i: EntryIndex do
      retired[i] := false;
    endfor;

    switch event
    case AcReady:
      crQueue[index][crCount[index]] := ac[index].entry;
      crCount[index] := crCount[index] + 1;
      undefine nextAc[index];
      nextAc[index].valid := false;
    case CrValid:
      e := crQueue[index][0];
      if !table[e].valid | !table[e].waiting[index] then
        error "CR that no snoop waits for";
      endif;
      nextTable[e].waiting[index] := false;
      if crCount[index] > 1 then
        crQueue[index][0] := crQueue[index][1];
      else
        undefine crQueue[index][0];
      endif;
      undefine crQueue[index][ENTRIES - 1];
      crCount[index] := crCount[index] - 1;

      -- cdready and the combine once every CR is in
      if !exists c: Cluster do nextTable[e].waiting[c] endexists then
        for s: SlotIndex do
          if s < slotsUsed & slot[s].snooping & slot[s].line = table[e].line then
            slot[s].snooping := false;
          endif;
        endfor;
      endif;
    case Complete:
      retired[index] := true;
      undefine nextTable[index];
      nextTable[index].valid := false;
    case Drain:
      drained := false;
      for s: SlotIndex do
        if !drained & Joined(s) then
          drained := true;
          for t: SlotIndex do
            if t >= s & t < SLOTS - 1 then
              slot[t] := slot[t + 1];
            endif;
          endfor;
        endif;
      endfor;
      undefine slot[SLOTS - 1];
      slotsUsed := slotsUsed - 1;
    endswitch;

    -- handshake in the ready cycle
    if ready != NONE then
      if master[ready][readyChannel] != readyRequest then
        error "ready for a request that the master no longer presents";
      endif;
      undefine nextMaster[ready][readyChannel];
      nextMaster[ready][readyChannel].valid := false;
    endif;
    if offer != 0 then
      nextMaster[OfferPort(offer)][OfferChannel(offer)] := OfferRequest(offer);
    endif;

    -- edge and centre request registers
    for p: Port do
      for ch: Channel do
        if master[p][ch].valid & !(ready = p & readyChannel = ch) then
          nextEdge[p][ch] := master[p][ch];
        else
          undefine nextEdge[p][ch];
          nextEdge[p][ch].valid := false;
        endif;
        nextCentre[p][ch] := edge[p][ch];
        arrived[p][ch] := nextCentre[p][ch].valid & !centre[p][ch].valid;
      endfor;
    endfor;

    -- ready and AC from the grant register
    ready := granted;
    undefine readyChannel;
    undefine readyRequest;
    undefine readyEntry;
    if granted != NONE then
      readyChannel := grantedChannel;
      readyRequest := grantedRequest;
      if Coherent(grantedRequest.kind) then
        readyEntry := grantedEntry;
        for c: Cluster do
          if Snoops(granted, c) & !nextAc[c].valid then
            nextAc[c].valid := true;
            nextAc[c].entry := grantedEntry;
          endif;
        endfor;
      endif;
    endif;

    -- coherent requests that wait this cycle, and those held by a table entry
    for p: Port do
      waiting[p] := Waits(p);
      blocked[p] := waiting[p] & LineBusy(p, WaitingChannel(p));
    endfor;

    -- grant
    FindEligible(eligible);
    last := LastGrantee();
    winner := Winner(eligible);
    assert winner = CyclicWinner(eligible) "grant is not the round-robin choice";
    if winner != NONE then
      channel := OfferedChannel(winner, eligible);
      request := centre[winner][channel];
    endif;
    allocated := false;
    granted := winner;
    undefine grantedChannel;
    undefine grantedRequest;
    undefine grantedEntry;
    if winner != NONE then
      everGranted := true;
      grantedChannel := channel;
      grantedRequest := request;
      preferAw[winner] := channel = AR;
      for p: Port do
        pointer[p] := p = winner;
      endfor;

      if Coherent(request.kind) then
        for i: EntryIndex do
          if !allocated & !table[i].valid then
            allocated := true;
            newEntry := i;
          endif;
        endfor;
        assert allocated "granted with no free entry";
        grantedEntry := newEntry;
        nextTable[newEntry].valid := true;
        nextTable[newEntry].line := request.line;
        nextTable[newEntry].port := winner;
        for c: Cluster do
          nextTable[newEntry].waiting[c] := Snoops(winner, c);
        endfor;

        -- the reservation is used up, and every other waiter is passed over
        if reservation[request.line] = winner then
          reservation[request.line] := NONE;
        endif;
        for p: Port do
          passed[winner][p] := false;
          if p != winner & waiting[p] & WaitLine(p) = request.line then
            assert !passed[p][winner] "a port is granted a line twice while another waits";
            passed[p][winner] := true;
          endif;
        endfor;
      endif;

      -- write-buffer slots at grant, the dirty-line slot first
      if !Redirected(winner, request) then
        slot[slotsUsed].line := request.line;
        slot[slotsUsed].snooping := Coherent(request.kind);
        slotsUsed := slotsUsed + 1;
        if request.kind = Write then
          slot[slotsUsed].line := request.line;
          slot[slotsUsed].snooping := false;
          slotsUsed := slotsUsed + 1;
        endif;
      endif;
    endif;

    -- the first waiter after the last grantee takes a free reservation
    for line: LineAddress do
      if reservation[line] = NONE then
        first := NONE;
        for step: 1..PORTS do
          if first = NONE then
            first := (last + step) % PORTS;
            if !(blocked[first] & WaitLine(first) = line) then
              first := NONE;
            endif;
          endif;
        endfor;
        reservation[line] := first;
      endif;
    endfor;

    -- a port that no longer waits has not been passed over
    for p: Port do
      if !waiting[p] then
        for q: Port do
          passed[p][q] := false;
        endfor;
      endif;
    endfor;

    -- a granted port sits out the next cycles
    for p: Port do
      if p = winner then
        holdoff[p] := HOLDOFF;
      elsif holdoff[p] != 0 then
        holdoff[p] := holdoff[p] - 1;
      endif;
    endfor;

    -- match matrix: column on allocate or retire, row on arrival
    for p: Port do
      for ch: Channel do
        for i: EntryIndex do
          if retired[i] then
            nextMatch[p][ch][i] := false;
          elsif allocated & i = newEntry then
            nextMatch[p][ch][i] := ColumnBit(nextCentre[p][ch], nextTable[i].line);
          elsif arrived[p][ch] then
            nextMatch[p][ch][i] := nextTable[i].valid
                                 & ColumnBit(nextCentre[p][ch], nextTable[i].line);
          else
            nextMatch[p][ch][i] := match[p][ch][i];
          endif;
        endfor;
      endfor;
    endfor;

    master := nextMaster;
    edge := nextEdge;
    centre := nextCentre;
    table := nextTable;
    ac := nextAc;
    match := nextMatch;
  endrule;
endruleset;

-- any pointer value after reset

ruleset bits: 0..7 do
  startstate
    for p: Port do
      for ch: Channel do
        undefine master[p][ch];
        master[p][ch].valid := false;
        undefine edge[p][ch];
        edge[p][ch].valid := false;
        undefine centre[p][ch];
        centre[p][ch].valid := false;
        for i: EntryIndex do
          match[p][ch][i] := false;
        endfor;
      endfor;
      holdoff[p] := 0;
      preferAw[p] := false;
      for q: Port do
        passed[p][q] := false;
      endfor;
    endfor;
    pointer[0] := bits % 2 = 1;
    pointer[1] := (bits / 2) % 2 = 1;
    pointer[2] := bits / 4 = 1;
    everGranted := false;
    granted := NONE;
    ready := NONE;
    for line: LineAddress do
      reservation[line] := NONE;
    endfor;
    for i: EntryIndex do
      undefine table[i];
      table[i].valid := false;
    endfor;
    for c: Cluster do
      undefine ac[c];
      ac[c].valid := false;
      crCount[c] := 0;
    endfor;
    slotsUsed := 0;
  endstartstate;
endruleset;

invariant "one coherent transaction per line"
  forall i: EntryIndex do forall j: EntryIndex do
    i != j & table[i].valid & table[j].valid -> table[i].line != table[j].line
  endforall endforall;

invariant "match matrix agrees with the table"
  forall p: Port do forall ch: Channel do forall i: EntryIndex do
    centre[p][ch].valid
    -> match[p][ch][i] = (table[i].valid & ColumnBit(centre[p][ch], table[i].line))
  endforall endforall endforall;

invariant "snoop goes out in the handshake cycle"
  ready != NONE & Coherent(readyRequest.kind)
  -> forall c: Cluster do
       Snoops(ready, c) -> ac[c].valid & ac[c].entry = readyEntry
     endforall;

invariant "pointer is one-hot after the first grant"
  everGranted -> (pointer[0] ? 1 : 0) + (pointer[1] ? 1 : 0) + (pointer[2] ? 1 : 0) = 1;

invariant "a blocked read never hides a write-back"
  forall p: Port do
    holdoff[p] = 0 & centre[p][AW].valid & centre[p][AW].kind = WriteBack
    & Eligible(p, AW)
    -> PortEligibleNow(p)
  endforall;

invariant "a reservation belongs to a waiting port"
  forall line: LineAddress do
    reservation[line] != NONE
    -> centre[reservation[line]][WaitingChannel(reservation[line])].valid
  endforall;

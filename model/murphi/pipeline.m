-- Lichen-FSB grant and snoop pipeline, one rule firing per bus clock

const
  PORTS: 3;
  CLUSTERS: 2;
  LINES: 2;
  ENTRIES: 2;
  SLOTS: 3;
  HOLDOFF: 3;
  NONE: 3;

type
  Port: 0..PORTS - 1;
  PortOrNone: 0..PORTS;
  Cluster: 0..CLUSTERS - 1;
  LineAddress: 0..LINES - 1;
  EntryIndex: 0..ENTRIES - 1;
  SlotIndex: 0..SLOTS - 1;
  SlotCount: 0..SLOTS;
  Holdoff: 0..HOLDOFF;

  Kind: enum { Read, Write, WriteBack };

  Request: record
    valid: boolean;
    kind: Kind;
    line: LineAddress;
  end;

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
  -- Offer 0 is no request, offer 1 + 2 * p + k is option k of port p.
  Offer: 0..2 * PORTS;
  EventKind: enum { Quiet, AcReady, CrValid, Complete, Drain };

var
  master: array [Port] of Request;
  edge: array [Port] of Request;
  centre: array [Port] of Request;
  match: array [Port] of array [EntryIndex] of boolean;
  holdoff: array [Port] of Holdoff;
  pointer: array [Port] of boolean;
  everGranted: boolean;

  -- grant register at the centre, ready registers at the port edges
  granted: PortOrNone;
  grantedRequest: Request;
  grantedEntry: EntryIndex;
  ready: array [Port] of boolean;
  readyRequest: Request;
  readyEntry: EntryIndex;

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

function OfferRequest(o: Offer): Request;
var
  q: Request;
  option: 0..1;
  p: Port;
begin
  p := (o - 1) / 2;
  option := (o - 1) % 2;
  q.valid := true;
  switch p
  case 0:
    q.kind := Read;
    q.line := option;
  case 1:
    q.kind := (option = 0 ? Read : WriteBack);
    q.line := 0;
  else
    q.kind := Write;
    q.line := option;
  endswitch;
  return q;
end;

function OfferPort(o: Offer): Port;
begin
  return (o - 1) / 2;
end;

-- a write-back is in progress from awvalid, and B follows its handshake
function WriteBackInProgress(c: Cluster; line: LineAddress): boolean;
begin
  return master[c].valid & master[c].kind = WriteBack & master[c].line = line;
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
  if q.kind != WriteBack then
    return true;
  endif;
  c := OfferPort(o);
  return !exists i: EntryIndex do
    i < crCount[c] & table[crQueue[c][i]].line = q.line
  endexists;
end;

-- arbiter

function LineBusy(p: Port): boolean;
begin
  return exists e: EntryIndex do match[p][e] endexists;
end;

function FreeEntry(): boolean;
begin
  return exists e: EntryIndex do !table[e].valid endexists;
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

function Eligible(p: Port): boolean;
var
  k: Kind;
begin
  if !centre[p].valid | holdoff[p] != 0 then
    return false;
  endif;
  k := centre[p].kind;

  -- same-line check, write-backs exempt
  if Coherent(k) & LineBusy(p) then
    return false;
  endif;

  if Coherent(k) & (!FreeEntry() | AcBusy(p)) then
    return false;
  endif;
  if Redirected(p, centre[p]) then
    return true;
  endif;
  return slotsUsed + SlotsFor(k) <= SLOTS;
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
function Winner(): PortOrNone;
var
  last: Port;
begin
  last := LastGrantee();
  for p: Port do
    if p > last & Eligible(p) then
      return p;
    endif;
  endfor;
  for p: Port do
    if p <= last & Eligible(p) then
      return p;
    endif;
  endfor;
  return NONE;
end;

-- cyclic search, for the check
function CyclicWinner(): PortOrNone;
var
  p: Port;
begin
  for step: 1..PORTS do
    p := (LastGrantee() + step) % PORTS;
    if Eligible(p) then
      return p;
    endif;
  endfor;
  return NONE;
end;

function ColumnBit(q: Request; line: LineAddress): boolean;
begin
  return q.valid & Coherent(q.kind) & q.line = line;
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
    return index = 0 & slotsUsed > 0 & !slot[0].snooping;
  endswitch;
end;

-- clock

ruleset offer: Offer; event: EventKind; index: 0..1 do
  rule "clock"
    (offer = 0 | !master[OfferPort(offer)].valid) & OfferAllowed(offer)
    & EventEnabled(event, index)
  ==>
  var
    nextMaster: array [Port] of Request;
    nextEdge: array [Port] of Request;
    nextCentre: array [Port] of Request;
    nextTable: array [EntryIndex] of Entry;
    nextAc: array [Cluster] of AcRegister;
    nextMatch: array [Port] of array [EntryIndex] of boolean;
    winner: PortOrNone;
    newEntry: EntryIndex;
    allocated: boolean;
    retired: array [EntryIndex] of boolean;
    arrived: array [Port] of boolean;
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
      for s: SlotIndex do
        if s < SLOTS - 1 then
          slot[s] := slot[s + 1];
        endif;
      endfor;
      undefine slot[SLOTS - 1];
      slotsUsed := slotsUsed - 1;
    endswitch;

    -- handshake in the ready cycle
    for p: Port do
      if ready[p] then
        if master[p] != readyRequest then
          error "ready for a request that the master no longer presents";
        endif;
        undefine nextMaster[p];
        nextMaster[p].valid := false;
      endif;
    endfor;
    if offer != 0 then
      nextMaster[OfferPort(offer)] := OfferRequest(offer);
    endif;

    -- edge and centre request registers
    for p: Port do
      if master[p].valid & !ready[p] then
        nextEdge[p] := master[p];
      else
        undefine nextEdge[p];
        nextEdge[p].valid := false;
      endif;
      nextCentre[p] := edge[p];
      arrived[p] := nextCentre[p].valid & !centre[p].valid;
    endfor;

    -- ready and AC from the grant register
    for p: Port do
      ready[p] := granted = p;
    endfor;
    undefine readyRequest;
    undefine readyEntry;
    if granted != NONE then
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

    -- grant
    winner := Winner();
    assert winner = CyclicWinner() "grant is not the round-robin choice";
    allocated := false;
    granted := winner;
    undefine grantedRequest;
    undefine grantedEntry;
    if winner != NONE then
      everGranted := true;
      grantedRequest := centre[winner];
      for p: Port do
        pointer[p] := p = winner;
      endfor;

      if Coherent(centre[winner].kind) then
        for i: EntryIndex do
          if !allocated & !table[i].valid then
            allocated := true;
            newEntry := i;
          endif;
        endfor;
        assert allocated "granted with no free entry";
        grantedEntry := newEntry;
        nextTable[newEntry].valid := true;
        nextTable[newEntry].line := centre[winner].line;
        nextTable[newEntry].port := winner;
        for c: Cluster do
          nextTable[newEntry].waiting[c] := Snoops(winner, c);
        endfor;
      endif;

      -- write-buffer slots at grant, the dirty-line slot first
      if !Redirected(winner, centre[winner]) then
        slot[slotsUsed].line := centre[winner].line;
        slot[slotsUsed].snooping := Coherent(centre[winner].kind);
        slotsUsed := slotsUsed + 1;
        if centre[winner].kind = Write then
          slot[slotsUsed].line := centre[winner].line;
          slot[slotsUsed].snooping := false;
          slotsUsed := slotsUsed + 1;
        endif;
      endif;
    endif;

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
      for i: EntryIndex do
        if retired[i] then
          nextMatch[p][i] := false;
        elsif allocated & i = newEntry then
          nextMatch[p][i] := ColumnBit(nextCentre[p], nextTable[i].line);
        elsif arrived[p] then
          nextMatch[p][i] := nextTable[i].valid & ColumnBit(nextCentre[p], nextTable[i].line);
        else
          nextMatch[p][i] := match[p][i];
        endif;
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
      undefine master[p];
      master[p].valid := false;
      undefine edge[p];
      edge[p].valid := false;
      undefine centre[p];
      centre[p].valid := false;
      for i: EntryIndex do
        match[p][i] := false;
      endfor;
      holdoff[p] := 0;
      ready[p] := false;
    endfor;
    pointer[0] := bits % 2 = 1;
    pointer[1] := (bits / 2) % 2 = 1;
    pointer[2] := bits / 4 = 1;
    everGranted := false;
    granted := NONE;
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
  forall p: Port do forall i: EntryIndex do
    centre[p].valid
    -> match[p][i] = (table[i].valid & ColumnBit(centre[p], table[i].line))
  endforall endforall;

invariant "snoop goes out in the handshake cycle"
  forall p: Port do
    ready[p] & Coherent(readyRequest.kind)
    -> forall c: Cluster do
         Snoops(p, c) -> ac[c].valid & ac[c].entry = readyEntry
       endforall
  endforall;

invariant "pointer is one-hot after the first grant"
  everGranted -> (pointer[0] ? 1 : 0) + (pointer[1] ? 1 : 0) + (pointer[2] ? 1 : 0) = 1;

-- deadlock and livelock
liveness "every request can be served"
  forall p: Port do !master[p].valid endforall;

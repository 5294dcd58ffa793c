-- Lichen-FSB coherence messages: two clusters and the io port on one line

const
  CLUSTERS: 2;
  IO: 2;
  ENTRIES: 2;
  SLOTS: 2;
  DRAM: 2;
  Y_WRITER: 1;

type
  Cluster: 0..CLUSTERS - 1;
  Port: 0..CLUSTERS;
  Source: 0..CLUSTERS;
  Half: 0..1;
  Value: 0..1;
  EntryIndex: 0..ENTRIES - 1;
  SlotIndex: 0..SLOTS - 1;
  SlotCount: 0..SLOTS;
  Writers: 0..3;
  LineCode: 0..3;

  -- X is coherent, and Y and Z are not. The io copy reads Y and writes Z,
  -- and one cluster writes Y.
  LineName: enum { X, Y, Z };

  LineState: enum { Invalid, Shared, Exclusive, Owned, Modified };

  Request: enum {
    ReadOnce, ReadShared, ReadUnique, CleanUnique, WriteUnique, WriteBack,
    WriteNoSnoop
  };

  SnoopKind: enum { SnoopReadOnce, SnoopReadShared, SnoopReadUnique, CleanInvalid };

  Line: array [Half] of Value;
  Strobe: array [Half] of boolean;

  -- Presented: valid high at the arbiter. Granted: AR or AW handshake done.
  -- Written: every W beat is in the write buffer. Answered: R or B sent.
  RequestPhase: enum { Idle, Presented, Granted, Written, Answered };

  PortState: record
    phase: RequestPhase;
    request: Request;
    wdata: Line;
    strobe: Strobe;
    slot: SlotIndex;
  end;

  ClusterState: record
    state: LineState;
    data: Line;
  end;

  AcPhase: enum { AcIdle, AcSent };

  AcChannel: record
    phase: AcPhase;
    snoop: SnoopKind;
  end;

  CrChannel: record
    valid: boolean;
    dataTransfer: boolean;
    passDirty: boolean;
    isShared: boolean;
  end;

  CdChannel: record
    valid: boolean;
    data: Line;
  end;

  RChannel: record
    valid: boolean;
    data: Line;
    passDirty: boolean;
    isShared: boolean;
  end;

  EntryPhase: enum { Snooping, Combined, Replied };

  Entry: record
    valid: boolean;
    port: Port;
    request: Request;
    phase: EntryPhase;
    waiting: array [Cluster] of boolean;
    transfer: array [Cluster] of boolean;
    dirty: array [Cluster] of boolean;
    isShared: boolean;
    source: Source;
    seen: array [LineCode] of boolean;
    haveData: boolean;
    data: Line;
    slot: SlotIndex;
    ended: boolean;
    wdata: Line;
    strobe: Strobe;
    bTaken: boolean;
  end;

  SlotState: record
    line: LineName;
    data: Line;
    written: Strobe;
    writers: Writers;
    dirtyLine: boolean;
  end;

  CopyReadPhase: enum { NoRead, Reading, ReadDone };

var
  cache: array [Cluster] of ClusterState;
  port: array [Port] of PortState;
  ac: array [Cluster] of AcChannel;
  cr: array [Cluster] of CrChannel;
  cd: array [Cluster] of CdChannel;
  r: array [Port] of RChannel;
  b: array [Port] of boolean;
  rack: array [Cluster] of boolean;
  table: array [EntryIndex] of Entry;
  dram: Line;
  latest: Line;

  -- write-buffer slots stay in grant order until their data is complete,
  -- then move to the drain queue
  pending: array [SlotIndex] of SlotState;
  pendingCount: SlotCount;
  queue: array [SlotIndex] of SlotState;
  queueCount: SlotCount;

  -- io copy of Y into Z, and the line Y
  copyRead: CopyReadPhase;
  seenY: array [Value] of boolean;
  dramY: Value;
  latestY: Value;

-- request classes

function IsWriteBackClass(k: Request): boolean;
begin
  return k = WriteBack;
end;

function IsCoherent(k: Request): boolean;
begin
  return !IsWriteBackClass(k) & k != WriteNoSnoop;
end;

function IsRead(k: Request): boolean;
begin
  return k = ReadOnce | k = ReadShared | k = ReadUnique | k = CleanUnique;
end;

function IsWrite(k: Request): boolean;
begin
  return !IsRead(k);
end;

-- slots of a request that is not redirected
function SlotsFor(k: Request): SlotCount;
begin
  return (k = WriteUnique ? 2 : 1);
end;

function SnoopFor(k: Request): SnoopKind;
begin
  switch k
  case ReadOnce: return SnoopReadOnce;
  case ReadShared: return SnoopReadShared;
  case ReadUnique: return SnoopReadUnique;
  else return CleanInvalid;
  endswitch;
end;

function Snoops(p: Port; c: Cluster): boolean;
begin
  return p != c;
end;

function LineOf(p: Port): LineName;
begin
  if port[p].request != WriteNoSnoop then
    return X;
  elsif p = IO then
    return Z;
  else
    return Y;
  endif;
end;

-- table and buffer lookups

function LineBusy(): boolean;
begin
  return exists e: EntryIndex do table[e].valid endexists;
end;

function FreeEntry(): boolean;
begin
  return exists e: EntryIndex do !table[e].valid endexists;
end;

function EntryOf(p: Port): EntryIndex;
begin
  for e: EntryIndex do
    if table[e].valid & table[e].port = p then
      return e;
    endif;
  endfor;
  error "no entry for port";
end;

function HasEntry(p: Port): boolean;
begin
  return exists e: EntryIndex do table[e].valid & table[e].port = p endexists;
end;

function SlotsUsed(): SlotCount;
begin
  return pendingCount + queueCount;
end;

-- A WriteBack granted while a request of its line still waits for the CR
-- of the WriteBack's own port goes into that request's dirty-line slot. The
-- cluster holds that CR until this write's B, so a slot of its own could
-- drain after newer bytes, or never be free. A cluster that has answered
-- may have passed an older dirty line into the slot, so its WriteBack takes
-- a slot of its own.
function SnoopWaits(p: Port): boolean;
begin
  return exists e: EntryIndex do
    table[e].valid & table[e].phase = Snooping & p < CLUSTERS & table[e].waiting[p]
  endexists;
end;

function WaitingSlot(p: Port): SlotIndex;
begin
  for e: EntryIndex do
    if table[e].valid & table[e].phase = Snooping & table[e].waiting[p] then
      return table[e].slot;
    endif;
  endfor;
  error "no waiting snoop";
end;

function Merges(p: Port): boolean;
begin
  return IsWriteBackClass(port[p].request) & SnoopWaits(p);
end;

function AcBusy(p: Port): boolean;
begin
  return exists c: Cluster do Snoops(p, c) & ac[c].phase = AcSent endexists;
end;

function MayGrant(p: Port): boolean;
var
  k: Request;
begin
  k := port[p].request;

  -- same-line check
  if LineBusy() & LineOf(p) = X & !IsWriteBackClass(k) then
    return false;
  endif;

  if IsCoherent(k) & (!FreeEntry() | AcBusy(p)) then
    return false;
  endif;

  if Merges(p) then
    return true;
  endif;
  return SlotsUsed() + SlotsFor(k) <= SLOTS;
end;

-- write buffer

function Allocate(line: LineName; dirtyLine: boolean): SlotIndex;
var
  s: SlotIndex;
begin
  s := pendingCount;
  pending[s].line := line;
  pending[s].writers := 1;
  pending[s].dirtyLine := dirtyLine;
  for h: Half do
    pending[s].written[h] := false;
  endfor;
  pendingCount := pendingCount + 1;
  return s;
end;

procedure WriteSlot(s: SlotIndex; d: Line; mask: Strobe);
begin
  for h: Half do
    if mask[h] then
      pending[s].data[h] := d[h];
      pending[s].written[h] := true;
    endif;
  endfor;
end;

procedure WriteLine(s: SlotIndex; d: Line);
begin
  for h: Half do
    pending[s].data[h] := d[h];
    pending[s].written[h] := true;
  endfor;
end;

-- A slot joins after every older dirty-line slot of its line (that of its
-- own WriteUnique, or of the snoop that a write-back raced), so that its
-- bytes land on top of that line.
function WaitsForDirtyLine(s: SlotIndex): boolean;
begin
  return exists t: SlotIndex do
    t < s & pending[t].dirtyLine & pending[t].line = pending[s].line
  endexists;
end;

function MayJoin(s: SlotIndex): boolean;
begin
  return pending[s].writers = 0 & !WaitsForDirtyLine(s);
end;

procedure RemovePending(s: SlotIndex);
begin
  for t: SlotIndex do
    if t >= s & t < SLOTS - 1 then
      pending[t] := pending[t + 1];
    endif;
  endfor;
  undefine pending[SLOTS - 1];
  pendingCount := pendingCount - 1;

  for q: Port do
    if !isundefined(port[q].slot) then
      if port[q].slot = s then
        error "joined a slot that its write still owns";
      elsif port[q].slot > s then
        port[q].slot := port[q].slot - 1;
      endif;
    endif;
  endfor;
  for e: EntryIndex do
    if table[e].valid & !isundefined(table[e].slot) then
      if table[e].slot = s then
        error "joined a dirty-line slot before its snoop ended";
      elsif table[e].slot > s then
        table[e].slot := table[e].slot - 1;
      endif;
    endif;
  endfor;
end;

-- complete slots join the drain queue, and empty dirty-line slots are freed
procedure JoinSlots();
var
  s: SlotCount;
begin
  s := 0;
  while s < pendingCount do
    if MayJoin(s) then
      if !pending[s].dirtyLine | pending[s].written[0] | pending[s].written[1] then
        queue[queueCount] := pending[s];
        undefine queue[queueCount].writers;
        undefine queue[queueCount].dirtyLine;
        queueCount := queueCount + 1;
      endif;
      RemovePending(s);
    else
      s := s + 1;
    endif;
  endwhile;
end;

function Queued(line: LineName): boolean;
begin
  return exists s: SlotIndex do s < queueCount & queue[s].line = line endexists;
end;

function DirtyLinePending(line: LineName): boolean;
begin
  return exists s: SlotIndex do
    s < pendingCount & pending[s].dirtyLine & pending[s].line = line
  endexists;
end;

function InBuffer(line: LineName): boolean;
begin
  return Queued(line)
    | exists s: SlotIndex do s < pendingCount & pending[s].line = line endexists;
end;

-- A read from DRAM waits for the slots of its line in the drain queue, and
-- for its dirty-line slots from their grant, but never for W beats.
function MatchesWriteBuffer(line: LineName): boolean;
begin
  return Queued(line) | DirtyLinePending(line);
end;

function Code(d: Line): LineCode;
begin
  return d[0] + 2 * d[1];
end;

function Seen(e: EntryIndex; d: Line): boolean;
begin
  return table[e].seen[Code(d)];
end;

-- A read may return any line value that was the latest at some time while
-- it was in the table. ReadOnce leaves a unique copy in place, and its
-- holder may store again right after its CR.
procedure Publish();
begin
  for e: EntryIndex do
    if table[e].valid & !isundefined(table[e].seen[0]) then
      table[e].seen[Code(latest)] := true;
    endif;
  endfor;
end;

procedure ClearPort(p: Port);
begin
  port[p].phase := Idle;
  undefine port[p].request;
  undefine port[p].wdata;
  undefine port[p].strobe;
  undefine port[p].slot;
end;

procedure Retire(e: EntryIndex);
begin
  undefine table[e];
  table[e].valid := false;
end;

procedure Present(p: Port; k: Request);
begin
  port[p].phase := Presented;
  port[p].request := k;
end;

-- An io WriteUnique is ordered at the later of its B handshake and the end
-- of its snoop, when no cluster can store to the line any more.
procedure RetireWrite(e: EntryIndex);
begin
  for h: Half do
    if table[e].strobe[h] then
      latest[h] := table[e].wdata[h];
    endif;
  endfor;
  Publish();
  Retire(e);
end;

-- every CR in and any dirty line in its slot
procedure EndSnoop(e: EntryIndex);
begin
  if table[e].phase = Combined & !table[e].ended
     & !exists c: Cluster do table[e].transfer[c] endexists then
    table[e].ended := true;
    pending[table[e].slot].writers := pending[table[e].slot].writers - 1;
    undefine table[e].slot;
    JoinSlots();
    if table[e].request = WriteUnique & table[e].bTaken then
      RetireWrite(e);
    endif;
  endif;
end;

-- cluster requests

ruleset c: Cluster do

  rule "ReadShared"
    port[c].phase = Idle & cache[c].state = Invalid
  ==>
    Present(c, ReadShared);
  endrule;

  rule "ReadUnique"
    port[c].phase = Idle & cache[c].state = Invalid
  ==>
    Present(c, ReadUnique);
  endrule;

  rule "CleanUnique"
    port[c].phase = Idle & (cache[c].state = Shared | cache[c].state = Owned)
  ==>
    Present(c, CleanUnique);
  endrule;

  -- The block has taken a cluster's CR before that cluster's next awvalid
  -- reaches the arbiter.
  rule "WriteBack"
    port[c].phase = Idle & (cache[c].state = Modified | cache[c].state = Owned)
    & !cr[c].valid
  ==>
    Present(c, WriteBack);
  endrule;

  -- Clusters store to half 0 and the io port always writes half 1, so
  -- every line in a slot mixes the two. Each store flips the value, so a
  -- lost store always shows.
  rule "store"
    port[c].phase = Idle & (cache[c].state = Exclusive | cache[c].state = Modified)
  ==>
    cache[c].state := Modified;
    cache[c].data[0] := 1 - cache[c].data[0];
    latest[0] := cache[c].data[0];
    Publish();
  endrule;

endruleset;

rule "WriteNoSnoop of Y"
  port[Y_WRITER].phase = Idle
==>
  Present(Y_WRITER, WriteNoSnoop);
endrule;

-- io requests

rule "io ReadOnce"
  port[IO].phase = Idle
==>
  Present(IO, ReadOnce);
endrule;

-- The io port writes the inverse of the latest value, so a lost byte
-- always shows.
ruleset whole: boolean do
  rule "io WriteUnique"
    port[IO].phase = Idle
  ==>
    Present(IO, WriteUnique);
    port[IO].strobe[0] := whole;
    port[IO].strobe[1] := true;
    if whole then port[IO].wdata[0] := 1 - latest[0]; endif;
    port[IO].wdata[1] := 1 - latest[1];
  endrule;
endruleset;

-- The copy presents AW Z first and sends its W beats only after the read
-- of Y has returned.
rule "io copy AW"
  port[IO].phase = Idle
==>
  Present(IO, WriteNoSnoop);
endrule;

rule "io copy AR"
  port[IO].phase = Granted & port[IO].request = WriteNoSnoop & copyRead = NoRead
==>
  copyRead := Reading;
  for v: Value do
    seenY[v] := v = latestY;
  endfor;
endrule;

rule "io copy R"
  copyRead = Reading & !MatchesWriteBuffer(Y)
==>
  assert seenY[dramY] "copy reads a stale Y";
  copyRead := ReadDone;
  undefine seenY;
endrule;

-- grant

ruleset p: Port do
  rule "grant"
    port[p].phase = Presented & MayGrant(p)
  ==>
  var
    k: Request;
    done: boolean;
  begin
    k := port[p].request;
    port[p].phase := Granted;
    done := false;

    -- write-buffer slots at grant
    if Merges(p) then
      port[p].slot := WaitingSlot(p);
      pending[port[p].slot].writers := pending[port[p].slot].writers + 1;
    elsif !IsCoherent(k) then
      port[p].slot := Allocate(LineOf(p), false);
    endif;

    if IsCoherent(k) then
      for e: EntryIndex do
        if !done & !table[e].valid then
          done := true;
          table[e].valid := true;
          table[e].port := p;
          table[e].request := k;
          table[e].phase := Snooping;
          table[e].isShared := false;
          table[e].haveData := false;
          table[e].ended := false;
          table[e].slot := Allocate(X, true);
          if k = WriteUnique then
            port[p].slot := Allocate(X, false);
            table[e].wdata := port[p].wdata;
            table[e].strobe := port[p].strobe;
            table[e].bTaken := false;
          endif;
          if k = ReadOnce | k = ReadShared | k = ReadUnique then
            for v: LineCode do
              table[e].seen[v] := v = Code(latest);
            endfor;
          endif;
          for c: Cluster do
            table[e].waiting[c] := Snoops(p, c);
            table[e].transfer[c] := false;
            table[e].dirty[c] := false;
            if Snoops(p, c) then
              ac[c].phase := AcSent;
              ac[c].snoop := SnoopFor(k);
            endif;
          endfor;
        endif;
      endfor;
    endif;
  endrule;
endruleset;

-- snooped cluster

-- A cluster whose WriteBack is presented or granted always holds its CR
-- until the B, the strictest reading of what the interface allows.
function HoldsResponse(c: Cluster): boolean;
begin
  return port[c].phase != Idle & port[c].request = WriteBack;
end;

ruleset c: Cluster do

  -- choice: an owner snooped by ReadShared keeps the dirty line or passes it
  ruleset choice: boolean do
    rule "CR"
      ac[c].phase = AcSent & !cr[c].valid & !cd[c].valid & !HoldsResponse(c)
    ==>
    var
      st: LineState;
      transfer: boolean;
      dirty: boolean;
      keep: LineState;
    begin
      st := cache[c].state;
      transfer := false;
      dirty := false;
      keep := Invalid;

      switch ac[c].snoop
      case SnoopReadOnce:
        keep := st;
        transfer := st = Owned | st = Modified;
        if transfer & choice then
          dirty := true;
          keep := (st = Modified ? Exclusive : Shared);
        endif;
      case SnoopReadShared:
        switch st
        case Modified, Owned:
          transfer := true;
          dirty := choice;
          keep := (choice ? Shared : Owned);
        case Exclusive, Shared:
          keep := Shared;
        else
          keep := Invalid;
        endswitch;
      case SnoopReadUnique:
        transfer := st = Owned | st = Modified;
        dirty := st = Owned | st = Modified;
      case CleanInvalid:
        transfer := st = Owned | st = Modified;
        dirty := transfer;
      endswitch;

      cr[c].valid := true;
      cr[c].dataTransfer := transfer;
      cr[c].passDirty := dirty;
      cr[c].isShared := keep != Invalid;
      if transfer then
        cd[c].valid := true;
        cd[c].data := cache[c].data;
      endif;

      cache[c].state := keep;
      if keep = Invalid then
        undefine cache[c].data;
      endif;
      ac[c].phase := AcIdle;
      undefine ac[c].snoop;
    endrule;
  endruleset;

endruleset;

-- snoop collection and combine

procedure Combine(e: EntryIndex);
var
  source: Source;
begin
  source := DRAM;
  for c: Cluster do
    if source = DRAM & table[e].transfer[c] & table[e].dirty[c] then
      source := c;
    endif;
  endfor;
  for c: Cluster do
    if source = DRAM & table[e].transfer[c] then
      source := c;
    endif;
  endfor;
  table[e].source := source;
  table[e].phase := Combined;
end;


ruleset c: Cluster do
  rule "take CR"
    cr[c].valid
  ==>
  var
    found: boolean;
  begin
    found := false;
    for e: EntryIndex do
      if table[e].valid & table[e].phase = Snooping & table[e].waiting[c] then
        table[e].waiting[c] := false;
        table[e].transfer[c] := cr[c].dataTransfer;
        table[e].dirty[c] := cr[c].passDirty;
        table[e].isShared := table[e].isShared | cr[c].isShared;
        found := true;
        if !exists d: Cluster do table[e].waiting[d] endexists then
          Combine(e);
          EndSnoop(e);
        endif;
      endif;
    endfor;
    if !found then
      error "CR that no snoop waits for";
    endif;
    undefine cr[c];
    cr[c].valid := false;
  endrule;
endruleset;


-- cdready is raised only after every CR of the snoop is in
function CdHeld(c: Cluster): boolean;
begin
  return exists e: EntryIndex do
    table[e].valid & table[e].phase = Snooping
    & (table[e].waiting[c] | table[e].transfer[c])
  endexists;
end;

ruleset c: Cluster do
  rule "take CD"
    cd[c].valid & !CdHeld(c)
  ==>
  var
    found: boolean;
  begin
    found := false;
    for e: EntryIndex do
      if table[e].valid & table[e].phase = Combined & table[e].transfer[c] then
        found := true;
        table[e].transfer[c] := false;
        if table[e].source = c then
          if !isundefined(table[e].seen[0]) then
            assert Seen(e, cd[c].data) "snooped line is not the latest";
            undefine table[e].seen;
          endif;
          table[e].haveData := true;
          table[e].data := cd[c].data;

          -- dirty line into the dirty-line slot
          if table[e].dirty[c] & table[e].request != ReadShared
             & table[e].request != ReadUnique then
            WriteLine(table[e].slot, cd[c].data);
          endif;
        endif;
        EndSnoop(e);
      endif;
    endfor;
    if !found then
      error "CD that no snoop expects";
    endif;
    undefine cd[c];
    cd[c].valid := false;
  endrule;
endruleset;

-- read response
ruleset e: EntryIndex do
  rule "R"
    table[e].valid & table[e].phase = Combined & IsRead(table[e].request)
    & table[e].ended
    & (table[e].haveData | table[e].request = CleanUnique | !MatchesWriteBuffer(X))
  ==>
  var
    p: Port;
    k: Request;
  begin
    p := table[e].port;
    k := table[e].request;
    if r[p].valid then
      error "R while an earlier R is pending";
    endif;
    r[p].valid := true;
    r[p].isShared := false;
    r[p].passDirty := false;

    switch k
    case ReadOnce, ReadShared, ReadUnique:

      -- DRAM read after the matching slots drained
      if !table[e].haveData then
        assert Seen(e, dram) "read returns a stale value";
        table[e].data := dram;
      endif;
      r[p].data := table[e].data;
      if k != ReadOnce & table[e].source != DRAM then
        r[p].passDirty := table[e].dirty[table[e].source];
      endif;
      if k = ReadShared then
        r[p].isShared := table[e].isShared;
      endif;
    endswitch;

    port[p].phase := Answered;
    table[e].phase := Replied;

    -- an io ReadOnce retires once its line is captured
    if p = IO then
      Retire(e);
    endif;
  endrule;
endruleset;

-- W beats, never held for a snoop
ruleset p: Port do
  rule "W"
    port[p].phase = Granted & IsWrite(port[p].request)
    & (p != IO | port[p].request != WriteNoSnoop | copyRead = ReadDone)
  ==>
  var
    s: SlotIndex;
  begin
    s := port[p].slot;
    if port[p].request = WriteUnique then
      WriteSlot(s, port[p].wdata, port[p].strobe);
    elsif port[p].request = WriteBack then
      WriteLine(s, cache[p].data);
    elsif p != IO then
      latestY := 1 - latestY;
      pending[s].data[0] := latestY;
      pending[s].written[0] := true;
      if copyRead = Reading then
        seenY[latestY] := true;
      endif;
    else
      copyRead := NoRead;
    endif;
    pending[s].writers := pending[s].writers - 1;
    undefine port[p].slot;
    undefine port[p].wdata;
    undefine port[p].strobe;
    port[p].phase := Written;
    JoinSlots();
  endrule;
endruleset;

-- B once the W beats are in, never held for a snoop or the drain queue
ruleset p: Port do
  rule "B"
    port[p].phase = Written & IsWrite(port[p].request)
  ==>
    if b[p] then
      error "B while an earlier B is pending";
    endif;
    b[p] := true;
    port[p].phase := Answered;
  endrule;
endruleset;

-- drain from the head of the queue
rule "drain"
  queueCount > 0
==>
  for h: Half do
    if queue[0].written[h] then
      switch queue[0].line
      case X: dram[h] := queue[0].data[h];
      case Y: dramY := queue[0].data[h];
      endswitch;
    endif;
  endfor;
  for s: SlotIndex do
    if s < SLOTS - 1 then
      queue[s] := queue[s + 1];
    endif;
  endfor;
  undefine queue[SLOTS - 1];
  queueCount := queueCount - 1;
endrule;

-- requester side of R and B
ruleset c: Cluster do
  rule "cluster takes R"
    r[c].valid
  ==>
  begin
    if port[c].phase != Answered | !IsRead(port[c].request) then
      error "R that no read expects";
    endif;

    switch port[c].request
    case ReadShared:
      cache[c].data := r[c].data;
      if r[c].passDirty then
        cache[c].state := (r[c].isShared ? Owned : Modified);
      else
        cache[c].state := (r[c].isShared ? Shared : Exclusive);
      endif;
    case ReadUnique:
      cache[c].data := r[c].data;
      cache[c].state := (r[c].passDirty ? Modified : Exclusive);
    case CleanUnique:
      switch cache[c].state
      case Shared: cache[c].state := Exclusive;
      case Owned: cache[c].state := Modified;
      endswitch;
    endswitch;

    undefine r[c];
    r[c].valid := false;
    ClearPort(c);
    rack[c] := true;
  endrule;

  rule "cluster takes B"
    b[c]
  ==>
  begin
    if port[c].phase != Answered | !IsWrite(port[c].request) then
      error "B that no write expects";
    endif;

    if port[c].request = WriteBack then
      cache[c].state := Invalid;
      undefine cache[c].data;
    endif;
    b[c] := false;
    ClearPort(c);
  endrule;

  rule "RACK"
    rack[c]
  ==>
    rack[c] := false;
    if !HasEntry(c) then
      error "RACK for no read";
    endif;
    if table[EntryOf(c)].phase != Replied then
      error "RACK before R";
    endif;
    Retire(EntryOf(c));
  endrule;

endruleset;

rule "io takes R"
  r[IO].valid
==>
  if port[IO].phase != Answered | port[IO].request != ReadOnce then
    error "R that no io read expects";
  endif;
  undefine r[IO];
  r[IO].valid := false;
  ClearPort(IO);
endrule;

rule "io takes B"
  b[IO]
==>
  if port[IO].phase != Answered | IsRead(port[IO].request) then
    error "B that no io write expects";
  endif;
  if port[IO].request = WriteUnique then
    if table[EntryOf(IO)].ended then
      RetireWrite(EntryOf(IO));
    else
      table[EntryOf(IO)].bTaken := true;
    endif;
  endif;
  b[IO] := false;
  ClearPort(IO);
endrule;

startstate
begin
  for c: Cluster do
    cache[c].state := Invalid;
    ac[c].phase := AcIdle;
    cr[c].valid := false;
    cd[c].valid := false;
    rack[c] := false;
  endfor;
  for p: Port do
    ClearPort(p);
    r[p].valid := false;
    b[p] := false;
  endfor;
  for e: EntryIndex do
    table[e].valid := false;
  endfor;
  pendingCount := 0;
  queueCount := 0;
  for h: Half do
    dram[h] := 0;
    latest[h] := 0;
  endfor;
  copyRead := NoRead;
  dramY := 0;
  latestY := 0;
endstartstate;

-- ownership

invariant "at most one owner"
  forall i: Cluster do forall j: Cluster do
    i != j & (cache[i].state = Modified | cache[i].state = Owned)
    -> cache[j].state != Modified & cache[j].state != Owned
  endforall endforall;

invariant "a unique copy is the only copy"
  forall i: Cluster do forall j: Cluster do
    i != j & (cache[i].state = Modified | cache[i].state = Exclusive)
    -> cache[j].state = Invalid
  endforall endforall;

-- data

invariant "every valid copy holds the latest value"
  forall c: Cluster do
    cache[c].state != Invalid -> cache[c].data = latest
  endforall;

invariant "the last write of X to reach memory is the newest"
  (!InBuffer(X)
   & forall c: Cluster do
       cache[c].state != Modified & cache[c].state != Owned
       & (port[c].phase = Idle | LineOf(c) != X)
     endforall
   & (port[IO].phase = Idle | LineOf(IO) != X))
  -> dram = latest;

invariant "the last write of Y to reach memory is the newest"
  !InBuffer(Y) -> dramY = latestY;

-- order

invariant "one coherent transaction for the line"
  forall i: EntryIndex do forall j: EntryIndex do
    i != j & table[i].valid -> !table[j].valid
  endforall endforall;

-- deadlock

liveness "the block can always go quiet"
  SlotsUsed() = 0 & !LineBusy() & copyRead = NoRead
  & forall p: Port do port[p].phase = Idle endforall;

-- sequences that the checks above must reach

cover "WriteBack into the slot of an io WriteUnique that waits for its CR"
  exists c: Cluster do exists e: EntryIndex do
    port[c].phase = Granted & port[c].request = WriteBack
    & table[e].valid & table[e].request = WriteUnique & table[e].waiting[c]
    & port[c].slot = table[e].slot
  endexists endexists;

cover "io WriteUnique granted behind a WriteBack in its own slot"
  exists c: Cluster do exists e: EntryIndex do
    port[c].phase = Written & port[c].request = WriteBack
    & table[e].valid & table[e].request = WriteUnique & table[e].waiting[c]
    & !pending[table[e].slot].written[0]
  endexists endexists;

cover "WriteBack B while its CR for an io WriteUnique is held"
  exists c: Cluster do exists e: EntryIndex do
    b[c] & port[c].request = WriteBack
    & table[e].valid & table[e].request = WriteUnique & table[e].waiting[c]
  endexists endexists;

cover "WriteUnique bytes complete behind their dirty-line slot"
  exists s: SlotIndex do
    s < pendingCount & !pending[s].dirtyLine & pending[s].writers = 0
    & WaitsForDirtyLine(s)
  endexists;

cover "WriteBack of a port that answered behind the dirty-line slot"
  exists c: Cluster do
    port[c].phase = Granted & port[c].request = WriteBack
    & !pending[port[c].slot].dirtyLine & WaitsForDirtyLine(port[c].slot)
  endexists;

cover "copy read of Y waits for a drain while the copy holds a slot"
  copyRead = Reading & MatchesWriteBuffer(Y)
  & exists s: SlotIndex do s < pendingCount & pending[s].line = Z endexists;

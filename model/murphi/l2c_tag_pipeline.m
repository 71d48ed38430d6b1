-- L2C tile tag pipeline

const
  SETS : 1;
  WAYS : 2;
  LINES : 3;
  CORES : 2;
  FILL_BUFFERS : 2;
  PACKETS : 2;
  PENDING : 4;

  -- slot cycles, edge 0 being the grant
  BROADCAST_CYCLE : 2;
  LOOKUP_CYCLE : 3;

  -- Proposed changes to the specification, each switched off to show its failing trace
  COMMAND_FIRST : true;
  PENDING_WRITE_IN_USE : true;
  SAME_SET_RULE : true;

type
  SetId : 0..SETS-1;
  WayId : 0..WAYS-1;
  LineId : 0..LINES-1;
  CoreId : 0..CORES-1;
  Cycle : 0..5;
  FillId : 0..FILL_BUFFERS-1;
  PendingId : 0..PENDING-1;
  SharerSet : array [CoreId] of boolean;

  Op : enum { READ, READ_OWN, INVAL };
  CommandCode : enum { NO_COMMAND, STREAM, MIGRATE, FILL, INVAL_WAY, MARK, SCRUB };

  -- one way of a tag and directory row
  WayState : record
    valid : boolean;
    line : LineId;
    dirty : boolean;
    sharers : SharerSet;
    parity_ok : boolean;
  end;

  Row : array [WayId] of WayState;

  Search : record
    valid : boolean;
    line : LineId;
    op : Op;
    core : CoreId;
  end;

  Ack : record
    valid : boolean;
    hit : boolean;
    hit_way : WayId;
    parity_error : boolean;
    fill_free : boolean;
    victim_way : WayId;
  end;

  FillState : enum { FB_FREE, FB_WAITING, FB_ARRIVED };
  FillBuffer : record
    state : FillState;
    set : SetId;
    way : WayId;
    line : LineId;
    dirty : boolean;
    sharers : SharerSet;
    marked : boolean;
    corrupt : boolean;
  end;

  PacketKind : enum { DATA_PACKET, MIGRATE_PACKET, WB_PACKET };
  Packet : record
    valid : boolean;
    kind : PacketKind;
    set : SetId;
    way : WayId;
    line : LineId;
  end;

  -- controller read-modify-write requests
  WriteKind : enum { HIT_UPDATE, EVICT, INSTALL_WAY, INVALIDATE, MIGRATED_AWAY, SCRUB_SET };
  Write : record
    valid : boolean;
    kind : WriteKind;
    command : boolean;
    set : SetId;
    way : WayId;
    line : LineId;
    op : Op;
    core : CoreId;
    fill : FillId;
  end;

var
  cycle : Cycle;

  row : array [SetId] of Row;
  golden : array [SetId] of Row;

  search : Search;
  ack : Ack;

  fill : array [FillId] of FillBuffer;
  packet : array [0..PACKETS-1] of Packet;
  pending : array [PendingId] of Write;

  hold : boolean;
  reported : array [LineId] of boolean;

  reading : boolean;
  read_index : PendingId;
  read_row : Row;

-- functions

function SetOf(x : LineId) : SetId;
begin
  return x % SETS;
end;

function NoSharers() : SharerSet;
var s : SharerSet;
begin
  for c : CoreId do s[c] := false; endfor;
  return s;
end;

procedure ClearWay(var w : WayState);
begin
  undefine w;
  w.valid := false;
  w.parity_ok := true;
end;

procedure ClearFill(var f : FillBuffer);
begin
  undefine f;
  f.state := FB_FREE;
end;

procedure ClearPacket(var p : Packet);
begin
  undefine p;
  p.valid := false;
end;

procedure ClearWrite(var w : Write);
begin
  undefine w;
  w.valid := false;
end;

procedure ClearSearch(var s : Search);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearAck(var a : Ack);
begin
  undefine a;
  a.valid := false;
end;

-- A way is in use while a fill buffer or a queued packet names it. With the
-- proposed change a queued tag write that names it counts as well.
function WayInUse(s : SetId; w : WayId) : boolean;
begin
  for f : FillId do
    if fill[f].state != FB_FREE & fill[f].set = s & fill[f].way = w then return true; endif;
  endfor;
  for i := 0 to PACKETS - 1 do
    if packet[i].valid & packet[i].set = s & packet[i].way = w then return true; endif;
  endfor;
  if PENDING_WRITE_IN_USE then
    for i : PendingId do
      if pending[i].valid & pending[i].kind = MIGRATED_AWAY
         & pending[i].set = s & pending[i].way = w then return true; endif;
    endfor;
  endif;
  return false;
end;

function FreeFill() : boolean;
begin
  return exists f : FillId do fill[f].state = FB_FREE endexists;
end;

procedure Queue(w : Write);
var done : boolean;
begin
  done := false;
  for i : PendingId do
    if !done & !pending[i].valid then
      pending[i] := w;
      done := true;
    endif;
  endfor;
  assert done "the controller falls behind its tag writes";
end;

procedure QueuePacket(k : PacketKind; s : SetId; w : WayId; x : LineId);
var done : boolean;
begin
  done := false;
  for i := 0 to PACKETS - 1 do
    if !done & !packet[i].valid then
      packet[i].valid := true;
      packet[i].kind := k;
      packet[i].set := s;
      packet[i].way := w;
      packet[i].line := x;
      done := true;
    endif;
  endfor;
  assert done "packet queue overflows although hold was asserted";
end;

-- lines the hub would not search here, because a transit entry holds them

function LineBusy(x : LineId) : boolean;
begin
  if !reported[x] then return true; endif;
  for f : FillId do
    if fill[f].state != FB_FREE & fill[f].line = x then return true; endif;
  endfor;
  for i := 0 to PACKETS - 1 do
    if packet[i].valid & packet[i].kind = MIGRATE_PACKET & packet[i].line = x then return true; endif;
  endfor;
  for i : PendingId do
    if pending[i].valid & pending[i].kind = MIGRATED_AWAY & pending[i].line = x then return true; endif;
  endfor;
  return false;
end;

function LineHere(x : LineId) : boolean;
begin
  for w : WayId do
    if golden[SetOf(x)][w].valid & golden[SetOf(x)][w].line = x then return true; endif;
  endfor;
  return false;
end;

function ValidSearch(x : LineId; o : Op) : boolean;
begin
  if SAME_SET_RULE & search.valid then
    if SetOf(search.line) = SetOf(x) then return false; endif;
  endif;
  if o = INVAL then
    -- an INVAL that meets a migration waits at the hub
    for i := 0 to PACKETS - 1 do
      if packet[i].valid & packet[i].kind = MIGRATE_PACKET & packet[i].line = x then return false; endif;
    endfor;
    for i : PendingId do
      if pending[i].valid & pending[i].kind = MIGRATED_AWAY & pending[i].line = x then return false; endif;
    endfor;
    return reported[x] | !LineHere(x);
  endif;
  return !LineBusy(x);
end;

-- effect of one write on a row

procedure Apply(var r : Row; w : Write);
begin
  switch w.kind
  case HIT_UPDATE:
    if w.op = READ then
      r[w.way].sharers[w.core] := true;
    else
      r[w.way].sharers := NoSharers();
      r[w.way].sharers[w.core] := true;
      r[w.way].dirty := true;
    endif;
  case EVICT, INVALIDATE, MIGRATED_AWAY:
    ClearWay(r[w.way]);
  case INSTALL_WAY:
    if fill[w.fill].marked then
      ClearWay(r[w.way]);
    else
      r[w.way].valid := true;
      r[w.way].line := fill[w.fill].line;
      r[w.way].dirty := fill[w.fill].dirty;
      r[w.way].sharers := fill[w.fill].sharers;
      r[w.way].parity_ok := !fill[w.fill].corrupt;
    endif;
  case SCRUB_SET:
    for v : WayId do
      if r[v].valid & !r[v].parity_ok then ClearWay(r[v]); endif;
    endfor;
  endswitch;
end;

-- the command of the previous slot, decoded as the broadcast arrives

procedure Command(c : CommandCode; f : FillId);
var w : Write;
    s : SetId;
begin
  if c = NO_COMMAND then return; endif;
  undefine w;
  w.valid := true;
  w.command := true;
  w.line := search.line;
  w.op := search.op;
  w.core := search.core;
  s := SetOf(search.line);
  w.set := s;

  switch c
  case STREAM:
    w.kind := HIT_UPDATE;
    w.way := ack.hit_way;
    QueuePacket(DATA_PACKET, s, ack.hit_way, search.line);
    Apply(golden[s], w);
    Queue(w);

  case MIGRATE:
    -- the way is invalidated once the packet has left
    QueuePacket(MIGRATE_PACKET, s, ack.hit_way, search.line);

  case FILL:
    -- INSTALL reserves and evicts in the same way as FILL
    assert !WayInUse(s, ack.victim_way) "a way is chosen as a victim while in use";
    assert fill[f].state = FB_FREE "fill buffer taken twice";
    fill[f].state := FB_WAITING;
    fill[f].set := s;
    fill[f].way := ack.victim_way;
    fill[f].line := search.line;
    fill[f].dirty := search.op = READ_OWN;
    fill[f].sharers := NoSharers();
    fill[f].sharers[search.core] := true;
    fill[f].marked := false;
    fill[f].corrupt := false;
    w.kind := EVICT;
    w.way := ack.victim_way;
    Apply(golden[s], w);
    Queue(w);

  case INVAL_WAY:
    w.kind := INVALIDATE;
    w.way := ack.hit_way;
    Apply(golden[s], w);
    Queue(w);

  case MARK:
    -- mark a fill still on its way, else invalidate the line it installed
    if exists g : FillId do fill[g].state != FB_FREE & fill[g].line = search.line endexists then
      for g : FillId do
        if fill[g].state != FB_FREE & fill[g].line = search.line then fill[g].marked := true; endif;
      endfor;
    else
      for v : WayId do
        if golden[s][v].valid & golden[s][v].line = search.line then
          w.kind := INVALIDATE;
          w.way := v;
        endif;
      endfor;
      if !isundefined(w.kind) then
        Apply(golden[s], w);
        Queue(w);
      endif;
    endif;

  case SCRUB:
    w.kind := SCRUB_SET;
    w.way := 0;
    Apply(golden[s], w);
    Queue(w);
  endswitch;
end;

-- Commands the hub may send for the previous slot. The fill buffer f matters
-- only for FILL.
function CommandAllowed(c : CommandCode; f : FillId) : boolean;
begin
  if c != FILL & f != 0 then return false; endif;
  if !ack.valid then return c = NO_COMMAND; endif;
  if ack.parity_error then return c = SCRUB; endif;
  switch c
  case NO_COMMAND:
    return true;
  case STREAM, MIGRATE:
    return ack.hit & search.op != INVAL;
  case FILL:
    return !ack.hit & search.op != INVAL & ack.fill_free & fill[f].state = FB_FREE
      & (f = 0 | fill[0].state != FB_FREE);
  case INVAL_WAY:
    return ack.hit & search.op = INVAL;
  case MARK:
    return !ack.hit & search.op = INVAL
      & (!reported[search.line]
         | exists g : FillId do fill[g].state != FB_FREE & fill[g].line = search.line endexists);
  case SCRUB:
    return false;
  endswitch;
end;

-- lookup in the cycle after the broadcast

procedure Lookup();
var r : Row;
    victim : boolean;
    hits : 0..WAYS;
    s : SetId;
    queued : 0..PACKETS;
begin
  -- report completions and hold in every acknowledge
  for x : LineId do reported[x] := true; endfor;
  queued := 0;
  for i := 0 to PACKETS - 1 do
    if packet[i].valid then queued := queued + 1; endif;
  endfor;
  hold := PACKETS - queued < 2;

  ClearAck(ack);
  if search.valid then
    s := SetOf(search.line);

    -- Every command that reached the tile in an earlier slot must be visible.
    for i : PendingId do
      if pending[i].valid & pending[i].command & pending[i].set = s then
        error "a lookup misses a commanded update of its set";
      endif;
    endfor;

    r := row[s];
    assert r = golden[s] "a lookup reads a row that lacks a completed write";

    ack.valid := true;
    ack.hit := false;
    ack.parity_error := false;
    hits := 0;
    for w : WayId do
      if r[w].valid & !r[w].parity_ok then ack.parity_error := true; endif;
      if r[w].valid & r[w].line = search.line then
        ack.hit := true;
        ack.hit_way := w;
        hits := hits + 1;
      endif;
    endfor;
    assert hits <= 1 "a line has two ways in one tile";

    -- choose a victim that nothing still uses, an invalid way first
    victim := false;
    for w : WayId do
      if !victim & !r[w].valid & !WayInUse(s, w) then
        victim := true;
        ack.victim_way := w;
      endif;
    endfor;
    for w : WayId do
      if !victim & !WayInUse(s, w) then
        victim := true;
        ack.victim_way := w;
      endif;
    endfor;
    ack.fill_free := victim & FreeFill();
  endif;
end;

-- controller writes

-- With the proposed change a command goes ahead of installs and migrations.
function MayStart(i : PendingId) : boolean;
begin
  if !pending[i].valid then return false; endif;
  if pending[i].kind = INSTALL_WAY & fill[pending[i].fill].state != FB_ARRIVED then return false; endif;
  if COMMAND_FIRST & !pending[i].command then
    return !exists j : PendingId do pending[j].valid & pending[j].command endexists;
  endif;
  return true;
end;

procedure FinishWrite();
var w : Write;
    r : Row;
    expected : Row;
begin
  w := pending[read_index];
  r := read_row;

  -- check that the way still holds what the write was meant for
  switch w.kind
  case HIT_UPDATE, INVALIDATE, MIGRATED_AWAY:
    assert r[w.way].valid & r[w.way].line = w.line "a tag write lands on a way that holds another line";
  case INSTALL_WAY:
    assert !r[w.way].valid "a fill lands on a way that still holds its victim";
  else
  endswitch;

  Apply(r, w);

  -- The row is written whole, so it must equal the row as the SRAM holds it
  -- now with only this change, stored parity of the other ways included.
  expected := row[w.set];
  Apply(expected, w);
  assert r = expected "a row write loses an update";
  row[w.set] := r;

  -- writes that are not commands reach the golden row when they complete
  if !w.command then
    Apply(golden[w.set], w);
  endif;
  if w.kind = INSTALL_WAY then
    reported[fill[w.fill].line] := false;
    ClearFill(fill[w.fill]);
  endif;
  if w.kind = MIGRATED_AWAY then
    reported[w.line] := false;
  endif;
  ClearWrite(pending[read_index]);
  reading := false;
  undefine read_index;
  undefine read_row;
end;

procedure NextCycle(start : 0..PENDING);
begin
  -- use the port for the lookup or for the read of a write
  if cycle = LOOKUP_CYCLE then
    Lookup();
  elsif start < PENDING then
    reading := true;
    read_index := start;
    read_row := row[pending[start].set];
  endif;
  cycle := (cycle + 1) % 6;
end;

-- A read starts only where its write does not fall in the lookup cycle, and
-- the port never idles while a write can start.
function MayRead(start : 0..PENDING) : boolean;
var free : boolean;
begin
  free := !reading & cycle != LOOKUP_CYCLE & (cycle + 1) % 6 != LOOKUP_CYCLE;
  if start = PENDING then
    return !free | !exists i : PendingId do MayStart(i) endexists;
  endif;
  return free & MayStart(start);
end;

ruleset start : 0..PENDING do
  rule "clock"
    cycle != BROADCAST_CYCLE & MayRead(start)
  ==>
  begin
    if reading then FinishWrite(); endif;
    NextCycle(start);
  endrule;
endruleset;

ruleset c : CommandCode; f : FillId; x : LineId; o : Op; k : CoreId; searched : boolean do
  rule "clock with a broadcast"
    cycle = BROADCAST_CYCLE & CommandAllowed(c, f)
    & (searched -> (!hold & ValidSearch(x, o) & (o = INVAL -> k = 0)))
    & (!searched -> (x = 0 & o = READ & k = 0))
  ==>
  begin
    if reading then FinishWrite(); endif;

    -- take the command of the previous slot, then the new search
    Command(c, f);
    ClearSearch(search);
    if searched then
      search.valid := true;
      search.line := x;
      search.op := o;
      search.core := k;
    endif;
    NextCycle(PENDING);
  endrule;
endruleset;

-- events at any cycle

ruleset f : FillId; bad : boolean do
  rule "fill data arrives"
    fill[f].state = FB_WAITING
  ==>
  var w : Write;
  begin
    fill[f].state := FB_ARRIVED;
    fill[f].corrupt := bad;
    undefine w;
    w.valid := true;
    w.command := false;
    w.kind := INSTALL_WAY;
    w.set := fill[f].set;
    w.way := fill[f].way;
    w.fill := f;
    Queue(w);
  endrule;
endruleset;

ruleset i : 0..PACKETS-1 do
  rule "a packet leaves"
    packet[i].valid
  ==>
  var w : Write;
  begin
    if packet[i].kind = MIGRATE_PACKET then
      undefine w;
      w.valid := true;
      w.command := false;
      w.kind := MIGRATED_AWAY;
      w.set := packet[i].set;
      w.way := packet[i].way;
      w.line := packet[i].line;
      Queue(w);
    endif;
    ClearPacket(packet[i]);
  endrule;
endruleset;

-- properties

invariant "one copy of a line in the tile"
  forall s : SetId do forall a : WayId do forall b : WayId do
    (a != b & row[s][a].valid & row[s][b].valid) -> row[s][a].line != row[s][b].line
  endforall endforall endforall;

startstate
begin
  cycle := 0;
  for s : SetId do
    for w : WayId do
      ClearWay(row[s][w]);
    endfor;
  endfor;
  golden := row;
  ClearSearch(search);
  ClearAck(ack);
  hold := false;
  for x : LineId do reported[x] := true; endfor;
  for f : FillId do ClearFill(fill[f]); endfor;
  for i := 0 to PACKETS - 1 do ClearPacket(packet[i]); endfor;
  for i : PendingId do ClearWrite(pending[i]); endfor;
  reading := false;
  undefine read_index;
  undefine read_row;
end;

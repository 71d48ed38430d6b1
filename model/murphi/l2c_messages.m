-- L2C message protocol

const
  BANKS : 2;
  CORES : 2;
  LINES : 2;
  SETS : 1;
  ENTRIES : 3;
  STREAM_DEPTH : 2;
  TX_DEPTH : 4;
  HOME_BUFFERS : 1;
  CLUSTER_BUFFERS : 1;
  RESETS : 2;
  SYNC_NUMBERS : 2;

  -- Bound the history: requests a core sends, and INVALs the home sends.
  -- Only core 0 asks for ownership.
  REQUESTS : 2;
  INVALS : 2;
  MIGRATION : true;

  -- Proposed changes to the specification, each switched off to show its failing trace
  ENTRY_MARGIN_FOR_COMBINE : true;
  INVAL_NAMES_FILL_REQUESTER : true;
  MARKED_DATA_NOT_KEPT : true;
  SYNC_ENDS_HOME_WAITS : true;
  HOME_HOLDS_FREQ_FOR_WB : true;
  VICTIM_SHARERS_WRITTEN_BACK : true;
  INVAL_WAITS_FOR_VICTIM : true;
  SYNC_NUMBER_MATCHES : true;

  -- The specification leaves free the order of packets from different tiles.
  CHECK_INVAL_WB_ORDER : false;

type
  BankId : 0..BANKS-1;
  CoreId : 0..CORES-1;
  LineId : scalarset(LINES);
  SetId : 0..SETS-1;
  Era : 0..RESETS;
  SyncNumber : 0..SYNC_NUMBERS-1;
  EntryId : 0..ENTRIES-1;
  SharerSet : array [CoreId] of boolean;

  Data : record
    line : LineId;
    fresh : boolean;
  end;

  Op : enum { READ, READ_OWN, INVAL };
  Phase : enum { RUNNING, WALKING, SYNC_SENDING, SYNC_WAITING };

  -- bank storage, one way a set
  Way : record
    valid : boolean;
    line : LineId;
    dirty : boolean;
    sharers : SharerSet;
    data : Data;
    migrating : boolean;
  end;

  FillState : enum { FB_FREE, FB_WAITING };
  FillBuffer : record
    state : FillState;
    install : boolean;
    line : LineId;
    index : EntryId;
    epoch : boolean;
    core : CoreId;
    generation : boolean;
    dirty : boolean;
    sharers : SharerSet;
    marked : boolean;
  end;

  VictimBuffer : record
    busy : boolean;
    line : LineId;
    index : EntryId;
    epoch : boolean;
  end;

  StreamEntry : record
    write_back : boolean;
    sharers : SharerSet;
    core : CoreId;
    generation : boolean;
    line : LineId;
    data : Data;
    migrate : boolean;
    destination : BankId;
    index : EntryId;
    epoch : boolean;
  end;

  HomeKind : enum { FREQ, WB, SYNC_OUT };
  HomePacket : record
    kind : HomeKind;
    line : LineId;
    bank : BankId;
    index : EntryId;
    epoch : boolean;
    flag : boolean;
    data : Data;
    sharers : SharerSet;
    number : SyncNumber;
    era : Era;
  end;

  ClusterKind : enum { FILL, WBACK, SYNC_IN };
  ClusterPacket : record
    kind : ClusterKind;
    bank : BankId;
    index : EntryId;
    epoch : boolean;
    data : Data;
    number : SyncNumber;
    era : Era;
  end;

  MigratePacket : record
    valid : boolean;
    line : LineId;
    index : EntryId;
    epoch : boolean;
    data : Data;
  end;

  Bank : record
    way : array [SetId] of Way;
    fill : FillBuffer;
    victim : VictimBuffer;
    stream : array [0..STREAM_DEPTH-1] of StreamEntry;
    stream_count : 0..STREAM_DEPTH;
    tx : array [0..TX_DEPTH-1] of HomePacket;
    tx_count : 0..TX_DEPTH;
    done : array [EntryId] of boolean;
    migrate_in : MigratePacket;
  end;

  Ack : record
    hit : boolean;
    dirty : boolean;
    sharers : SharerSet;
    hold : boolean;
    fill_free : boolean;
    victim_free : boolean;
    victim_dirty : boolean;
    done_valid : boolean;
    done_index : EntryId;
  end;

  EntryKind : enum { FILL_ENTRY, MIGRATION_ENTRY, VICTIM_ENTRY };
  Entry : record
    valid : boolean;
    kind : EntryKind;
    line : LineId;
    bank : BankId;
    requester : CoreId;
    source : BankId;
    source_done : boolean;
    bank_done : boolean;
  end;

  Request : record
    valid : boolean;
    op : Op;
    line : LineId;
    core : CoreId;
    generation : boolean;
  end;

  PortId : 0..CORES;

  HomeState : enum { HOME_IDLE, HOME_WAIT_ANSWER, HOME_WAIT_WB };
  HomeLine : record
    state : HomeState;
    sharers : SharerSet;
    holders : SharerSet;
    parked : boolean;
    parked_bank : BankId;
    parked_index : EntryId;
    parked_epoch : boolean;
    parked_era : Era;
  end;

  CoreState : record
    pending : boolean;
    line : LineId;
    generation : boolean;
    copy : array [LineId] of boolean;
  end;

var
  phase : Phase;
  exchange : SyncNumber;
  era : Era;
  resets : 0..RESETS;
  requests : array [CoreId] of 0..REQUESTS;
  invals : 0..INVALS;
  idle_tick : boolean;

  bank : array [BankId] of Bank;

  queue : array [PortId] of Request;
  entry : array [EntryId] of Entry;
  epoch : array [EntryId] of boolean;
  slot : Request;
  ack : array [BankId] of Ack;

  to_home : array [0..HOME_BUFFERS-1] of HomePacket;
  to_home_count : 0..HOME_BUFFERS;
  to_cluster : array [0..CLUSTER_BUFFERS-1] of ClusterPacket;
  to_cluster_count : 0..CLUSTER_BUFFERS;

  home : array [LineId] of HomeLine;
  recall : array [LineId] of SharerSet;
  core : array [CoreId] of CoreState;

-- functions

-- Every line falls in set 0, so that lines can be a scalarset.
function SetOf(x : LineId) : SetId;
begin
  return 0;
end;

function NearBank(c : CoreId) : BankId;
begin
  return c;
end;

-- A recall of DATA still on its way matters only to a core that waits for
-- the line. Copies already in the L1 are tracked apart.
function Waiting(c : CoreId; x : LineId) : boolean;
begin
  return core[c].pending & core[c].line = x;
end;

function FreeEntries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for i : EntryId do
    if !entry[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function LiveEntry(x : LineId; k : EntryKind) : boolean;
begin
  for i : EntryId do
    if entry[i].valid & entry[i].line = x & entry[i].kind = k then return true; endif;
  endfor;
  return false;
end;

function AnyLiveEntry(x : LineId) : boolean;
begin
  return LiveEntry(x, FILL_ENTRY) | LiveEntry(x, MIGRATION_ENTRY) | LiveEntry(x, VICTIM_ENTRY);
end;

function BanksWithRoom() : 0..BANKS;
var n : 0..BANKS;
begin
  n := 0;
  for b : BankId do
    if ack[b].fill_free & ack[b].victim_free then n := n + 1; endif;
  endfor;
  return n;
end;

function NoSharers() : SharerSet;
var s : SharerSet;
begin
  for c : CoreId do s[c] := false; endfor;
  return s;
end;

function OnlySharer(c : CoreId) : SharerSet;
var s : SharerSet;
begin
  s := NoSharers();
  s[c] := true;
  return s;
end;

-- A clean victim that still has sharers is written back too, because the
-- home learns of L1 copies only from the cluster.
function MustWriteBack(w : Way) : boolean;
begin
  if !w.valid then return false; endif;
  if w.dirty then return true; endif;
  return VICTIM_SHARERS_WRITTEN_BACK & exists c : CoreId do w.sharers[c] endexists;
end;

procedure ClearWay(var w : Way);
begin
  undefine w;
  w.valid := false;
  w.migrating := false;
end;

procedure ClearFill(var f : FillBuffer);
begin
  undefine f;
  f.state := FB_FREE;
end;

procedure ClearVictim(var v : VictimBuffer);
begin
  undefine v;
  v.busy := false;
end;

procedure ClearRequest(var r : Request);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearEntry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearAck(var a : Ack);
begin
  undefine a;
  a.hit := false;
  a.hold := false;
  a.fill_free := false;
  a.victim_free := false;
  a.done_valid := false;
end;

procedure ClearBank(b : BankId);
begin
  for t : SetId do ClearWay(bank[b].way[t]); endfor;
  ClearFill(bank[b].fill);
  ClearVictim(bank[b].victim);
  undefine bank[b].stream;
  bank[b].stream_count := 0;
  undefine bank[b].tx;
  bank[b].tx_count := 0;
  for i : EntryId do bank[b].done[i] := false; endfor;
  undefine bank[b].migrate_in;
  bank[b].migrate_in.valid := false;
end;

-- queues

procedure PushTx(b : BankId; p : HomePacket);
begin
  assert bank[b].tx_count < TX_DEPTH "bank queue to the home overflows";
  bank[b].tx[bank[b].tx_count] := p;
  bank[b].tx_count := bank[b].tx_count + 1;
end;

procedure PopTx(b : BankId);
begin
  for i := 0 to TX_DEPTH - 1 do
    if i < TX_DEPTH - 1 then bank[b].tx[i] := bank[b].tx[i + 1]; endif;
  endfor;
  undefine bank[b].tx[TX_DEPTH - 1];
  bank[b].tx_count := bank[b].tx_count - 1;
end;

procedure PushStream(b : BankId; s : StreamEntry);
begin
  assert bank[b].stream_count < STREAM_DEPTH "stream queue overflows, a line is lost";
  bank[b].stream[bank[b].stream_count] := s;
  bank[b].stream_count := bank[b].stream_count + 1;
end;

procedure PopStream(b : BankId);
begin
  for i := 0 to STREAM_DEPTH - 1 do
    if i < STREAM_DEPTH - 1 then bank[b].stream[i] := bank[b].stream[i + 1]; endif;
  endfor;
  undefine bank[b].stream[STREAM_DEPTH - 1];
  bank[b].stream_count := bank[b].stream_count - 1;
end;

procedure PushHome(p : HomePacket);
begin
  assert to_home_count < HOME_BUFFERS "request channel sent without a credit";
  to_home[to_home_count] := p;
  to_home_count := to_home_count + 1;
end;

procedure PopHome();
begin
  for i := 0 to HOME_BUFFERS - 1 do
    if i < HOME_BUFFERS - 1 then to_home[i] := to_home[i + 1]; endif;
  endfor;
  undefine to_home[HOME_BUFFERS - 1];
  to_home_count := to_home_count - 1;
end;

procedure PushCluster(p : ClusterPacket);
begin
  assert to_cluster_count < CLUSTER_BUFFERS "response channel sent without a credit";
  to_cluster[to_cluster_count] := p;
  to_cluster_count := to_cluster_count + 1;
end;

procedure PopCluster();
begin
  for i := 0 to CLUSTER_BUFFERS - 1 do
    if i < CLUSTER_BUFFERS - 1 then to_cluster[i] := to_cluster[i + 1]; endif;
  endfor;
  undefine to_cluster[CLUSTER_BUFFERS - 1];
  to_cluster_count := to_cluster_count - 1;
end;

-- write-back tracking for the order check

function WriteBackOutstanding(x : LineId) : boolean;
begin
  for b : BankId do
    for i := 0 to TX_DEPTH - 1 do
      if i < bank[b].tx_count then
        if bank[b].tx[i].kind = WB & bank[b].tx[i].line = x then return true; endif;
      endif;
    endfor;
    for i := 0 to STREAM_DEPTH - 1 do
      if i < bank[b].stream_count then
        if bank[b].stream[i].write_back & bank[b].stream[i].line = x then return true; endif;
      endif;
    endfor;
  endfor;
  for i := 0 to HOME_BUFFERS - 1 do
    if i < to_home_count then
      if to_home[i].kind = WB & to_home[i].line = x then return true; endif;
    endif;
  endfor;
  return false;
end;

-- home writes a line

-- Another cluster takes the line and writes it, so every copy left in this
-- cluster becomes stale. Cores named in the answer have their L1 copies recalled.
procedure HomeWrites(x : LineId; s : SharerSet);
begin
  for b : BankId do
    for t : SetId do
      if bank[b].way[t].valid then
        if bank[b].way[t].data.line = x then bank[b].way[t].data.fresh := false; endif;
      endif;
    endfor;
    for i := 0 to STREAM_DEPTH - 1 do
      if i < bank[b].stream_count then
        if bank[b].stream[i].data.line = x then bank[b].stream[i].data.fresh := false; endif;
      endif;
    endfor;
    for i := 0 to TX_DEPTH - 1 do
      if i < bank[b].tx_count then
        if bank[b].tx[i].kind = WB & bank[b].tx[i].data.line = x then
          bank[b].tx[i].data.fresh := false;
        endif;
      endif;
    endfor;
    if bank[b].migrate_in.valid then
      if bank[b].migrate_in.data.line = x then bank[b].migrate_in.data.fresh := false; endif;
    endif;
  endfor;
  for i := 0 to HOME_BUFFERS - 1 do
    if i < to_home_count then
      if to_home[i].kind = WB & to_home[i].data.line = x then to_home[i].data.fresh := false; endif;
    endif;
  endfor;
  for i := 0 to CLUSTER_BUFFERS - 1 do
    if i < to_cluster_count then
      if to_cluster[i].kind = FILL & to_cluster[i].data.line = x then
        to_cluster[i].data.fresh := false;
      endif;
    endif;
  endfor;
  for c : CoreId do
    if core[c].copy[x] then
      assert s[c] | home[x].holders[c] "an L1 copy that the home does not know of";
      core[c].copy[x] := false;
    endif;
    if (s[c] | home[x].holders[c]) & Waiting(c, x) then recall[x][c] := true; endif;
    home[x].holders[c] := false;
  endfor;
  home[x].state := HOME_IDLE;
  undefine home[x].sharers;
end;

-- a core takes DATA

-- A core drops DATA for a request that a reset made it give up. DATA from a
-- marked fill serves the miss once and is not kept in the L1.
procedure CoreReceives(c : CoreId; x : LineId; d : Data; g : boolean; marked : boolean);
begin
  if g = core[c].generation then
    assert core[c].pending & core[c].line = x "DATA the core did not ask for";
    assert d.line = x "DATA of another line";
    if marked & MARKED_DATA_NOT_KEPT then
      core[c].copy[x] := false;
    else
      assert d.fresh | recall[x][c] "stale DATA that no recall covers";
      core[c].copy[x] := d.fresh;
    endif;
    core[c].pending := false;
    undefine core[c].line;
  endif;
end;

-- hub combine

procedure Complete(b : BankId; i : EntryId);
begin
  assert entry[i].valid "completion for a free transit entry";
  switch entry[i].kind
  case FILL_ENTRY, VICTIM_ENTRY:
    assert entry[i].bank = b "completion from the wrong bank";
    ClearEntry(entry[i]);
  case MIGRATION_ENTRY:
    if b = entry[i].source & !entry[i].source_done then
      entry[i].source_done := true;
    elsif b = entry[i].bank & !entry[i].bank_done then
      entry[i].bank_done := true;
    else
      error "unexpected migration completion";
    endif;
    if entry[i].source_done & entry[i].bank_done then ClearEntry(entry[i]); endif;
  endswitch;
end;

function Allocate(k : EntryKind; x : LineId; b : BankId) : EntryId;
begin
  for i : EntryId do
    if !entry[i].valid then
      entry[i].valid := true;
      entry[i].kind := k;
      entry[i].line := x;
      entry[i].bank := b;
      epoch[i] := !epoch[i];
      if k = MIGRATION_ENTRY then
        entry[i].source_done := false;
        entry[i].bank_done := false;
      endif;
      return i;
    endif;
  endfor;
  error "no free transit entry at combine";
end;

function FindEntry(x : LineId; k : EntryKind) : EntryId;
begin
  for i : EntryId do
    if entry[i].valid & entry[i].line = x & entry[i].kind = k then return i; endif;
  endfor;
  error "entry not found";
end;

-- bank commands

procedure EvictVictim(b : BankId; t : SetId; dirty : boolean; vindex : EntryId);
var p : HomePacket;
begin
  assert !bank[b].way[t].migrating "victim chosen while its way is in use";
  assert MustWriteBack(bank[b].way[t]) = dirty "victim changed since the acknowledge";
  if dirty then
    assert !bank[b].victim.busy "victim buffer taken twice";
    bank[b].victim.busy := true;
    bank[b].victim.line := bank[b].way[t].line;
    bank[b].victim.index := vindex;
    bank[b].victim.epoch := epoch[vindex];
    p.kind := WB;
    p.line := bank[b].way[t].line;
    p.bank := b;
    p.index := vindex;
    p.epoch := epoch[vindex];
    p.flag := true;
    p.data := bank[b].way[t].data;
    if VICTIM_SHARERS_WRITTEN_BACK then
      p.sharers := bank[b].way[t].sharers;
    else
      p.sharers := NoSharers();
    endif;
    p.era := era;
    PushTx(b, p);
  endif;
  ClearWay(bank[b].way[t]);
end;

procedure CommandStream(b : BankId; r : Request);
var s : StreamEntry;
    t : SetId;
begin
  t := SetOf(r.line);
  assert bank[b].way[t].valid & bank[b].way[t].line = r.line "STREAM for a line the bank lacks";
  if r.op = READ then
    bank[b].way[t].sharers[r.core] := true;
  else
    bank[b].way[t].sharers := OnlySharer(r.core);
    bank[b].way[t].dirty := true;
  endif;
  undefine s;
  s.core := r.core;
  s.generation := r.generation;
  s.line := r.line;
  s.data := bank[b].way[t].data;
  s.write_back := false;
  s.migrate := false;
  PushStream(b, s);
end;

procedure CommandMigrate(b : BankId; r : Request; d : BankId; i : EntryId);
var s : StreamEntry;
    t : SetId;
begin
  t := SetOf(r.line);
  assert bank[b].way[t].valid & bank[b].way[t].line = r.line "MIGRATE for a line the bank lacks";
  bank[b].way[t].migrating := true;
  undefine s;
  s.core := r.core;
  s.generation := r.generation;
  s.line := r.line;
  s.data := bank[b].way[t].data;
  s.write_back := false;
  s.migrate := true;
  s.destination := d;
  s.index := i;
  s.epoch := epoch[i];
  PushStream(b, s);
end;

procedure CommandReserve(b : BankId; r : Request; install : boolean; i : EntryId;
                         dirty : boolean; sharers : SharerSet;
                         victim_dirty : boolean; vindex : EntryId);
var p : HomePacket;
begin
  assert bank[b].fill.state = FB_FREE "fill buffer taken twice";
  EvictVictim(b, SetOf(r.line), victim_dirty, vindex);
  bank[b].fill.state := FB_WAITING;
  bank[b].fill.install := install;
  bank[b].fill.line := r.line;
  bank[b].fill.index := i;
  bank[b].fill.epoch := epoch[i];
  bank[b].fill.dirty := dirty;
  bank[b].fill.sharers := sharers;
  bank[b].fill.marked := false;
  if !install then
    bank[b].fill.core := r.core;
    bank[b].fill.generation := r.generation;
    p.kind := FREQ;
    p.line := r.line;
    p.bank := b;
    p.index := i;
    p.epoch := epoch[i];
    p.flag := dirty;
    undefine p.data;
    p.era := era;
    PushTx(b, p);
  endif;
end;

procedure CommandInval(b : BankId; x : LineId);
var s : StreamEntry;
    t : SetId;
begin
  t := SetOf(x);
  assert bank[b].way[t].valid & bank[b].way[t].line = x "INVAL for a line the bank lacks";
  if bank[b].way[t].dirty then
    undefine s;
    s.write_back := true;
    s.migrate := false;
    s.line := x;
    s.data := bank[b].way[t].data;
    s.sharers := bank[b].way[t].sharers;
    PushStream(b, s);
  endif;
  ClearWay(bank[b].way[t]);
end;

procedure CommandMark(b : BankId; x : LineId; i : EntryId);
begin
  if bank[b].fill.state = FB_WAITING & bank[b].fill.index = i & bank[b].fill.epoch = epoch[i] then
    bank[b].fill.marked := true;
  elsif bank[b].way[SetOf(x)].valid & bank[b].way[SetOf(x)].line = x then
    ClearWay(bank[b].way[SetOf(x)]);
  else
    assert bank[b].done[i] "MARK finds neither the fill nor its line";
  endif;
end;

-- home answer

procedure Answer(x : LineId; wb : boolean; s : SharerSet);
begin
  assert home[x].state = HOME_WAIT_ANSWER "answer the home did not expect";
  if wb then
    home[x].state := HOME_WAIT_WB;
    home[x].sharers := s;
  else
    HomeWrites(x, s);
  endif;
end;

-- one search slot

function PortCanGo(p : PortId) : boolean;
var r : Request;
begin
  r := queue[p];
  if !r.valid then return false; endif;
  for b : BankId do
    if ack[b].hold then return false; endif;
  endfor;
  if slot.valid then
    if SetOf(slot.line) = SetOf(r.line) then return false; endif;
  endif;
  if r.op = INVAL then
    if INVAL_WAITS_FOR_VICTIM & LiveEntry(r.line, VICTIM_ENTRY) then return false; endif;
    return !LiveEntry(r.line, MIGRATION_ENTRY);
  endif;
  if AnyLiveEntry(r.line) then return false; endif;
  if FreeEntries() < 2 then return false; endif;
  if ENTRY_MARGIN_FOR_COMBINE & slot.valid then
    if slot.op != INVAL & FreeEntries() < 4 then return false; endif;
  endif;
  if BanksWithRoom() < 2 then return false; endif;
  return true;
end;

function MissNeedsChoice() : boolean;
var hit : boolean;
begin
  if !slot.valid | slot.op = INVAL then return false; endif;
  hit := false;
  for b : BankId do
    if ack[b].hit then hit := true; endif;
  endfor;
  return !hit;
end;

-- Let the checker choose the fill bank. With no bank to offer, bank 0 is
-- taken so that the combine reports the fault.
function CanFill(f : BankId) : boolean;
begin
  if MissNeedsChoice() & BanksWithRoom() > 0 then
    return ack[f].fill_free & ack[f].victim_free;
  endif;
  return f = 0;
end;

procedure Combine(f : BankId);
var hits : 0..BANKS;
    h : BankId;
    d : BankId;
    i : EntryId;
    v : EntryId;
    vdirty : boolean;
    s : SharerSet;
    found : boolean;
begin
  -- retire completions
  for b : BankId do
    if ack[b].done_valid then Complete(b, ack[b].done_index); endif;
  endfor;

  if slot.valid then
    hits := 0;
    for b : BankId do
      if ack[b].hit then hits := hits + 1; h := b; endif;
    endfor;
    assert hits <= 1 "a search finds two copies";

    if slot.op = INVAL then
      if hits = 1 then
        CommandInval(h, slot.line);
        Answer(slot.line, ack[h].dirty, ack[h].sharers);
      elsif LiveEntry(slot.line, FILL_ENTRY) then
        i := FindEntry(slot.line, FILL_ENTRY);
        CommandMark(entry[i].bank, slot.line, i);
        s := NoSharers();
        if INVAL_NAMES_FILL_REQUESTER then
          s := OnlySharer(entry[i].requester);
        endif;
        Answer(slot.line, false, s);
      elsif LiveEntry(slot.line, VICTIM_ENTRY) then
        Answer(slot.line, true, NoSharers());
      else
        assert !LiveEntry(slot.line, MIGRATION_ENTRY) "INVAL searched during a migration";
        Answer(slot.line, false, NoSharers());
      endif;

    elsif hits = 1 then
      -- A READ_OWN requester recalls the other L1 copies named in its response.
      if slot.op = READ_OWN then
        for c : CoreId do
          if ack[h].sharers[c] & c != slot.core then
            core[c].copy[slot.line] := false;
            if Waiting(c, slot.line) then recall[slot.line][c] := true; endif;
          endif;
        endfor;
      endif;
      d := NearBank(slot.core);
      vdirty := ack[d].victim_dirty;
      found := MIGRATION & d != h & ack[d].fill_free & ack[d].victim_free;
      if found & vdirty then
        found := FreeEntries() >= 2;
      elsif found then
        found := FreeEntries() >= 1;
      endif;
      if found then
        -- Send the destination the state after this request, so that the requester stays a sharer.
        if slot.op = READ then
          s := ack[h].sharers;
          s[slot.core] := true;
        else
          s := OnlySharer(slot.core);
        endif;
        i := Allocate(MIGRATION_ENTRY, slot.line, d);
        entry[i].source := h;
        undefine v;
        if vdirty then
          v := Allocate(VICTIM_ENTRY, bank[d].way[SetOf(slot.line)].line, d);
        endif;
        CommandMigrate(h, slot, d, i);
        CommandReserve(d, slot, true, i, ack[h].dirty | slot.op = READ_OWN, s, vdirty, v);
      else
        CommandStream(h, slot);
      endif;

    else
      assert ack[f].fill_free & ack[f].victim_free "a miss finds no fill bank";
      vdirty := ack[f].victim_dirty;
      i := Allocate(FILL_ENTRY, slot.line, f);
      entry[i].requester := slot.core;
      undefine v;
      if vdirty then
        v := Allocate(VICTIM_ENTRY, bank[f].way[SetOf(slot.line)].line, f);
      endif;
      CommandReserve(f, slot, false, i, slot.op = READ_OWN, OnlySharer(slot.core), vdirty, v);
    endif;
  endif;
end;

procedure Lookup(b : BankId);
var room : 0..STREAM_DEPTH;
    t : SetId;
begin
  ClearAck(ack[b]);
  room := STREAM_DEPTH - bank[b].stream_count;
  ack[b].hold := room < 2;
  ack[b].fill_free := bank[b].fill.state = FB_FREE;
  ack[b].victim_free := !bank[b].victim.busy;
  if slot.valid then
    t := SetOf(slot.line);
    if bank[b].way[t].valid & bank[b].way[t].line = slot.line then
      ack[b].hit := true;
      ack[b].dirty := bank[b].way[t].dirty;
      ack[b].sharers := bank[b].way[t].sharers;
    endif;
    ack[b].fill_free := ack[b].fill_free & !bank[b].way[t].migrating;
    ack[b].victim_dirty := MustWriteBack(bank[b].way[t]);
  endif;
  for i : EntryId do
    if bank[b].done[i] & !ack[b].done_valid then
      ack[b].done_valid := true;
      ack[b].done_index := i;
      bank[b].done[i] := false;
    endif;
  endfor;
end;

-- The grant goes to any port whose request can go, which covers every
-- round-robin order. Port CORES + 1 stands for no grant.
ruleset f : BankId; g : 0..CORES+1 do
  rule "slot"
    phase = RUNNING & CanFill(f)
    & (g <= CORES -> PortCanGo(g))
    & (g = CORES + 1 -> !exists p : PortId do PortCanGo(p) endexists)
  ==>
  begin
    -- combine the previous slot and apply its commands
    Combine(f);

    -- launch the broadcast and capture the acknowledges
    if g <= CORES then
      slot := queue[g];
      ClearRequest(queue[g]);
    else
      ClearRequest(slot);
    endif;
    for b : BankId do
      Lookup(b);
    endfor;
  endrule;
endruleset;

-- bank events between slots

ruleset b : BankId do
  -- The bank queue to the home stands for the tile's buffer in the mesh stop.
  -- A write-back enters it only while room for a fill's WB and FREQ remains.
  rule "stream a write-back"
    bank[b].stream_count > 0 & bank[b].tx_count < TX_DEPTH - 2
    & bank[b].stream[0].write_back
  ==>
  var p : HomePacket;
  begin
    undefine p;
    p.kind := WB;
    p.line := bank[b].stream[0].line;
    p.bank := b;
    p.flag := false;
    p.data := bank[b].stream[0].data;
    p.sharers := bank[b].stream[0].sharers;
    p.era := era;
    PushTx(b, p);
    PopStream(b);
  endrule;

  rule "stream a line"
    bank[b].stream_count > 0 & !bank[b].stream[0].write_back
    & (!bank[b].stream[0].migrate | !bank[bank[b].stream[0].destination].migrate_in.valid)
  ==>
  var s : StreamEntry;
  begin
    s := bank[b].stream[0];
    CoreReceives(s.core, s.line, s.data, s.generation, false);
    if s.migrate then
      bank[s.destination].migrate_in.valid := true;
      bank[s.destination].migrate_in.line := s.line;
      bank[s.destination].migrate_in.index := s.index;
      bank[s.destination].migrate_in.epoch := s.epoch;
      bank[s.destination].migrate_in.data := s.data;
    endif;
    PopStream(b);
  endrule;

  rule "invalidate the migration source"
    exists t : SetId do bank[b].way[t].valid & bank[b].way[t].migrating endexists
    & !exists i : 0..STREAM_DEPTH-1 do i < bank[b].stream_count & bank[b].stream[i].migrate endexists
  ==>
  var i : EntryId;
  begin
    for t : SetId do
      if bank[b].way[t].valid & bank[b].way[t].migrating then
        i := FindEntry(bank[b].way[t].line, MIGRATION_ENTRY);
        ClearWay(bank[b].way[t]);
        bank[b].done[i] := true;
      endif;
    endfor;
  endrule;

  rule "install a migrating line"
    bank[b].migrate_in.valid
  ==>
  var t : SetId;
  begin
    assert bank[b].fill.state = FB_WAITING & bank[b].fill.install
      & bank[b].fill.index = bank[b].migrate_in.index
      & bank[b].fill.epoch = bank[b].migrate_in.epoch "MIGRATE without a reserved buffer";
    t := SetOf(bank[b].fill.line);
    assert !bank[b].way[t].valid "install over a valid way";
    bank[b].way[t].valid := true;
    bank[b].way[t].line := bank[b].fill.line;
    bank[b].way[t].dirty := bank[b].fill.dirty;
    bank[b].way[t].sharers := bank[b].fill.sharers;
    bank[b].way[t].data := bank[b].migrate_in.data;
    bank[b].done[bank[b].fill.index] := true;
    ClearFill(bank[b].fill);
    undefine bank[b].migrate_in;
    bank[b].migrate_in.valid := false;
  endrule;

  -- A bank's packets to the home leave in the order it queued them.
  rule "send to the home"
    bank[b].tx_count > 0 & to_home_count < HOME_BUFFERS & phase = RUNNING
    & !exists i : 0..STREAM_DEPTH-1 do
        i < bank[b].stream_count & bank[b].stream[i].write_back endexists
  ==>
  begin
    PushHome(bank[b].tx[0]);
    PopTx(b);
  endrule;
endruleset;

-- packets from the home

rule "receive from the home"
  to_cluster_count > 0 & phase != WALKING
==>
var p : ClusterPacket;
    b : BankId;
    t : SetId;
begin
  p := to_cluster[0];
  PopCluster();
  if p.kind != SYNC_IN then b := p.bank; endif;
  switch p.kind
  case SYNC_IN:
    -- A SYNC that is not the answer to this exchange is dropped and counted.
    -- Before the cluster's own SYNC leaves, the number still matches the
    -- exchange that the reset cut, so the phase is checked as well.
    if phase = SYNC_WAITING & (p.number = exchange | !SYNC_NUMBER_MATCHES) then
      phase := RUNNING;
    endif;
  case FILL:
    if phase = SYNC_WAITING then
      assert p.era != era "a FILL of this era dropped before SYNC";
    elsif bank[b].fill.state = FB_WAITING & !bank[b].fill.install
          & bank[b].fill.index = p.index & bank[b].fill.epoch = p.epoch then
      assert p.era = era "a FILL requested before the reset was installed";
      if !bank[b].fill.marked then
        t := SetOf(bank[b].fill.line);
        assert !bank[b].way[t].valid "install over a valid way";
        bank[b].way[t].valid := true;
        bank[b].way[t].line := bank[b].fill.line;
        bank[b].way[t].dirty := bank[b].fill.dirty;
        bank[b].way[t].sharers := bank[b].fill.sharers;
        bank[b].way[t].data := p.data;
      endif;
      bank[b].done[bank[b].fill.index] := true;
      CoreReceives(bank[b].fill.core, bank[b].fill.line, p.data, bank[b].fill.generation,
                   bank[b].fill.marked);
      ClearFill(bank[b].fill);
    else
      assert p.era != era "a FILL of this era matched no live entry";
    endif;
  case WBACK:
    if phase = SYNC_WAITING then
      assert p.era != era "a WBACK of this era dropped before SYNC";
    elsif bank[b].victim.busy & bank[b].victim.index = p.index & bank[b].victim.epoch = p.epoch then
      assert p.era = era "a WBACK from before the reset was taken";
      bank[b].done[bank[b].victim.index] := true;
      ClearVictim(bank[b].victim);
    else
      assert p.era != era "a WBACK of this era matched no live entry";
    endif;
  endswitch;
endrule;

-- reset of clk_l2 alone

-- A reset can cut a SYNC exchange. Its SYNC and the home's answer stay in
-- the mesh and can reach the cluster after the reset. The exchange number is
-- kept, because only a reset of both domains together clears it.
rule "reset clk_l2"
  resets < RESETS & phase != WALKING
==>
begin
  resets := resets + 1;
  era := era + 1;
  phase := WALKING;
  for b : BankId do
    ClearBank(b);
    ClearAck(ack[b]);
  endfor;
  for p : PortId do ClearRequest(queue[p]); endfor;
  for i : EntryId do
    ClearEntry(entry[i]);
    epoch[i] := false;
  endfor;
  ClearRequest(slot);

  -- Cores drop every request that was outstanding and every line that they
  -- took from the cluster, and ask again later.
  for c : CoreId do
    for x : LineId do core[c].copy[x] := false; endfor;
    if core[c].pending then
      core[c].pending := false;
      undefine core[c].line;
      core[c].generation := !core[c].generation;
    endif;
  endfor;
endrule;

rule "end the tag walk"
  phase = WALKING
==>
begin
  phase := SYNC_SENDING;
endrule;

rule "send SYNC"
  phase = SYNC_SENDING & to_home_count < HOME_BUFFERS
==>
var p : HomePacket;
begin
  undefine p;
  p.kind := SYNC_OUT;
  exchange := (exchange + 1) % SYNC_NUMBERS;
  p.number := exchange;
  p.era := era;
  PushHome(p);
  phase := SYNC_WAITING;
endrule;

-- home

rule "home takes a request"
  to_home_count > 0
==>
var p : HomePacket;
    x : LineId;
    q : ClusterPacket;
begin
  p := to_home[0];
  switch p.kind
  case FREQ:
    x := p.line;
    if CHECK_INVAL_WB_ORDER then
      assert !WriteBackOutstanding(x) "a FREQ overtook a write-back of its line";
    endif;
    if home[x].state = HOME_IDLE | (home[x].state = HOME_WAIT_WB & !HOME_HOLDS_FREQ_FOR_WB) then
      if to_cluster_count < CLUSTER_BUFFERS then
        q.kind := FILL;
        q.bank := p.bank;
        q.index := p.index;
        q.epoch := p.epoch;
        q.data.line := x;
        q.data.fresh := true;
        q.era := p.era;
        PushCluster(q);
        PopHome();
      endif;
    else
      assert !home[x].parked "two fill requests held for one line";
      home[x].parked := true;
      home[x].parked_bank := p.bank;
      home[x].parked_index := p.index;
      home[x].parked_epoch := p.epoch;
      home[x].parked_era := p.era;
      PopHome();
    endif;

  case WB:
    x := p.line;
    assert p.data.line = x & p.data.fresh "the home receives stale data";
    if !p.flag | to_cluster_count < CLUSTER_BUFFERS then
      for c : CoreId do
        if p.sharers[c] then home[x].holders[c] := true; endif;
      endfor;
      if home[x].state = HOME_WAIT_WB then
        HomeWrites(x, home[x].sharers);
      endif;
      if p.flag then
        undefine q;
        q.kind := WBACK;
        q.bank := p.bank;
        q.index := p.index;
        q.epoch := p.epoch;
        q.era := p.era;
        PushCluster(q);
      endif;
      PopHome();
    endif;

  case SYNC_OUT:
    if to_cluster_count < CLUSTER_BUFFERS then
      -- The reset lost every answer and write-back the home still waits for,
      -- and every fill request it holds belongs to a core that has given up.
      if SYNC_ENDS_HOME_WAITS then
        for y : LineId do
          if home[y].state != HOME_IDLE then HomeWrites(y, NoSharers()); endif;
          if home[y].parked then
            home[y].parked := false;
            undefine home[y].parked_bank;
            undefine home[y].parked_index;
            undefine home[y].parked_epoch;
            undefine home[y].parked_era;
          endif;
        endfor;
      endif;
      undefine q;
      q.kind := SYNC_IN;
      q.number := p.number;
      q.era := p.era;
      PushCluster(q);
      PopHome();
    endif;
  endswitch;
endrule;

ruleset x : LineId do
  rule "home answers a held fill request"
    home[x].state = HOME_IDLE & home[x].parked & to_cluster_count < CLUSTER_BUFFERS
  ==>
  var q : ClusterPacket;
  begin
    q.kind := FILL;
    q.bank := home[x].parked_bank;
    q.index := home[x].parked_index;
    q.epoch := home[x].parked_epoch;
    q.data.line := x;
    q.data.fresh := true;
    q.era := home[x].parked_era;
    PushCluster(q);
    home[x].parked := false;
    undefine home[x].parked_bank;
    undefine home[x].parked_index;
    undefine home[x].parked_epoch;
    undefine home[x].parked_era;
  endrule;

  rule "home sends INVAL"
    invals < INVALS & home[x].state = HOME_IDLE & !queue[CORES].valid & phase = RUNNING
  ==>
  begin
    invals := invals + 1;
    queue[CORES].valid := true;
    queue[CORES].op := INVAL;
    queue[CORES].line := x;
    home[x].state := HOME_WAIT_ANSWER;
  endrule;
endruleset;

-- cores

ruleset c : CoreId; x : LineId; o : Op do
  rule "core sends a request"
    o != INVAL & (o = READ_OWN -> c = 0) & requests[c] < REQUESTS
    & !core[c].pending & !queue[c].valid & phase = RUNNING
  ==>
  begin
    requests[c] := requests[c] + 1;
    core[c].pending := true;
    core[c].line := x;
    core[c].copy[x] := false;
    recall[x][c] := false;
    queue[c].valid := true;
    queue[c].op := o;
    queue[c].line := x;
    queue[c].core := c;
    queue[c].generation := core[c].generation;
  endrule;
endruleset;

-- properties

invariant "at most one copy outside a migration"
  forall x : LineId do
    (exists b1 : BankId do exists b2 : BankId do
       b1 != b2 & bank[b1].way[SetOf(x)].valid & bank[b2].way[SetOf(x)].valid
       & bank[b1].way[SetOf(x)].line = x & bank[b2].way[SetOf(x)].line = x endexists endexists)
    -> LiveEntry(x, MIGRATION_ENTRY)
  endforall;

invariant "a bank holds its own line and current data"
  forall b : BankId do forall t : SetId do
    bank[b].way[t].valid
    -> (bank[b].way[t].data.line = bank[b].way[t].line & bank[b].way[t].data.fresh)
  endforall endforall;

-- Deadlock is found as a state from which no move changes anything. Runs are
-- bounded, so every run ends there or in the idle state, which this rule
-- keeps apart from a deadlock.
function Idle() : boolean;
begin
  return phase = RUNNING & invals = INVALS & resets = RESETS & !slot.valid
    & forall c : CoreId do !core[c].pending & requests[c] = REQUESTS endforall
    & forall p : PortId do !queue[p].valid endforall
    & forall i : EntryId do !entry[i].valid endforall
    & forall x : LineId do home[x].state = HOME_IDLE & !home[x].parked endforall
    & to_home_count = 0 & to_cluster_count = 0
    & forall b : BankId do
        bank[b].stream_count = 0 & bank[b].tx_count = 0 & bank[b].fill.state = FB_FREE
        & !bank[b].victim.busy & !bank[b].migrate_in.valid & !ack[b].done_valid
        & forall i : EntryId do !bank[b].done[i] endforall
      endforall;
end;

rule "idle"
  Idle()
==>
begin
  idle_tick := !idle_tick;
endrule;

startstate
begin
  phase := RUNNING;
  exchange := 0;
  era := 0;
  resets := 0;
  invals := 0;
  idle_tick := false;
  for c : CoreId do requests[c] := 0; endfor;
  for b : BankId do
    ClearBank(b);
    ClearAck(ack[b]);
    ack[b].fill_free := true;
    ack[b].victim_free := true;
  endfor;
  for p : PortId do ClearRequest(queue[p]); endfor;
  for i : EntryId do
    ClearEntry(entry[i]);
    epoch[i] := false;
  endfor;
  ClearRequest(slot);
  undefine to_home;
  to_home_count := 0;
  undefine to_cluster;
  to_cluster_count := 0;
  for x : LineId do
    undefine home[x];
    home[x].state := HOME_IDLE;
    home[x].parked := false;
    for c : CoreId do
      recall[x][c] := false;
      home[x].holders[c] := false;
    endfor;
  endfor;
  for c : CoreId do
    undefine core[c];
    core[c].pending := false;
    core[c].generation := false;
    for x : LineId do core[c].copy[x] := false; endfor;
  endfor;
end;

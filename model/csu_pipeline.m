-- ============================================================================
-- csu_pipeline.m : partition match, select and bank pipeline, per cycle
-- ============================================================================
--
-- Every rule firing is one core_clk cycle. The ruleset parameters are the
-- inputs of that cycle (save beat, hint lane, restore_ready, spill_grant and
-- fill beat), and the body computes the next value of every register from the
-- present ones. All inputs are free, so gaps between save beats, restore
-- back-pressure and stray hints are all covered.
--
-- Left out: core reset, the data words and fill error beats (all in the
-- message model), the top's hint and fill register stages (a fixed delay
-- here), hint lanes 1 to 3 (lane 0 carries a hint in any cycle), and ages
-- above 1, which order nothing that two entries do not. A context's tag goes
-- back to the engine when its entry or record is freed, so that the engine
-- may save it again while its last beats are still on the restore side.
-- overflow_limit may be written with any value up to its reset value between
-- two cycles.
--
-- It is checked at four sizes: two entries with write-around off, one entry
-- with one record, one entry with two records and three tags (the smallest
-- size at which a write-around queues behind an older fetch), and two entries
-- with one record and two tags. With one entry, priority and age order
-- nothing and are held at 0. Two entries with one record and three tags
-- passed in 388 s (5.8 million states), past the five-minute limit, and is
-- left out.
--
-- Deadlock and starvation: from every reachable state a run with new saves
-- stopped and a willing top must drain, with no more than IDLE_LIMIT cycles
-- in a row in which nothing moves. The engine in that run takes every restore
-- beat, except that it may hold the first beat of a restore until a save has
-- been taken since the last restore began, and it then offers one save of a
-- tag that it holds. Two saves between restores count as one, which can only
-- let the engine hold more often than it may.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  ENTRIES  : 2;
  RECORDS  : 1;
  TAGS     : 2;
  LIMIT    : 0;      -- overflow_limit after reset, the highest value written
  AGE_MAX  : 1;
  PRIO_MAX : 1;
  CHANNEL_DEPTH : RECORDS + 1;
  IDLE_LIMIT    : 6;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  Tag         : 0..TAGS-1;
  HintInput   : 0..TAGS;            -- TAGS means no hint
  Beat        : 0..3;
  Entry       : 0..ENTRIES-1;
  RecordIndex : 0..RECORDS-1;
  RecordCount : 0..RECORDS;
  LimitValue  : 0..LIMIT;
  Priority    : 0..PRIO_MAX;
  Age         : 0..AGE_MAX;
  ChannelIndex : 0..CHANNEL_DEPTH-1;
  ChannelCount : 0..CHANNEL_DEPTH;
  SliceCount  : 0..2;

  EntryState  : enum { Free, Saving, Parked };
  HalfKind    : enum { FirstHalf, SecondHalf };
  Operation   : enum { WriteAround, Fetch };

  TableEntry : record
    state     : EntryState;
    tag       : Tag;
    priority  : Priority;
    age       : Age;
    waking    : boolean;
    refilling : boolean;
    first     : boolean;
    second    : boolean;
  end;

  SpillSlot : record
    valid     : boolean;
    tag       : Tag;
    to_record : boolean;
    entry     : Entry;
  end;

  WriteRecord : record
    used          : boolean;
    tag           : Tag;
    fetch_pending : boolean;
    sent          : boolean;
  end;

  ChannelItem : record
    operation : Operation;
    index     : RecordIndex;
  end;

  Candidate1 : record               -- selection level 1 register
    valid    : boolean;
    priority : Priority;
    age      : Age;
  end;


-- ----------------------------------------------------------------------------
-- Registers
-- ----------------------------------------------------------------------------
var
  -- engine (environment)
  home           : array[Tag] of boolean;
  save_busy      : boolean;
  save_tag       : Tag;
  save_next      : Beat;
  restore_paid   : boolean;         -- a save taken since the last restore began

  -- save input and spill buffer
  save_ready     : boolean;
  save_to_record : boolean;
  save_entry     : Entry;
  spill          : array[Beat] of SpillSlot;
  second_owed    : boolean;
  limit          : LimitValue;
  fetch_credit   : boolean;
  fetched_first  : boolean;         -- a fetched context's beat 0 not yet taken

  -- state table and backing store
  table          : array[Entry] of TableEntry;
  row_written    : array[Entry] of array[Beat] of boolean;

  -- hint match and selection
  hint_valid     : boolean;
  hint_tag       : Tag;
  level1         : array[Entry] of Candidate1;
  winner_valid   : boolean;
  winner_entry   : Entry;

  -- bank users
  refill_active  : boolean;
  refill_entry   : Entry;
  refill_row     : Beat;
  half_active    : boolean;
  half_kind      : HalfKind;
  half_entry     : Entry;
  half_row       : 0..1;

  -- SRAM output stage, staging buffer and restore register slice
  read_valid     : boolean;
  read_row       : Beat;
  staging        : array[Beat] of boolean;
  staging_next   : Beat;
  slice_count    : SliceCount;
  restore_stalled : boolean;

  -- write-around records, spill channel and fetch
  records        : array[RecordIndex] of WriteRecord;
  channel        : array[ChannelIndex] of ChannelItem;
  channel_count  : ChannelCount;
  spill_request  : boolean;
  burst_active   : boolean;
  burst_index    : RecordIndex;
  burst_next     : Beat;
  fetch_reserved : boolean;
  fetch_sent     : boolean;
  fetch_index    : RecordIndex;
  fetch_next     : Beat;

  -- checking
  draining       : boolean;
  idle_cycles    : 0..IDLE_LIMIT;
  refills_past_half : 0..ENTRIES;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function Eligible(e : Entry) : boolean;
begin
  return table[e].state != Free & table[e].waking & !table[e].refilling
       & table[e].first & table[e].second;
end;

function Better(p : Priority; a : Age; q : Priority; b : Age) : boolean;
begin
  return p > q | (p = q & a > b);
end;

function StagingEmpty() : boolean;
begin
  return !read_valid & (forall b : Beat do !staging[b] end);
end;

function StagingIdle() : boolean;
begin
  return StagingEmpty() & !refill_active & !fetch_reserved;
end;

-- beat number at the restore output
function HeadBeat() : Beat;
begin
  return (staging_next + 4 - slice_count) % 4;
end;

-- the engine may hold a first beat until a save has been taken for it
function MayHold() : boolean;
begin
  return slice_count > 0 & HeadBeat() = 0 & !restore_paid
       & (save_busy | exists t : Tag do home[t] end);
end;

function RecordsInUse() : RecordCount;
var count : RecordCount;
begin
  count := 0;
  for i : RecordIndex do
    if records[i].used then
      count := count + 1;
    end;
  end;
  return count;
end;

function WritePending() : boolean;
begin
  return exists c : ChannelIndex do
           c < channel_count & channel[c].operation = WriteAround
         end;
end;

function WritePosition() : ChannelIndex;
var position : ChannelIndex;
begin
  position := 0;
  for c : ChannelIndex do
    if c < channel_count & channel[c].operation = WriteAround then
      position := c;
    end;
  end;
  return position;
end;

function FetchRequested() : boolean;
begin
  return fetch_reserved & !fetch_sent;
end;

function FetchWaiting() : boolean;
begin
  return channel_count > 0 & !fetch_reserved
       & channel[0].operation = Fetch & records[channel[0].index].sent;
end;

-- a registered winner that may take the bank now
function RefillReady() : boolean;
begin
  if !winner_valid | fetch_reserved | staging[0] then
    return false;
  end;
  return !FetchWaiting();
end;

function FetchMayReserve() : boolean;
begin
  return FetchWaiting() & !refill_active & StagingEmpty() & !spill_request;
end;

-- beat 0's space rule
function CanAllocate() : boolean;
begin
  return (exists e : Entry do table[e].state = Free end)
       | RecordsInUse() < limit | fetch_credit;
end;

-- Tags that the engine holds appear nowhere else in the state, so which of
-- them a new save takes is immaterial and the lowest is taken.
function NextTag(t : Tag) : boolean;
begin
  return home[t] & forall u : Tag do u < t -> !home[u] end;
end;

function Quiescent() : boolean;
begin
  return !save_busy
       & (forall t : Tag do home[t] end)
       & (forall e : Entry do table[e].state = Free end)
       & (forall i : RecordIndex do !records[i].used end)
       & (forall b : Beat do !spill[b].valid & !staging[b] end)
       & !hint_valid & !read_valid & slice_count = 0 & channel_count = 0
       & !refill_active & !half_active & !burst_active & !fetch_reserved;
end;

procedure FreeEntry(e : Entry);
begin
  if table[e].state = Free then
    error "entry freed twice";
  end;
  home[table[e].tag] := true;
  table[e].state := Free;
  undefine table[e].tag;
  undefine table[e].priority;
  undefine table[e].age;
  table[e].waking := false;
  table[e].refilling := false;
  table[e].first := false;
  table[e].second := false;
  for r : Beat do
    row_written[e][r] := false;
  end;
end;

procedure ClearSpill(b : Beat);
begin
  spill[b].valid := false;
  undefine spill[b].tag;
  undefine spill[b].to_record;
  undefine spill[b].entry;
end;

procedure ChannelPush(op : Operation; i : RecordIndex);
begin
  assert channel_count < CHANNEL_DEPTH "spill channel overflow";
  assert op = Fetch | !WritePending() "second write-around in the spill channel";
  channel[channel_count].operation := op;
  channel[channel_count].index := i;
  channel_count := channel_count + 1;
end;

procedure ChannelRemove(position : ChannelIndex);
begin
  for c : ChannelIndex do
    if c >= position & c < channel_count - 1 then
      channel[c] := channel[c + 1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

-- a row or fill beat arriving for the restore side
procedure Land(b : Beat; room : boolean);
begin
  if room & b = staging_next & (forall s : Beat do !staging[s] end) then
    slice_count := slice_count + 1;
    staging_next := (b + 1) % 4;
  else
    if staging[b] then
      error "row or fill beat landed on an occupied staging slot";
    end;
    staging[b] := true;
  end;
end;

invariant "free entries hold nothing"
  forall e : Entry do
    table[e].state = Free ->
      (!table[e].waking & !table[e].refilling & !table[e].first & !table[e].second)
  end;

invariant "the deferred half waits for fewer refills than there are entries"
  refills_past_half < ENTRIES;

invariant "everything drains once new work stops"
  idle_cycles < IDLE_LIMIT;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
procedure Cycle(save_valid : boolean; new_tag : Tag; new_priority : Priority;
                hint : HintInput; restore_ready : boolean; grant : boolean;
                fill_valid : boolean; var moved : boolean);
var
  accept        : boolean;
  beat          : Beat;
  to_entry      : boolean;
  to_record     : boolean;
  new_entry     : Entry;
  new_index     : RecordIndex;
  pop           : boolean;
  slice_room    : boolean;
  row_read      : boolean;
  half_write    : boolean;
  first_done    : boolean;
  second_done   : boolean;
  freed         : boolean;
  freed_entry   : Entry;
  bank_free     : boolean;
  grant_refill  : boolean;
  grant_half    : boolean;
  grant_kind    : HalfKind;
  reserve       : boolean;
  best_valid    : boolean;
  best_entry    : Entry;
  entry_match   : array[Entry] of boolean;
  record_match  : array[RecordIndex] of boolean;
  next_level1   : array[Entry] of Candidate1;
  next_request  : boolean;
  first_taken   : boolean;
  stalled       : boolean;
  released      : boolean;
  pass          : boolean;
  pass_allowed  : boolean;
  position      : ChannelIndex;
  t             : Tag;
  r             : Beat;
  e             : Entry;
begin
  -- ------------------------------------------------------------------
  -- Decisions from the present registers
  -- ------------------------------------------------------------------

  -- restore side
  pop := restore_ready & slice_count > 0;
  first_taken := pop & HeadBeat() = 0;
  stalled := !restore_ready & slice_count > 0;
  slice_room := slice_count < 2;
  released := fill_valid & fetch_next = 3;

  -- the pending write-around passes an older fetch that waits for the
  -- staging buffer while the restore is stalled
  pass := WritePending() & channel[0].operation = Fetch & !fetch_reserved
        & !StagingIdle() & restore_stalled;
  pass_allowed := !StagingIdle() & restore_stalled;

  -- bank users this cycle
  row_read := refill_active & !staging[refill_row]
            & !(read_valid & read_row = refill_row);
  half_write := half_active;
  if row_read & half_write then
    error "bank double-booked";
  end;
  first_done := half_active & half_row = 1 & half_kind = FirstHalf;
  second_done := half_active & half_row = 1 & half_kind = SecondHalf;
  freed := row_read & refill_row = 3;
  if freed then
    freed_entry := refill_entry;
  end;

  -- scheduler: a ready refill first, then the older save half
  bank_free := (!refill_active | freed) & (!half_active | half_row = 1);
  grant_refill := bank_free & RefillReady();
  grant_half := false;
  if bank_free & !grant_refill then
    if spill[2].valid & spill[3].valid & !spill[2].to_record & !spill[3].to_record
       & (table[spill[2].entry].first | (first_done & half_entry = spill[2].entry)) then
      grant_half := true;
      grant_kind := SecondHalf;
    elsif spill[0].valid & spill[1].valid & !spill[0].to_record & !spill[1].to_record
          & (!second_owed | second_done) & !first_done then
      grant_half := true;
      grant_kind := FirstHalf;
    end;
  end;
  reserve := !grant_refill & FetchMayReserve();

  -- selection level 2 over the level 1 register
  best_valid := false;
  for c : Entry do
    if level1[c].valid then
      if !best_valid then
        best_valid := true;
        best_entry := c;
      elsif Better(level1[c].priority, level1[c].age,
                   level1[best_entry].priority, level1[best_entry].age) then
        best_entry := c;
      end;
    end;
  end;

  -- selection level 1 over the table
  for c : Entry do
    next_level1[c].valid := Eligible(c);
    if Eligible(c) then
      next_level1[c].priority := table[c].priority;
      next_level1[c].age := table[c].age;
    else
      undefine next_level1[c].priority;
      undefine next_level1[c].age;
    end;
  end;

  -- hint compare
  for c : Entry do
    entry_match[c] := false;
    if hint_valid & table[c].state != Free then
      entry_match[c] := table[c].tag = hint_tag;
    end;
  end;
  for i : RecordIndex do
    record_match[i] := false;
    if hint_valid & records[i].used then
      record_match[i] := records[i].tag = hint_tag;
    end;
  end;

  -- save port and allocation
  accept := save_valid & save_ready;
  to_entry := false;
  to_record := false;
  if accept & !save_busy then
    for c : Entry do
      if !to_entry & table[c].state = Free then
        to_entry := true;
        new_entry := c;
      end;
    end;
    if !to_entry then
      for i : RecordIndex do
        if !to_record & !records[i].used then
          to_record := true;
          new_index := i;
        end;
      end;
      assert to_record "save accepted with nothing to allocate";
    end;
  end;

  -- ------------------------------------------------------------------
  -- Register updates
  -- ------------------------------------------------------------------

  moved := pop | accept | row_read | half_write | burst_active | grant
         | fill_valid | hint_valid | grant_refill | grant_half | reserve;

  -- restore register slice to the engine
  if pop then
    slice_count := slice_count - 1;
  end;
  restore_stalled := stalled;
  if first_taken then
    restore_paid := false;
  end;

  -- one beat a cycle enters the slice: the staging head, else a bypass, and
  -- none while a fetch is outstanding, whose beats wait for its beat 3
  if slice_room & staging[staging_next] & !fetch_reserved then
    slice_count := slice_count + 1;
    staging[staging_next] := false;
    staging_next := (staging_next + 1) % 4;
    slice_room := false;
  end;

  -- SRAM output of the row read last cycle
  if read_valid then
    Land(read_row, slice_room);
    read_valid := false;
    undefine read_row;
  end;

  -- fill beat
  fetched_first := fetched_first & !first_taken;
  if fill_valid then
    if fetch_next = 0 then
      fetched_first := true;
    end;
    Land(fetch_next, false);
    if fetch_next = 3 then
      home[records[fetch_index].tag] := true;
      records[fetch_index].used := false;
      undefine records[fetch_index].tag;
      records[fetch_index].fetch_pending := false;
      records[fetch_index].sent := false;
      fetch_reserved := false;
      fetch_sent := false;
      undefine fetch_index;
      undefine fetch_next;
    else
      fetch_next := fetch_next + 1;
    end;
  end;

  -- refill row read
  if row_read then
    e := refill_entry;
    r := refill_row;
    if !table[e].first | !table[e].second | !row_written[e][r] then
      error "refill read a row of a slot whose halves are not both written";
    end;
    read_valid := true;
    read_row := r;
    row_written[e][r] := false;
    if r = 3 then
      FreeEntry(e);
      refill_active := false;
      undefine refill_entry;
      undefine refill_row;
    else
      refill_row := r + 1;
    end;
  end;

  -- save half row write
  if half_write then
    e := half_entry;
    if half_kind = FirstHalf then
      r := half_row;
    else
      r := half_row + 2;
    end;
    if !spill[r].valid | spill[r].to_record | spill[r].entry != e then
      error "save half writes a row that is not in the spill buffer";
    end;
    row_written[e][r] := true;
    ClearSpill(r);
    if half_row = 1 then
      if half_kind = FirstHalf then
        table[e].first := true;
        second_owed := true;
      else
        table[e].second := true;
        table[e].state := Parked;
        second_owed := false;
      end;
      half_active := false;
      undefine half_kind;
      undefine half_entry;
      undefine half_row;
    else
      half_row := 1;
    end;
  end;

  -- write-around burst, one beat a cycle from the cycle after the grant
  if burst_active then
    if !spill[burst_next].valid | !spill[burst_next].to_record then
      error "write-around beat missing from the spill buffer";
    end;
    ClearSpill(burst_next);
    if burst_next = 3 then
      records[burst_index].sent := true;
      burst_active := false;
      undefine burst_index;
      undefine burst_next;
    else
      burst_next := burst_next + 1;
    end;
  end;

  -- spill_grant for the raised request
  if grant then
    if FetchRequested() then
      if channel[0].operation != Fetch | channel[0].index != fetch_index then
        error "request left the spill channel ahead of an older one";
      end;
      if !records[fetch_index].sent then
        error "fetch reached cluster memory ahead of its write-around";
      end;
      fetch_sent := true;
      fetch_next := 0;
      ChannelRemove(0);
    else
      assert WritePending() "write-around granted without its request";
      position := WritePosition();
      burst_active := true;
      burst_index := channel[position].index;
      burst_next := 0;
      ChannelRemove(position);
    end;
  end;

  -- bank grants for the next cycle
  if grant_refill then
    e := winner_entry;
    if (refill_active & refill_entry = e) | (freed & freed_entry = e) then
      error "entry granted a second refill while its first is running";
    end;
    table[e].refilling := true;
    refill_active := true;
    refill_entry := e;
    refill_row := 0;
    if spill[2].valid & !spill[2].to_record & refills_past_half < ENTRIES then
      refills_past_half := refills_past_half + 1;
    end;
  end;
  if grant_half then
    half_active := true;
    half_kind := grant_kind;
    half_row := 0;
    if grant_kind = FirstHalf then
      half_entry := spill[0].entry;
    else
      half_entry := spill[2].entry;
      refills_past_half := 0;
    end;
  end;
  if reserve then
    fetch_reserved := true;
    fetch_index := channel[0].index;
  end;

  -- selection registers
  winner_valid := best_valid;
  if best_valid then
    winner_entry := best_entry;
  else
    undefine winner_entry;
  end;
  for c : Entry do
    level1[c] := next_level1[c];
  end;

  -- hint match results; a freed entry drops its match
  for c : Entry do
    if entry_match[c] & !(freed & freed_entry = c) then
      table[c].waking := true;
    end;
  end;
  for i : RecordIndex do
    if record_match[i] & !records[i].fetch_pending & records[i].used then
      records[i].fetch_pending := true;
      ChannelPush(Fetch, i);
    end;
  end;

  -- hint register
  hint_valid := hint != TAGS;
  if hint != TAGS then
    hint_tag := hint;
  else
    undefine hint_tag;
  end;

  -- allocation at beat 0
  if to_entry then
    for c : Entry do
      if table[c].state != Free & table[c].age < AGE_MAX then
        table[c].age := table[c].age + 1;
      end;
    end;
    table[new_entry].state := Saving;
    table[new_entry].tag := new_tag;
    table[new_entry].priority := new_priority;
    table[new_entry].age := 0;
    save_to_record := false;
    save_entry := new_entry;
  end;
  -- record credit, ended by an allocation or the next first beat taken
  fetch_credit := released
                | (fetch_credit & !to_entry & !to_record & !first_taken);
  if to_record then
    records[new_index].used := true;
    records[new_index].tag := new_tag;
    records[new_index].fetch_pending := false;
    records[new_index].sent := false;
    ChannelPush(WriteAround, new_index);
    save_to_record := true;
    undefine save_entry;
  end;
  if accept & !save_busy then
    save_busy := true;
    save_tag := new_tag;
    save_next := 0;
    home[new_tag] := false;
  end;

  -- save beat into the spill buffer
  if accept then
    beat := save_next;
    if spill[beat].valid then
      error "save beat overwrote the spill buffer";
    end;
    spill[beat].valid := true;
    spill[beat].tag := save_tag;
    spill[beat].to_record := save_to_record;
    if !save_to_record then
      spill[beat].entry := save_entry;
    end;
    if beat = 3 then
      restore_paid := true;
      save_busy := false;
      undefine save_tag;
      undefine save_next;
      undefine save_to_record;
      undefine save_entry;
    else
      save_next := beat + 1;
    end;
  end;

  -- save_ready for the next cycle
  if save_busy then
    save_ready := !spill[save_next].valid;
  else
    save_ready := !spill[0].valid & CanAllocate();

    -- A save may take a record above the limit only for a fetched context
    -- whose beat 0 the engine has not yet taken.
    if save_ready & !fetched_first & RecordsInUse() >= limit
       & (forall e : Entry do table[e].state != Free end) then
      error "record above the limit with no fetched context waiting";
    end;
  end;

  -- spill_request for the next cycle; a raised request waits for its grant
  next_request := spill_request & !grant;
  if !next_request & channel_count > 0 & !burst_active then
    if FetchRequested() then
      next_request := true;
    elsif WritePending() & (channel[0].operation = WriteAround | pass) then
      next_request := forall b : Beat do
                        spill[b].valid & spill[b].to_record
                      end;
      if next_request & channel[0].operation = Fetch & !pass_allowed then
        error "write-around passed a fetch while no restore was stalled";
      end;
    end;
  end;
  spill_request := next_request;

  -- A hint for a tag that the engine holds can match nothing in the next
  -- cycle, so it is dropped here and its states merge with those without one.
  if hint_valid & home[hint_tag] then
    hint_valid := false;
    undefine hint_tag;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cycles with free inputs
-- ----------------------------------------------------------------------------
ruleset save_valid : boolean; new_tag : Tag; new_priority : Priority;
        hint : HintInput; restore_ready : boolean; grant : boolean;
        fill_valid : boolean do
rule "cycle"
  !draining
  & ((save_valid & !save_busy) -> NextTag(new_tag))
  & ((!save_valid | save_busy) -> (new_tag = 0 & new_priority = 0))
  & (save_valid -> save_ready)
  & (hint != TAGS -> (!home[hint] | (save_valid & !save_busy & hint = new_tag)))
  & (slice_count = 0 -> restore_ready)
  & (grant -> spill_request)
  & (fill_valid -> fetch_sent)
==>
var moved : boolean;
begin
  Cycle(save_valid, new_tag, new_priority, hint, restore_ready, grant,
        fill_valid, moved);
end;
end;

-- overflow_limit may be lowered or raised between any two cycles
ruleset value : LimitValue do
rule "overflow limit written"
  !draining & value != limit
==>
begin
  limit := value;
end;
end;

-- ----------------------------------------------------------------------------
-- Drain cycles: a willing top, a hint for the lowest tag that still waits for
-- one, and an engine that takes every restore beat and starts no save, except
-- that it may hold a first beat and offer one save until a save is taken
-- ----------------------------------------------------------------------------
ruleset hold : boolean; new_tag : Tag; new_priority : Priority do
rule "drain cycle"
  draining & !Quiescent()
  & (hold -> MayHold())
  & ((hold & !save_busy) -> NextTag(new_tag))
  & (!(hold & !save_busy) -> (new_tag = 0 & new_priority = 0))
==>
var moved : boolean; hint : HintInput;
begin
  hint := TAGS;
  for t : Tag do
    if hint = TAGS & !home[t] & !(hint_valid & hint_tag = t)
       & ((exists c : Entry do
             table[c].state != Free & table[c].tag = t & !table[c].waking end)
          | (exists i : RecordIndex do
               records[i].used & records[i].tag = t & !records[i].fetch_pending end)) then
      hint := t;
    end;
  end;
  Cycle(save_busy | hold, new_tag, new_priority, hint, !hold, spill_request,
        fetch_sent, moved);
  if moved then
    idle_cycles := 0;
  elsif idle_cycles < IDLE_LIMIT then
    idle_cycles := idle_cycles + 1;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Drain check
-- ----------------------------------------------------------------------------
rule "new work stops"
  !draining
==>
begin
  draining := true;
end;

rule "new work resumes"
  draining & Quiescent()
==>
begin
  draining := false;
  idle_cycles := 0;
end;

-- ----------------------------------------------------------------------------
-- Start: the cycle after reset
-- ----------------------------------------------------------------------------
startstate
begin
  for t : Tag do
    home[t] := true;
  end;
  save_busy := false;
  save_ready := false;
  restore_paid := false;
  limit := LIMIT;
  fetch_credit := false;
  fetched_first := false;
  restore_stalled := false;
  for b : Beat do
    ClearSpill(b);
    staging[b] := false;
  end;
  second_owed := false;
  for c : Entry do
    table[c].state := Free;
    table[c].waking := false;
    table[c].refilling := false;
    table[c].first := false;
    table[c].second := false;
    for r : Beat do
      row_written[c][r] := false;
    end;
    level1[c].valid := false;
  end;
  hint_valid := false;
  winner_valid := false;
  refill_active := false;
  half_active := false;
  read_valid := false;
  staging_next := 0;
  slice_count := 0;
  for i : RecordIndex do
    records[i].used := false;
    records[i].fetch_pending := false;
    records[i].sent := false;
  end;
  channel_count := 0;
  spill_request := false;
  burst_active := false;
  fetch_reserved := false;
  fetch_sent := false;
  draining := false;
  idle_cycles := 0;
  refills_past_half := 0;
end;

-- Store queue pipeline model

const
  L1_DEPTH : 2;
  WATERMARK : 1;
  WAYS : 1;
  READ_AHEAD : 2;
  DRAIN_PRIORITY : 2;
  VISIBLE_CYCLES : 4;
  AGE_COUNT : 16;
  AGE_HALF : 8;
  AHEAD : 0;
  LOADS : 2;
  STALL_LIMIT : 8;
  HELD_MAX : 3;
  ADDRESSES : 1;

  -- set to true to let migration pass a read-ahead or drained level-one head
  SPILL_PAST_DRAINED : false;

type
  age_t : 0..AGE_COUNT-1;
  addr_t : 0..ADDRESSES-1;
  mask_t : 1..3;
  byte_t : 0..1;
  bit_t : 0..1;
  slot_t : 0..L1_DEPTH-1;
  slot_count_t : 0..L1_DEPTH;
  way_t : 0..WAYS-1;
  way_count_t : 0..WAYS;
  queue_count_t : 0..READ_AHEAD;
  timer_t : 0..VISIBLE_CYCLES;
  held_t : 0..HELD_MAX-1;
  held_count_t : 0..HELD_MAX;
  load_t : 0..LOADS-1;
  pipe_t : 0..1;
  level_t : enum { LEVEL_ONE, LEVEL_TWO };
  place_t : enum { FREE, HELD, QUEUED, DRAINED };
  stage_t : enum { IDLE, SEARCH, FIRST, RETRY, COMPARE };
  status_t : enum { MISS, HIT, REPLAY, PROBE };
  source_t : enum { IN_QUEUE, IN_CACHE };

  store_t : record
    age : age_t;
    addr : addr_t;
    mask : mask_t;
    has_data : boolean;
    data : bit_t;
  end;

  entry_t : record
    place : place_t;
    store : store_t;
    timer : timer_t;
  end;

  drain_t : record
    level : level_t;
    way : way_t;
    store : store_t;
  end;

  core_store_t : record
    addr : addr_t;
    mask : mask_t;
    data_sent : boolean;
    data : bit_t;
  end;

  expected_t : record
    source : source_t;
    has_data : boolean;
    data : bit_t;
  end;

  sample_t : record
    valid : boolean;
    store : store_t;
  end;

  load_state_t : record
    stage : stage_t;
    sampled : array [way_t] of sample_t;
    pipe : pipe_t;
    mask : mask_t;
    age : age_t;
    squashed : boolean;
    expected : array [byte_t] of expected_t;
  end;

  port_t : record
    valid : boolean;
    age : age_t;
    addr : addr_t;
    mask : mask_t;
    data : bit_t;
  end;

var
  -- core view
  core : array [held_t] of core_store_t;
  core_count : held_count_t;
  next_age : age_t;
  core_commit : age_t;
  cache : array [addr_t] of array [byte_t] of bit_t;

  -- port registers
  st_reg : port_t;
  sd_reg : port_t;
  retire_reg : port_t;
  squash_reg : port_t;
  st_ready : boolean;

  -- level one, oldest first
  l1 : array [slot_t] of entry_t;
  l1_count : slot_count_t;
  commit_next : age_t;

  -- level two, one bank with one set
  l2 : array [way_t] of entry_t;
  order : array [way_t] of way_t;
  order_count : way_count_t;
  filter : array [addr_t] of way_count_t;

  -- squash boundary and walk
  boundary_on : boolean;
  boundary : age_t;
  walk : array [way_t] of way_t;
  walk_count : way_count_t;
  walk_done : boolean;

  -- drain read-ahead queue and output register
  queue : array [0..READ_AHEAD-1] of drain_t;
  queue_count : queue_count_t;
  dc_valid : boolean;
  dc : drain_t;

  -- load pipes
  loads : array [load_t] of load_state_t;

  -- edges that the oldest committed store has waited on a ready data cache
  stall : 0..STALL_LIMIT;

-- Age arithmetic

function distance(later : age_t; earlier : age_t) : age_t;
begin
  return (later + AGE_COUNT - earlier) % AGE_COUNT;
end;

function older(store_age : age_t; load_age : age_t) : boolean;
var gap : age_t;
begin
  gap := distance(load_age, store_age);
  return gap >= 1 & gap < AGE_HALF;
end;

function at_or_after(store_age : age_t; squash_age : age_t) : boolean;
begin
  return distance(store_age, squash_age) < AGE_HALF;
end;

function core_age(i : held_t) : age_t;
begin
  return (next_age + AGE_COUNT - core_count + i) % AGE_COUNT;
end;

function has_byte(mask : mask_t; b : byte_t) : boolean;
begin
  if b = 0 then
    return mask % 2 = 1;
  else
    return mask >= 2;
  end;
end;

function overlaps(a : mask_t; b : mask_t) : boolean;
begin
  return (has_byte(a, 0) & has_byte(b, 0)) | (has_byte(a, 1) & has_byte(b, 1));
end;

function covers(store_mask : mask_t; load_mask : mask_t) : boolean;
begin
  return (!has_byte(load_mask, 0) | has_byte(store_mask, 0)) &
         (!has_byte(load_mask, 1) | has_byte(store_mask, 1));
end;

function beyond_boundary(age : age_t) : boolean;
begin
  return boundary_on & at_or_after(age, boundary);
end;

-- Give at most one store the value 1, which finds any mix-up of two stores at a fraction of the states
function marked_in_use() : boolean;
begin
  return (exists i : held_t do i < core_count & core[i].data_sent & core[i].data = 1 end) |
         (exists a : addr_t do exists b : byte_t do cache[a][b] = 1 end end) |
         (exists i : slot_t do l1[i].place != FREE & l1[i].store.has_data & l1[i].store.data = 1 end) |
         (exists w : way_t do l2[w].place != FREE & l2[w].store.data = 1 end) |
         (sd_reg.valid & sd_reg.data = 1) |
         (exists k : load_t do loads[k].stage = COMPARE &
            exists w : way_t do loads[k].sampled[w].valid & loads[k].sampled[w].store.data = 1 end end) |
         (exists k : load_t do loads[k].stage != IDLE & !loads[k].squashed &
            exists b : byte_t do has_byte(loads[k].mask, b) & loads[k].expected[b].has_data &
                                 loads[k].expected[b].data = 1 end end);
end;

function ways_at(a : addr_t) : way_count_t;
var n : way_count_t;
begin
  n := 0;
  for w : way_t do
    if l2[w].place != FREE & l2[w].store.addr = a then
      n := n + 1;
    end;
  end;
  return n;
end;

function places(age : age_t) : 0..3;
var n : 0..3;
begin
  n := 0;
  if st_reg.valid & st_reg.age = age then
    n := n + 1;
  end;
  for i : slot_t do
    if i < l1_count & (l1[i].place = HELD | l1[i].place = QUEUED) & l1[i].store.age = age then
      n := n + 1;
    end;
  end;
  for w : way_t do
    if (l2[w].place = HELD | l2[w].place = QUEUED) & !beyond_boundary(l2[w].store.age) & l2[w].store.age = age then
      n := n + 1;
    end;
  end;
  return n;
end;

function oldest_held() : slot_count_t;
var head : slot_count_t;
begin
  head := L1_DEPTH;
  for i : slot_t do
    if i < l1_count & l1[i].place = HELD & head = L1_DEPTH then
      head := i;
    end;
  end;
  return head;
end;

-- Load priority at the bank: older age, then pipe 0, then the retry
function beats(k : load_t; j : load_t) : boolean;
begin
  if loads[k].age != loads[j].age then
    return older(loads[k].age, loads[j].age);
  elsif loads[k].pipe != loads[j].pipe then
    return loads[k].pipe = 0;
  else
    return loads[k].stage = RETRY;
  end;
end;

-- Table updates

procedure l1_remove(index : slot_t);
begin
  for i : slot_t do
    if i >= index & i + 1 < l1_count then
      l1[i] := l1[i + 1];
    end;
  end;
  l1_count := l1_count - 1;
  l1[l1_count].place := FREE;
  undefine l1[l1_count].store;
  undefine l1[l1_count].timer;
end;

procedure order_pop();
begin
  for i : way_t do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure queue_pop();
begin
  for i : 0..READ_AHEAD-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure free_way(w : way_t);
begin
  assert filter[l2[w].store.addr] > 0 "filter counter underflow";
  filter[l2[w].store.addr] := filter[l2[w].store.addr] - 1;
  l2[w].place := FREE;
  undefine l2[w].store;
  undefine l2[w].timer;
end;

procedure clear_port(var port : port_t);
begin
  undefine port;
  port.valid := false;
end;

-- Take the program-order answer for each byte of a load registered now
procedure snapshot(k : load_t);
var found : boolean; best : held_t;
begin
  for b : byte_t do
    undefine loads[k].expected[b];
    if has_byte(loads[k].mask, b) then
      found := false;
      for i : held_t do
        if i < core_count & core[i].addr = 0 & has_byte(core[i].mask, b) & older(core_age(i), loads[k].age) then
          best := i;
          found := true;
        end;
      end;
      if found then
        loads[k].expected[b].source := IN_QUEUE;
        loads[k].expected[b].has_data := core[best].data_sent;
        if core[best].data_sent then
          loads[k].expected[b].data := core[best].data;
        end;
      else
        loads[k].expected[b].source := IN_CACHE;
        loads[k].expected[b].has_data := true;
        loads[k].expected[b].data := cache[0][b];
      end;
    end;
  end;
end;

procedure check_answer(k : load_t; status : status_t; data : bit_t);
begin
  if !loads[k].squashed then
    for b : byte_t do
      if has_byte(loads[k].mask, b) then
        if status = HIT then
          assert loads[k].expected[b].has_data "load forwarded a store without data";
          assert loads[k].expected[b].data = data "load forwarded wrong data";
        elsif status = MISS then
          assert loads[k].expected[b].source = IN_CACHE "load missed an older store in the queue";
        end;
      end;
    end;
  end;
end;

-- Shift every age so that next_age is 0, because ages only matter relative to each other
procedure rotate();
var shift : age_t;
begin
  shift := next_age;
  if shift != 0 then
    next_age := 0;
    core_commit := distance(core_commit, shift);
    commit_next := distance(commit_next, shift);
    if st_reg.valid then st_reg.age := distance(st_reg.age, shift); end;
    if sd_reg.valid then sd_reg.age := distance(sd_reg.age, shift); end;
    if retire_reg.valid then retire_reg.age := distance(retire_reg.age, shift); end;
    if squash_reg.valid then squash_reg.age := distance(squash_reg.age, shift); end;
    for i : slot_t do
      if l1[i].place != FREE then
        l1[i].store.age := distance(l1[i].store.age, shift);
      end;
    end;
    for w : way_t do
      if l2[w].place != FREE then
        l2[w].store.age := distance(l2[w].store.age, shift);
      end;
    end;
    if boundary_on then
      boundary := distance(boundary, shift);
    end;
    for i : 0..READ_AHEAD-1 do
      if i < queue_count then
        queue[i].store.age := distance(queue[i].store.age, shift);
      end;
    end;
    if dc_valid then
      dc.store.age := distance(dc.store.age, shift);
    end;
    for k : load_t do
      if loads[k].stage != IDLE then
        loads[k].age := distance(loads[k].age, shift);
      end;
      if loads[k].stage = COMPARE then
        for w : way_t do
          if loads[k].sampled[w].valid then
            loads[k].sampled[w].store.age := distance(loads[k].sampled[w].store.age, shift);
          end;
        end;
      end;
    end;
  end;
end;

-- One clock edge
--   event 0 none, 1 to 6 store (address, mask), 7 to 10 data of held store n, 11 to 14 retire up to
--   held store n, 15 to 18 squash from held store n, 19 plus the held count a store that a squash
--   at the same edge removes
procedure edge(event : 0..23; value : bit_t; load_pipe : pipe_t; load_mask : mask_t; load_ahead : 0..AGE_HALF-1;
               new_load : boolean; ready : boolean);
var
  handshake : boolean;
  spill : boolean;
  spill_way : way_t;
  spill_age : age_t;
  choice : 0..5;
  drain_wants : boolean;
  drain_reads : boolean;
  winner : 0..LOADS;
  l1_read : boolean;
  pop : boolean;
  status : status_t;
  data : bit_t;
  found : boolean;
  best : slot_count_t;
  best_way : way_t;
  index : held_count_t;
  squash_age : age_t;
  oldest : age_t;
  squash_now : boolean;
  store_now : boolean;
  store : store_t;
  free_slots : slot_count_t;
  k2 : load_t;
  drained : store_t;
  blocked : boolean;
begin
  -- Decide from the registers before the edge

  handshake := dc_valid & ready;
  blocked := dc_valid & !ready;
  if handshake then
    drained := dc.store;
  end;

  spill := false;
  if l1_count > WATERMARK & !boundary_on & (exists w : way_t do l2[w].place = FREE end) then
    best := oldest_held();
    if best < L1_DEPTH & (SPILL_PAST_DRAINED | best = 0) then
      if !older(l1[best].store.age, commit_next) & l1[best].store.has_data then
        spill := true;
        spill_age := l1[best].store.age;
        found := false;
        for w : way_t do
          if !found & l2[w].place = FREE then
            spill_way := w;
            found := true;
          end;
        end;
      end;
    end;
  end;

  pop := queue_count > 0 & (!dc_valid | handshake);

  drain_wants := order_count > 0 & queue_count - (pop ? 1 : 0) < READ_AHEAD;
  if drain_wants then
    drain_wants := older(l2[order[0]].store.age, commit_next);
  end;

  winner := LOADS;
  for k : load_t do
    if loads[k].stage = FIRST | loads[k].stage = RETRY then
      if winner = LOADS then
        winner := k;
      elsif beats(k, winner) then
        winner := k;
      end;
    end;
  end;
  drain_reads := drain_wants & (queue_count < DRAIN_PRIORITY | winner = LOADS);
  if drain_reads then
    winner := LOADS;
  end;

  l1_read := false;
  best := oldest_held();
  if !drain_reads & order_count = 0 & best < L1_DEPTH & queue_count - (pop ? 1 : 0) < READ_AHEAD then
    l1_read := older(l1[best].store.age, commit_next) & l1[best].store.has_data;
  end;

  -- Answer the loads from the tables before the edge
  for k : load_t do
    if loads[k].stage = SEARCH then
      found := false;
      for i : slot_t do
        if i < l1_count & l1[i].store.addr = 0 & overlaps(l1[i].store.mask, loads[k].mask) &
           older(l1[i].store.age, loads[k].age) then
          best := i;
          found := true;
        end;
      end;
      if found then
        if covers(l1[best].store.mask, loads[k].mask) & l1[best].store.has_data then
          check_answer(k, HIT, l1[best].store.data);
        else
          check_answer(k, REPLAY, 0);
        end;
        undefine loads[k];
        loads[k].stage := IDLE;
      elsif filter[0] > 0 then
        loads[k].stage := FIRST;
      else
        check_answer(k, MISS, 0);
        undefine loads[k];
        loads[k].stage := IDLE;
      end;
    elsif loads[k].stage = FIRST | loads[k].stage = RETRY then
      if winner = k then
        -- sample the valid bits with the read address, so a way written at this edge reads as empty
        for w : way_t do
          loads[k].sampled[w].valid := l2[w].place != FREE & l2[w].store.addr = 0 &
                                       overlaps(l2[w].store.mask, loads[k].mask) &
                                       older(l2[w].store.age, loads[k].age);
          if loads[k].sampled[w].valid then
            loads[k].sampled[w].store := l2[w].store;
          else
            undefine loads[k].sampled[w].store;
          end;
        end;
        loads[k].stage := COMPARE;
      elsif loads[k].stage = FIRST then
        loads[k].stage := RETRY;
      else
        undefine loads[k];
        loads[k].stage := IDLE;
      end;
    elsif loads[k].stage = COMPARE then
      -- the boundary is applied in the compare cycle, one cycle after the read
      found := false;
      for w : way_t do
        if loads[k].sampled[w].valid then
          if !beyond_boundary(loads[k].sampled[w].store.age) & loads[k].sampled[w].store.addr = 0 &
             overlaps(loads[k].sampled[w].store.mask, loads[k].mask) &
             older(loads[k].sampled[w].store.age, loads[k].age) then
            if !found then
              best_way := w;
              found := true;
            elsif distance(loads[k].age, loads[k].sampled[w].store.age) <
                  distance(loads[k].age, loads[k].sampled[best_way].store.age) then
              best_way := w;
            end;
          end;
        end;
      end;
      if !found then
        check_answer(k, MISS, 0);
      elsif covers(loads[k].sampled[best_way].store.mask, loads[k].mask) then
        check_answer(k, HIT, loads[k].sampled[best_way].store.data);
      else
        check_answer(k, REPLAY, 0);
      end;
      undefine loads[k];
      loads[k].stage := IDLE;
    end;
  end;

  -- Register a new load against the core view before this edge
  if new_load then
    k2 := 0;
    if loads[0].stage != IDLE then k2 := 1; end;
    loads[k2].stage := SEARCH;
    loads[k2].pipe := load_pipe;
    loads[k2].mask := load_mask;
    loads[k2].age := (core_commit + load_ahead) % AGE_COUNT;
    loads[k2].squashed := false;
    snapshot(k2);
  end;

  -- Free drained entries four cycles after their handshake
  for i := L1_DEPTH - 1 to 0 by -1 do
    if i < l1_count then
      if l1[i].place = DRAINED then
        if l1[i].timer = 1 then
          l1_remove(i);
        else
          l1[i].timer := l1[i].timer - 1;
        end;
      end;
    end;
  end;
  for w : way_t do
    if l2[w].place = DRAINED then
      if l2[w].timer = 1 then
        free_way(w);
      else
        l2[w].timer := l2[w].timer - 1;
      end;
    end;
  end;
  if handshake then
    if dc.level = LEVEL_TWO then
      assert l2[dc.way].place = QUEUED & l2[dc.way].store.age = dc.store.age "drain of a way not queued";
      l2[dc.way].place := DRAINED;
      l2[dc.way].timer := VISIBLE_CYCLES;
    else
      found := false;
      for i : slot_t do
        if i < l1_count & l1[i].place = QUEUED & l1[i].store.age = dc.store.age then
          l1[i].place := DRAINED;
          l1[i].timer := VISIBLE_CYCLES;
          found := true;
        end;
      end;
      assert found "drain of a level-one entry not queued";
    end;
  end;

  -- Move the drain queue
  if pop then
    dc := queue[0];
    dc_valid := true;
    queue_pop();
  elsif handshake then
    dc_valid := false;
    undefine dc;
  end;
  if drain_reads then
    queue[queue_count].level := LEVEL_TWO;
    queue[queue_count].way := order[0];
    queue[queue_count].store := l2[order[0]].store;
    queue_count := queue_count + 1;
    l2[order[0]].place := QUEUED;
    order_pop();
  elsif l1_read then
    best := oldest_held();
    queue[queue_count].level := LEVEL_ONE;
    undefine queue[queue_count].way;
    queue[queue_count].store := l1[best].store;
    queue_count := queue_count + 1;
    l1[best].place := QUEUED;
  end;

  -- Walk one squashed way, then hold the boundary one more cycle
  if walk_done then
    boundary_on := false;
    undefine boundary;
    walk_done := false;
  elsif walk_count > 0 then
    free_way(walk[0]);
    for w : way_t do
      if w + 1 < walk_count then
        walk[w] := walk[w + 1];
      end;
    end;
    walk_count := walk_count - 1;
    undefine walk[walk_count];
    if walk_count = 0 then
      walk_done := true;
    end;
  end;

  -- Spill the level-one head
  if spill & !(squash_reg.valid & at_or_after(spill_age, squash_reg.age)) then
    found := false;
    for i : slot_t do
      if !found & i < l1_count & l1[i].place = HELD & l1[i].store.age = spill_age then
        best := i;
        found := true;
      end;
    end;
    assert found "spill of an entry that has left level one";
    l2[spill_way].place := HELD;
    l2[spill_way].store := l1[best].store;
    undefine l2[spill_way].timer;
    order[order_count] := spill_way;
    order_count := order_count + 1;
    filter[l1[best].store.addr] := filter[l1[best].store.addr] + 1;
    l1_remove(best);
  end;

  -- Apply the port registers
  if st_reg.valid & !(squash_reg.valid & at_or_after(st_reg.age, squash_reg.age)) then
    assert l1_count < L1_DEPTH "allocate into a full level one";
    l1[l1_count].place := HELD;
    l1[l1_count].store.age := st_reg.age;
    l1[l1_count].store.addr := st_reg.addr;
    l1[l1_count].store.mask := st_reg.mask;
    l1[l1_count].store.has_data := false;
    undefine l1[l1_count].store.data;
    undefine l1[l1_count].timer;
    l1_count := l1_count + 1;
  end;
  if sd_reg.valid then
    for i : slot_t do
      if i < l1_count & l1[i].place = HELD & l1[i].store.age = sd_reg.age then
        assert !l1[i].store.has_data "second data for one store";
        l1[i].store.has_data := true;
        l1[i].store.data := sd_reg.data;
      end;
    end;
  end;
  if retire_reg.valid then
    commit_next := (retire_reg.age + 1) % AGE_COUNT;
  end;
  if squash_reg.valid then
    for i := L1_DEPTH - 1 to 0 by -1 do
      if i < l1_count then
        if l1[i].place = HELD & at_or_after(l1[i].store.age, squash_reg.age) then
          assert !older(l1[i].store.age, commit_next) "squash of a committed store";
          l1_remove(i);
        end;
      end;
    end;
    for i := WAYS - 1 to 0 by -1 do
      if i < order_count then
        if at_or_after(l2[order[i]].store.age, squash_reg.age) then
          assert !older(l2[order[i]].store.age, commit_next) "squash of a committed store";
          walk[walk_count] := order[i];
          walk_count := walk_count + 1;
          order_count := order_count - 1;
          undefine order[order_count];
        end;
      end;
    end;
    if walk_count > 0 then
      if !boundary_on | at_or_after(boundary, squash_reg.age) then
        boundary := squash_reg.age;
      end;
      boundary_on := true;
      walk_done := false;
    end;
  end;

  -- Take the core's requests of this edge
  clear_port(st_reg);
  clear_port(sd_reg);
  clear_port(retire_reg);
  clear_port(squash_reg);
  store_now := (event >= 1 & event <= 6) | event >= 19;
  squash_now := event >= 15;
  if store_now then
    choice := (event >= 19) ? 2 : event - 1;
    assert st_ready "store handshake while st_ready is low";
    st_reg.valid := true;
    st_reg.age := next_age;
    st_reg.addr := choice / 3;
    st_reg.mask := choice % 3 + 1;
    core[core_count].addr := st_reg.addr;
    core[core_count].mask := st_reg.mask;
    core[core_count].data_sent := false;
    undefine core[core_count].data;
    core_count := core_count + 1;
    next_age := (next_age + 1) % AGE_COUNT;
  end;
  if event >= 7 & event <= 10 then
    index := event - 7;
    sd_reg.valid := true;
    sd_reg.age := core_age(index);
    sd_reg.data := value;
    core[index].data_sent := true;
    core[index].data := sd_reg.data;
  end;
  if event >= 11 & event <= 14 then
    retire_reg.valid := true;
    retire_reg.age := core_age(event - 11);
    core_commit := (retire_reg.age + 1) % AGE_COUNT;
  end;
  if squash_now then
    if event >= 19 then
      squash_age := core_age(event - 19);
    else
      squash_age := core_age(event - 15);
    end;
    squash_reg.valid := true;
    squash_reg.age := squash_age;
    oldest := core_age(0);
    for i := HELD_MAX - 1 to 0 by -1 do
      if i < core_count then
        if at_or_after((oldest + i) % AGE_COUNT, squash_age) then
          undefine core[i];
          core_count := core_count - 1;
        end;
      end;
    end;
    next_age := squash_age;
    for k : load_t do
      if loads[k].stage != IDLE then
        if older(squash_age, loads[k].age) then
          loads[k].squashed := true;
          undefine loads[k].expected;
        end;
      end;
    end;
  end;

  -- Check the drain handshake against program order
  if handshake then
    assert core_count > 0 "drain with no store held";
    assert drained.age = core_age(0) "drain out of age order";
    assert older(drained.age, core_commit) "drain of an uncommitted store";
    assert drained.has_data & core[0].data_sent "drain without data";
    assert drained.data = core[0].data "drain with wrong data";
    assert drained.addr = core[0].addr & drained.mask = core[0].mask "drain with wrong address";
    for b : byte_t do
      if has_byte(drained.mask, b) then
        cache[drained.addr][b] := drained.data;
      end;
    end;
    for i : held_t do
      if i + 1 < core_count then
        core[i] := core[i + 1];
      end;
    end;
    core_count := core_count - 1;
    undefine core[core_count];
  end;

  -- Count edges without progress while the data cache is ready
  if handshake | blocked | core_count = 0 then
    stall := 0;
  elsif !older(core_age(0), core_commit) | !core[0].data_sent then
    stall := 0;
  else
    assert stall + 1 < STALL_LIMIT "committed store does not drain";
    stall := stall + 1;
  end;

  -- Register st_ready for the next cycle
  free_slots := L1_DEPTH - l1_count;
  st_ready := free_slots > (st_reg.valid ? 1 : 0);

  rotate();
end;

startstate
begin
  undefine core;
  core_count := 0;
  next_age := 0;
  core_commit := 0;
  for a : addr_t do
    for b : byte_t do
      cache[a][b] := 0;
    end;
  end;

  clear_port(st_reg);
  clear_port(sd_reg);
  clear_port(retire_reg);
  clear_port(squash_reg);
  st_ready := true;

  undefine l1;
  for i : slot_t do
    l1[i].place := FREE;
  end;
  l1_count := 0;
  commit_next := 0;

  undefine l2;
  for w : way_t do
    l2[w].place := FREE;
  end;
  undefine order;
  order_count := 0;
  for a : addr_t do
    filter[a] := 0;
  end;

  boundary_on := false;
  undefine boundary;
  undefine walk;
  walk_count := 0;
  walk_done := false;

  undefine queue;
  queue_count := 0;
  dc_valid := false;
  undefine dc;

  undefine loads;
  for k : load_t do
    loads[k].stage := IDLE;
  end;
  stall := 0;
end;

-- Store side, one request an edge, or a store together with a squash.
-- Data arrives in age order, a retire commits one store, and a squash in the cycle of a store
-- removes just that store, to keep the run under five minutes.
ruleset event : 0..23; value : bit_t; ready : boolean do
  rule "store side"
    (ready -> dc_valid) &
    (value = 1 -> (event >= 7 & event <= 10 & !marked_in_use())) &
    (event = 0 |
     (event <= 6 & event <= 3 * ADDRESSES & st_ready) |
     (event >= 7 & event <= 10 & event - 7 < core_count & !core[event - 7].data_sent &
      (forall i : held_t do i < event - 7 -> core[i].data_sent end)) |
     (event >= 11 & event <= 14 & event - 11 < core_count & !older(core_age(event - 11), core_commit) &
      (event = 11 | older(core_age(event - 12), core_commit))) |
     (event >= 15 & event <= 18 & event - 15 < core_count & !older(core_age(event - 15), core_commit)) |
     (event >= 19 & st_ready & event - 19 = core_count))
  ==>
  begin
    edge(event, value, 0, 1, 0, false, ready);
  end;
end;

-- Loads, on edges without a store-side request. Pipe 1 takes a load only while another is in
-- flight, which is where the pipes meet at the bank.
ruleset pipe : pipe_t; mask : mask_t; ahead : 0..AGE_HALF-1; ready : boolean do
  rule "load"
    mask != 2 & (ready -> dc_valid) &
    (loads[0].stage = IDLE | loads[1].stage = IDLE) &
    (pipe = 1 -> (loads[0].stage != IDLE | loads[1].stage != IDLE)) &
    ahead <= distance(next_age, core_commit) + AHEAD
  ==>
  begin
    edge(0, 0, pipe, mask, ahead, true, ready);
  end;
end;

-- Ownership

invariant "every held store is in exactly one place"
  forall i : held_t do
    i < core_count ->
      places(core_age(i)) = 1
  end;

invariant "level two is older than level one"
  forall w : way_t do
    forall i : slot_t do
      ((l2[w].place = HELD | l2[w].place = QUEUED) & !beyond_boundary(l2[w].store.age) &
       i < l1_count & l1[i].place = HELD) -> older(l2[w].store.age, l1[i].store.age)
    end
  end;

invariant "level two holds data"
  forall w : way_t do
    l2[w].place != FREE -> l2[w].store.has_data
  end;

invariant "filter counts every occupied way"
  forall a : addr_t do
    filter[a] = ways_at(a)
  end;

-- Store queue message model

const
  L1_DEPTH : 2;
  WAYS : 2;
  AGE_COUNT : 16;
  AGE_HALF : 8;
  AHEAD : 1;
  ADDRESSES : 2;

  -- set to true to let migration pass a drained level-one head
  SPILL_PAST_DRAINED : false;

type
  age_t : 0..AGE_COUNT-1;
  addr_t : 0..ADDRESSES-1;
  mask_t : 1..3;
  byte_t : 0..1;
  bit_t : 0..1;
  slot_t : 0..L1_DEPTH-1;
  count_t : 0..L1_DEPTH;
  way_t : 0..WAYS-1;
  order_count_t : 0..WAYS;
  counter_t : 0..WAYS;
  place_t : enum { FREE, HELD, DRAINED };
  answer_t : enum { MISS, HIT, REPLAY };
  source_t : enum { IN_QUEUE, IN_CACHE };

  store_t : record
    age : age_t;
    addr : addr_t;
    mask : mask_t;
    has_data : boolean;
    data : bit_t;
    committed : boolean;
  end;

  slot_state_t : record
    place : place_t;
    store : store_t;
  end;

  core_store_t : record
    live : boolean;
    addr : addr_t;
    mask : mask_t;
    data_sent : boolean;
    data : bit_t;
    committed : boolean;
  end;

var
  -- core view, program order
  core : array [age_t] of core_store_t;
  next_age : age_t;
  commit_next : age_t;

  -- level one, oldest first
  l1 : array [slot_t] of slot_state_t;
  l1_count : count_t;

  -- level two, one set
  l2 : array [way_t] of slot_state_t;
  order : array [way_t] of way_t;
  order_count : order_count_t;
  filter : array [0..1] of array [addr_t] of counter_t;

  -- squash walk
  boundary_on : boolean;
  boundary : age_t;
  walk : array [way_t] of way_t;
  walk_count : order_count_t;

  -- data cache bytes
  cache : array [addr_t] of array [byte_t] of bit_t;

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

function hash(table : 0..1; addr : addr_t) : addr_t;
begin
  return addr;
end;

-- Give at most one store the value 1, which finds any mix-up of two stores at a fraction of the states
function marked_value_in_use() : boolean;
begin
  return (exists a : age_t do core[a].live & core[a].data_sent & core[a].data = 1 end) |
         (exists i : slot_t do l1[i].place != FREE & l1[i].store.has_data & l1[i].store.data = 1 end) |
         (exists w : way_t do l2[w].place != FREE & l2[w].store.data = 1 end) |
         (exists a : addr_t do exists b : byte_t do cache[a][b] = 1 end end);
end;

function ways_at(table : 0..1; index : addr_t) : counter_t;
var n : counter_t;
begin
  n := 0;
  for w : way_t do
    if l2[w].place != FREE & hash(table, l2[w].store.addr) = index then
      n := n + 1;
    end;
  end;
  return n;
end;

function oldest_live() : age_t;
var best : age_t; found : boolean;
begin
  found := false;
  for a : age_t do
    if core[a].live & (!found | distance(next_age, a) > distance(next_age, best)) then
      best := a;
      found := true;
    end;
  end;
  assert found "no store held";
  return best;
end;

function l1_oldest_held() : count_t;
var head : count_t;
begin
  head := L1_DEPTH;
  for i : slot_t do
    if i < l1_count & l1[i].place = HELD & head = L1_DEPTH then
      head := i;
    end;
  end;
  return head;
end;

-- Take the spill candidate, or L1_DEPTH when there is none
function spill_head() : count_t;
var head : count_t;
begin
  head := l1_oldest_held();
  if head < L1_DEPTH & !SPILL_PAST_DRAINED & head != 0 then
    head := L1_DEPTH;
  end;
  if head < L1_DEPTH then
    if l1[head].store.committed | !l1[head].store.has_data then
      head := L1_DEPTH;
    end;
  end;
  return head;
end;

function free_way_exists() : boolean;
begin
  return exists w : way_t do l2[w].place = FREE end;
end;

-- Shift every age so that next_age is 0, because ages only matter relative to each other
procedure rotate();
var shift : age_t; moved : array [age_t] of core_store_t;
begin
  shift := next_age;
  if shift != 0 then
    for a : age_t do
      moved[a] := core[(a + shift) % AGE_COUNT];
    end;
    core := moved;
    commit_next := distance(commit_next, shift);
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
    next_age := 0;
  end;
end;

-- Level one list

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

procedure free_way(w : way_t);
begin
  for t : 0..1 do
    assert filter[t][hash(t, l2[w].store.addr)] > 0 "filter counter underflow";
    filter[t][hash(t, l2[w].store.addr)] := filter[t][hash(t, l2[w].store.addr)] - 1;
  end;
  l2[w].place := FREE;
  undefine l2[w].store;
end;

-- Reference answer for one byte

procedure reference(addr : addr_t; b : byte_t; load_age : age_t;
                    var source : source_t; var has_data : boolean; var data : bit_t);
var best : age_t; found : boolean;
begin
  found := false;
  for a : age_t do
    if core[a].live & core[a].addr = addr & has_byte(core[a].mask, b) & older(a, load_age) then
      if !found | distance(load_age, a) < distance(load_age, best) then
        best := a;
        found := true;
      end;
    end;
  end;
  if found then
    source := IN_QUEUE;
    has_data := core[best].data_sent;
    if has_data then
      data := core[best].data;
    else
      undefine data;
    end;
  else
    source := IN_CACHE;
    has_data := true;
    data := cache[addr][b];
  end;
end;

startstate
begin
  undefine core;
  for a : age_t do
    core[a].live := false;
  end;
  next_age := 0;
  commit_next := 0;

  undefine l1;
  for i : slot_t do
    l1[i].place := FREE;
  end;
  l1_count := 0;

  undefine l2;
  for w : way_t do
    l2[w].place := FREE;
  end;
  undefine order;
  order_count := 0;
  for t : 0..1 do
    for a : addr_t do
      filter[t][a] := 0;
    end;
  end;

  boundary_on := false;
  undefine boundary;
  undefine walk;
  walk_count := 0;

  for a : addr_t do
    for b : byte_t do
      cache[a][b] := 0;
    end;
  end;
end;

-- Allocate: core to level one

-- Store mask 2 is left out, so stores either cover one byte or both.
-- The model's walk frees one way a cycle, so only a few stores can be accepted before it ends,
-- and the allocate guard holds the ages in the window that the boundary compare assumes.
ruleset addr : addr_t; mask : mask_t do
  rule "allocate"
    mask != 2 & l1_count < L1_DEPTH & (!boundary_on | distance(next_age, boundary) <= WAYS)
  ==>
  begin
    assert !core[next_age].live "age still in use";
    for i : slot_t do
      assert !(i < l1_count & l1[i].store.age = next_age) "allocate of an age level one holds";
    end;
    for w : way_t do
      assert !(l2[w].place = HELD & l2[w].store.age = next_age & !(boundary_on & at_or_after(next_age, boundary)))
        "allocate of an age level two holds";
    end;

    core[next_age].live := true;
    core[next_age].addr := addr;
    core[next_age].mask := mask;
    core[next_age].data_sent := false;
    core[next_age].committed := false;

    l1[l1_count].place := HELD;
    l1[l1_count].store.age := next_age;
    l1[l1_count].store.addr := addr;
    l1[l1_count].store.mask := mask;
    l1[l1_count].store.has_data := false;
    l1[l1_count].store.committed := false;
    l1_count := l1_count + 1;

    next_age := (next_age + 1) % AGE_COUNT;
    rotate();
  end;
end;

-- Data: core to level one

ruleset age : age_t; data : bit_t do
  rule "data"
    core[age].live & !core[age].data_sent & (data = 0 | !marked_value_in_use())
  ==>
  var found : boolean;
  begin
    core[age].data_sent := true;
    core[age].data := data;

    found := false;
    for i : slot_t do
      if i < l1_count & l1[i].place = HELD & l1[i].store.age = age then
        assert !l1[i].store.has_data "second data for one store";
        l1[i].store.has_data := true;
        l1[i].store.data := data;
        found := true;
      end;
    end;
    assert found "data for a store that level one does not hold";
  end;
end;

-- Retire: core to level one and level two

ruleset age : age_t do
  rule "retire"
    core[age].live & !core[age].committed
  ==>
  var found : boolean;
  begin
    found := false;
    for a : age_t do
      if core[a].live & distance(a, commit_next) <= distance(age, commit_next) then
        core[a].committed := true;
      end;
    end;
    commit_next := (age + 1) % AGE_COUNT;

    for i : slot_t do
      if i < l1_count & l1[i].place = HELD & older(l1[i].store.age, commit_next) then
        l1[i].store.committed := true;
        if l1[i].store.age = age then found := true; end;
      end;
    end;
    for w : way_t do
      if l2[w].place = HELD & !(boundary_on & at_or_after(l2[w].store.age, boundary)) & older(l2[w].store.age, commit_next) then
        l2[w].store.committed := true;
        if l2[w].store.age = age then found := true; end;
      end;
    end;
    assert found "retire of a store the queue does not hold";
  end;
end;

-- Squash: core to level one and level two

ruleset age : age_t do
  rule "squash"
    core[age].live & !core[age].committed
  ==>
  begin
    for a : age_t do
      if core[a].live & at_or_after(a, age) then
        core[a].live := false;
        undefine core[a].addr;
        undefine core[a].mask;
        undefine core[a].data_sent;
        undefine core[a].data;
        undefine core[a].committed;
      end;
    end;

    -- remove the level-one tail
    for i := L1_DEPTH - 1 to 0 by -1 do
      if i < l1_count & l1[i].place = HELD & at_or_after(l1[i].store.age, age) then
        assert i + 1 = l1_count "squash of a store in the middle of level one";
        assert !l1[i].store.committed "squash of a committed store";
        l1_remove(i);
      end;
    end;
    for i : slot_t do
      assert !(i < l1_count & l1[i].place = HELD & at_or_after(l1[i].store.age, age)) "squash leaves a level-one store";
    end;

    -- move the order tail back and start the walk
    for i := WAYS - 1 to 0 by -1 do
      if i < order_count then
        if at_or_after(l2[order[i]].store.age, age) then
          assert i + 1 = order_count "squash of a store in the middle of level two";
          assert !l2[order[i]].store.committed "squash of a committed store";
          walk[walk_count] := order[i];
          walk_count := walk_count + 1;
          order_count := order_count - 1;
          undefine order[order_count];
        end;
      end;
    end;
    if walk_count > 0 then
      if !boundary_on | at_or_after(boundary, age) then
        boundary := age;
      end;
      boundary_on := true;
    end;

    next_age := age;
    rotate();
  end;
end;

rule "walk"
  walk_count > 0
==>
begin
  assert l2[walk[walk_count - 1]].place = HELD "walk of a way that is not held";
  free_way(walk[walk_count - 1]);
  walk_count := walk_count - 1;
  undefine walk[walk_count];
  if walk_count = 0 then
    boundary_on := false;
    undefine boundary;
  end;
end;

-- Spill: level one to level two

rule "spill"
  spill_head() < L1_DEPTH & !boundary_on & free_way_exists()
==>
var head : slot_t; way : way_t; found : boolean;
begin
  head := spill_head();
  found := false;
  for w : way_t do
    if !found & l2[w].place = FREE then
      way := w;
      found := true;
    end;
  end;
  assert order_count < WAYS "order records overflow";

  l2[way].place := HELD;
  l2[way].store := l1[head].store;
  order[order_count] := way;
  order_count := order_count + 1;
  for t : 0..1 do
    filter[t][hash(t, l1[head].store.addr)] := filter[t][hash(t, l1[head].store.addr)] + 1;
  end;
  l1_remove(head);
end;

-- Drain: level two or level one to the data cache

rule "drain"
  (order_count > 0 & l2[order[0]].store.committed) |
  (order_count = 0 & l1_oldest_held() < L1_DEPTH & l1[l1_oldest_held()].store.committed & l1[l1_oldest_held()].store.has_data)
==>
var store : store_t; oldest : age_t; head : slot_t;
begin
  if order_count > 0 then
    store := l2[order[0]].store;
    l2[order[0]].place := DRAINED;
    order_pop();
  else
    head := l1_oldest_held();
    store := l1[head].store;
    l1[head].place := DRAINED;
  end;

  -- check the data cache gets the oldest held store, committed, with its data
  oldest := oldest_live();
  assert store.age = oldest "drain out of age order";
  assert core[oldest].committed "drain of an uncommitted store";
  assert store.has_data & core[oldest].data_sent "drain without data";
  assert store.data = core[oldest].data "drain with wrong data";
  assert store.addr = core[oldest].addr & store.mask = core[oldest].mask "drain with wrong address";

  for b : byte_t do
    if has_byte(store.mask, b) then
      cache[store.addr][b] := store.data;
    end;
  end;
  undefine core[oldest];
  core[oldest].live := false;
end;

-- Free a drained store, in drain order

rule "free"
  (l1_count > 0 & l1[0].place = DRAINED) | (exists w : way_t do l2[w].place = DRAINED end)
==>
var best_way : way_t; way_found : boolean;
begin
  way_found := false;
  for w : way_t do
    if l2[w].place = DRAINED & (!way_found | distance(l2[best_way].store.age, l2[w].store.age) < AGE_HALF) then
      best_way := w;
      way_found := true;
    end;
  end;
  if way_found & !(l1_count > 0 & l1[0].place = DRAINED & older(l1[0].store.age, l2[best_way].store.age)) then
    free_way(best_way);
  else
    l1_remove(0);
  end;
end;

-- Search: core to level one, filter and level two

-- Search address 0 with masks 1 and 3 only, because swapping addresses or bytes maps the rest onto these
ruleset addr : addr_t; mask : mask_t; ahead : 0..AGE_HALF-1 do
  rule "search"
    addr = 0 & mask != 2 & ahead <= distance(next_age, commit_next) + AHEAD
  ==>
  var load_age : age_t; answer : answer_t; data : bit_t; found : boolean; best : 0..L1_DEPTH;
      best_way : way_t; source : source_t; ref_has_data : boolean; ref_data : bit_t;
  begin
    load_age := (commit_next + ahead) % AGE_COUNT;

    -- level one, youngest older overlapping entry
    found := false;
    for i : slot_t do
      if i < l1_count & l1[i].store.addr = addr & overlaps(l1[i].store.mask, mask) & older(l1[i].store.age, load_age) then
        if !found | distance(load_age, l1[i].store.age) < distance(load_age, l1[best].store.age) then
          best := i;
          found := true;
        end;
      end;
    end;
    if found then
      if covers(l1[best].store.mask, mask) & l1[best].store.has_data then
        answer := HIT;
        data := l1[best].store.data;
      else
        answer := REPLAY;
      end;
    elsif filter[0][hash(0, addr)] > 0 & filter[1][hash(1, addr)] > 0 then
      -- probe level two, ways at or after the boundary read as empty
      for w : way_t do
        if l2[w].place != FREE & !(boundary_on & at_or_after(l2[w].store.age, boundary)) &
           l2[w].store.addr = addr & overlaps(l2[w].store.mask, mask) & older(l2[w].store.age, load_age) then
          if !found | distance(load_age, l2[w].store.age) < distance(load_age, l2[best_way].store.age) then
            best_way := w;
            found := true;
          end;
        end;
      end;
      if !found then
        answer := MISS;
      elsif covers(l2[best_way].store.mask, mask) then
        assert l2[best_way].store.has_data "level two holds a store without data";
        answer := HIT;
        data := l2[best_way].store.data;
      else
        answer := REPLAY;
      end;
    else
      answer := MISS;
    end;

    -- compare with program order
    for b : byte_t do
      if has_byte(mask, b) then
        reference(addr, b, load_age, source, ref_has_data, ref_data);
        if answer = HIT then
          assert ref_has_data "load forwarded a store without data";
          assert ref_data = data "load forwarded wrong data";
        elsif answer = MISS then
          assert source = IN_CACHE "load missed an older store in the queue";
        end;
      end;
    end;
  end;
end;

-- Ownership

invariant "every held store is in exactly one level"
  forall a : age_t do
    core[a].live ->
      (exists i : slot_t do i < l1_count & l1[i].place = HELD & l1[i].store.age = a end) !=
      (exists w : way_t do l2[w].place = HELD & l2[w].store.age = a & !(boundary_on & at_or_after(a, boundary)) end)
  end;

invariant "level one holds no stale store"
  forall i : slot_t do
    (i < l1_count & l1[i].place = HELD) ->
      (core[l1[i].store.age].live &
       core[l1[i].store.age].addr = l1[i].store.addr &
       core[l1[i].store.age].mask = l1[i].store.mask &
       core[l1[i].store.age].committed = l1[i].store.committed)
  end;

invariant "level two holds no stale store"
  forall w : way_t do
    (l2[w].place = HELD & !(boundary_on & at_or_after(l2[w].store.age, boundary))) ->
      (core[l2[w].store.age].live &
       core[l2[w].store.age].addr = l2[w].store.addr &
       core[l2[w].store.age].mask = l2[w].store.mask &
       core[l2[w].store.age].data = l2[w].store.data &
       core[l2[w].store.age].committed = l2[w].store.committed)
  end;

invariant "level two is older than level one"
  forall w : way_t do
    forall i : slot_t do
      (l2[w].place = HELD & !(boundary_on & at_or_after(l2[w].store.age, boundary)) &
       i < l1_count & l1[i].place = HELD) -> older(l2[w].store.age, l1[i].store.age)
    end
  end;

invariant "filter counts every occupied way"
  forall t : 0..1 do
    forall a : addr_t do
      filter[t][a] = ways_at(t, a)
    end
  end;

-- Progress

liveness "committed stores drain"
  forall a : age_t do core[a].live -> !core[a].committed end;

const
  LANES: 3;
  BANKS: 2;
  WORDS: 2;
  ENTRIES: 4;
  ROB_ENTRIES: 4;
  EMIT_DELAY: 5;
  STALL_LIMIT: 1;
  VECTOR_LIMIT: 2;

type
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  word_t: 0..WORDS - 1;
  elem_t: 0..1;
  rob_t: 0..ROB_ENTRIES - 1;
  count_t: 0..ENTRIES;
  stage_t: 1..EMIT_DELAY;

  -- lane choices: inactive, then per word a load, or a whole or masked store
  load_choice_t: 0..WORDS;
  store_choice_t: 0..2 * WORDS;

  age_t: enum { older, younger };
  enable_t: enum { whole, lower, upper };
  source_t: enum { none, from_older, from_younger };
  data_t: array [elem_t] of boolean;

  lane_r: record
    active: boolean;
    word: word_t;
    enable: enable_t;
    pending: boolean;
  end;

  lanes_a: array [lane_t] of lane_r;

  slot_r: record
    valid: boolean;
    store: boolean;
    lane: lanes_a;
    rob: rob_t;
    effect: array [word_t] of data_t;
  end;

  access_r: record
    valid: boolean;
    lane: lane_t;
    word: word_t;
    store: boolean;
    enable: enable_t;
    rob: rob_t;
    expect: data_t;
  end;

  sram_out_r: record
    valid: boolean;
    merge: boolean;
    lane: lane_t;
    word: word_t;
    enable: enable_t;
    rob: rob_t;
    value: data_t;
  end;

  read_r: record
    valid: boolean;
    lane: lane_t;
    rob: rob_t;
  end;

  emit_r: record
    valid: boolean;
    rob: rob_t;
  end;

var
  -- ingress
  busy: count_t;
  waiting: count_t;
  ready: boolean;

  -- replay queue, kept in age order
  slot: array [age_t] of slot_r;
  rob_count: rob_t;

  -- arbiters
  pointer: array [bank_t] of lane_t;
  reserved: array [bank_t] of boolean;

  -- requests and picks of the current cycle, derived from the registers above
  source: array [lane_t] of source_t;
  picked: array [lane_t] of boolean;
  head_enters: boolean;
  room_for_lanes: boolean;

  -- bank pipeline
  grant: array [bank_t] of access_r;
  request: array [bank_t] of access_r;
  sram_out: array [bank_t] of sram_out_r;
  bank_read: array [bank_t] of read_r;
  sram: array [word_t] of data_t;

  -- return
  rob: array [lane_t] of array [rob_t] of boolean;
  emit: array [stage_t] of emit_r;

  -- load-store unit and checker
  lane_placed: boolean;
  reference: array [word_t] of data_t;
  retire_rob: rob_t;
  retired_recently: array [stage_t] of boolean;
  stall: 0..STALL_LIMIT + 1;

function bank_of(w: word_t): bank_t;
begin
  return w % BANKS;
end;

function has_traffic(a: age_t): boolean;
begin
  if !slot[a].valid then
    return false;
  end;
  if !slot[a].store then
    return true;
  end;
  for l: lane_t do
    if slot[a].lane[l].active then
      return true;
    end;
  end;
  return false;
end;

-- Vectors with active lanes or a response are limited to two at a time, counted from entry to five
-- edges after retirement. Without the limit the search runs well past five minutes.
function vectors_in_use(): 0..2 + EMIT_DELAY;
var
  n: 0..2 + EMIT_DELAY;
begin
  n := 0;
  for a: age_t do
    if has_traffic(a) then
      n := n + 1;
    end;
  end;
  for k: stage_t do
    if retired_recently[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function enabled(en: enable_t; e: elem_t): boolean;
begin
  return en = whole | (en = lower & e = 0) | (en = upper & e = 1);
end;

-- Each lane stores its own pattern and the initial word is all ones, so every store and the initial
-- contents are told apart by value.
function lane_data(l: lane_t; e: elem_t): boolean;
begin
  return l = e + 1;
end;

function lane_bank(a: age_t; l: lane_t): bank_t;
begin
  return bank_of(slot[a].lane[l].word);
end;

function request_bank(l: lane_t): bank_t;
begin
  if source[l] = from_older then
    return lane_bank(older, l);
  else
    return lane_bank(younger, l);
  end;
end;

-- store-order mask
function held_back(l: lane_t): boolean;
begin
  if !(slot[older].store | slot[younger].store) then
    return false;
  end;
  for m: lane_t do
    if slot[older].lane[m].pending then
      if lane_bank(older, m) = lane_bank(younger, l) then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_retires(): boolean;
begin
  for l: lane_t do
    if slot[older].lane[l].pending & !(source[l] = from_older & picked[l]) then
      return false;
    end;
  end;
  return true;
end;

-- lane request select, round-robin picks and the head's entry for the coming edge
procedure decide();
var
  b: bank_t;
  k: lane_t;
  taken: boolean;
begin
  for l: lane_t do
    source[l] := none;
    if slot[older].valid then
      if slot[older].lane[l].pending then
        source[l] := from_older;
      elsif slot[younger].valid then
        if slot[younger].lane[l].pending & !held_back(l) then
          source[l] := from_younger;
        end;
      end;
    end;
  end;

  for l: lane_t do
    picked[l] := false;
    if source[l] != none then
      b := request_bank(l);
      if !reserved[b] then
        taken := false;
        for i: lane_t do
          k := (pointer[b] + i) % LANES;
          if !taken & source[k] != none then
            if request_bank(k) = b then
              taken := true;
              picked[l] := k = l;
            end;
          end;
        end;
      end;
    end;
  end;

  head_enters := waiting > 0 & (!slot[younger].valid | older_retires());
  room_for_lanes := vectors_in_use() < VECTOR_LIMIT;
end;

procedure shift_rob(var r: rob_t; d: rob_t);
begin
  if !isundefined(r) then
    r := (r + ROB_ENTRIES - d) % ROB_ENTRIES;
  end;
end;

-- Entry numbers are renamed after every edge so that the next vector to retire owns number 0. The
-- entries are identical, so this only folds states that differ by a rotation of the numbers.
procedure rotate_rob();
var
  d: rob_t;
  saved: array [lane_t] of array [rob_t] of boolean;
begin
  d := retire_rob;
  if d != 0 then
    saved := rob;
    for l: lane_t do
      for r: rob_t do
        rob[l][r] := saved[l][(r + d) % ROB_ENTRIES];
      end;
    end;
    for a: age_t do
      if slot[a].valid then
        shift_rob(slot[a].rob, d);
      end;
    end;
    for b: bank_t do
      if grant[b].valid then
        shift_rob(grant[b].rob, d);
      end;
      if request[b].valid then
        shift_rob(request[b].rob, d);
      end;
      if sram_out[b].valid then
        shift_rob(sram_out[b].rob, d);
      end;
      if bank_read[b].valid then
        shift_rob(bank_read[b].rob, d);
      end;
    end;
    for k: stage_t do
      if emit[k].valid then
        shift_rob(emit[k].rob, d);
      end;
    end;
    shift_rob(rob_count, d);
    retire_rob := 0;
  end;
end;

-- The word that a load granted now must read: every retired store, and the older vector's stores to
-- the word when the load is in the younger vector.
function expected(a: age_t; w: word_t): data_t;
var
  value: data_t;
begin
  value := reference[w];
  if a = younger & slot[older].store then
    for l: lane_t do
      if slot[older].lane[l].pending then
        assert slot[older].lane[l].word != w "load passed an older store to the same word";
      end;
    end;
    for e: elem_t do
      if !isundefined(slot[older].effect[w][e]) then
        value[e] := slot[older].effect[w][e];
      end;
    end;
  end;
  return value;
end;

-- Data never steers the pipeline, so a word whose memory and reference agree, with no access in
-- flight and no unretired store to it, is set back to the initial pattern. The initial pattern differs
-- from every stored one, so every later comparison is at least as strict as before.
procedure fold_data();
var
  quiet: boolean;
begin
  for w: word_t do
    quiet := sram[w] = reference[w];
    quiet := quiet & !grant[bank_of(w)].valid & !request[bank_of(w)].valid & !sram_out[bank_of(w)].valid;
    for a: age_t do
      if slot[a].valid & slot[a].store then
        quiet := quiet & isundefined(slot[a].effect[w][0]) & isundefined(slot[a].effect[w][1]);
      end;
    end;
    if quiet then
      for e: elem_t do
        sram[w][e] := true;
        reference[w][e] := true;
      end;
    end;
  end;
end;

procedure clear_slot(a: age_t);
begin
  undefine slot[a];
  slot[a].valid := false;
end;

procedure clock(offer: boolean; store: boolean; var lanes: lanes_a);
var
  b: bank_t;
  a: age_t;
  grants: 0..LANES;
  busy_before: count_t;
  retired: boolean;
begin
  busy_before := busy;

  -- emission, five edges after retirement
  -- Only the emitted vector can hold these entries, because the next user of the number writes no
  -- earlier than two edges after this one.
  if emit[EMIT_DELAY].valid then
    for l: lane_t do
      rob[l][emit[EMIT_DELAY].rob] := false;
    end;
  end;
  for k := EMIT_DELAY to 2 by -1 do
    emit[k] := emit[k - 1];
    retired_recently[k] := retired_recently[k - 1];
  end;
  retired_recently[1] := false;
  undefine emit[1];
  emit[1].valid := false;

  -- reorder-buffer write at g+4
  for bk: bank_t do
    if bank_read[bk].valid then
      alias entry: rob[bank_read[bk].lane][bank_read[bk].rob] do
        assert !entry "reorder-buffer entry overwritten before emission";
        entry := true;
      end;
    end;
  end;

  -- bank read register and merge write at g+3
  for bk: bank_t do
    undefine bank_read[bk];
    bank_read[bk].valid := false;
    alias out: sram_out[bk] do
      if out.valid then
        if out.merge then
          assert !request[bk].valid "bank accessed at its reserved edge";
          for e: elem_t do
            if enabled(out.enable, e) then
              sram[out.word][e] := lane_data(out.lane, e);
            else
              sram[out.word][e] := out.value[e];
            end;
          end;
        else
          bank_read[bk].valid := true;
          bank_read[bk].lane := out.lane;
          bank_read[bk].rob := out.rob;
        end;
      end;
    end;
  end;

  -- sram access at g+2
  for bk: bank_t do
    undefine sram_out[bk];
    sram_out[bk].valid := false;
    alias req: request[bk] do
      if req.valid then
        if req.store & req.enable = whole then
          for e: elem_t do
            sram[req.word][e] := lane_data(req.lane, e);
          end;
        else
          sram_out[bk].valid := true;
          sram_out[bk].merge := req.store;
          sram_out[bk].lane := req.lane;
          sram_out[bk].word := req.word;
          if req.store then
            sram_out[bk].enable := req.enable;
            sram_out[bk].value := sram[req.word];
          else
            sram_out[bk].rob := req.rob;
            assert sram[req.word] = req.expect "load returned the wrong data";
          end;
        end;
      end;
    end;
  end;

  -- bank request register at g+1
  request := grant;

  -- grants at g
  for bk: bank_t do
    grants := 0;
    for l: lane_t do
      if picked[l] then
        if request_bank(l) = bk then
          grants := grants + 1;
        end;
      end;
    end;
    assert grants <= 1 "two grants by one bank in one cycle";
    undefine grant[bk];
    grant[bk].valid := false;
    reserved[bk] := false;
  end;
  grants := 0;
  for l: lane_t do
    if picked[l] then
      if source[l] = from_older then
        a := older;
        grants := grants + 1;
      else
        a := younger;
      end;
      b := lane_bank(a, l);
      alias ln: slot[a].lane[l] do
        grant[b].valid := true;
        grant[b].lane := l;
        grant[b].word := ln.word;
        grant[b].store := slot[a].store;
        if slot[a].store then
          grant[b].enable := ln.enable;
        else
          grant[b].rob := slot[a].rob;
          grant[b].expect := expected(a, ln.word);
        end;
        reserved[b] := slot[a].store & ln.enable != whole;
        pointer[b] := (l + 1) % LANES;
        ln.pending := false;
        if slot[a].store then
          for e: elem_t do
            if enabled(ln.enable, e) then
              slot[a].effect[ln.word][e] := lane_data(l, e);
            end;
          end;
        end;
      end;
    end;
  end;

  -- retirement, in order and at most one per edge
  retired := false;
  if slot[older].valid & older_retires() then
    retired_recently[1] := has_traffic(older);
    alias vec: slot[older] do
      assert vec.rob = retire_rob "vector retired out of order";
      retire_rob := (retire_rob + 1) % ROB_ENTRIES;
      if vec.store then
        for w: word_t do
          for e: elem_t do
            if !isundefined(vec.effect[w][e]) then
              reference[w][e] := vec.effect[w][e];
            end;
          end;
        end;
      else
        assert !emit[1].valid "two load responses at one edge";
        emit[1].valid := true;
        emit[1].rob := vec.rob;
      end;
    end;
    slot[older] := slot[younger];
    clear_slot(younger);
    busy := busy - 1;
    retired := true;
  end;

  -- bounded progress of the older vector
  if !slot[older].valid | retired | grants > 0 then
    stall := 0;
  else
    stall := stall + 1;
  end;

  -- head enters the free slot
  if head_enters then
    if slot[older].valid then
      a := younger;
    else
      a := older;
    end;
    slot[a].valid := true;
    slot[a].store := store;
    slot[a].lane := lanes;
    slot[a].rob := rob_count;
    rob_count := (rob_count + 1) % ROB_ENTRIES;
    waiting := waiting - 1;
  end;

  -- ingress
  if offer & ready then
    assert busy_before < ENTRIES "transfer accepted with no free payload entry";
    busy := busy + 1;
    waiting := waiting + 1;
  end;
  ready := busy < ENTRIES;

  rotate_rob();
  fold_data();
  decide();
end;

procedure set_lane(var ln: lane_r; word: word_t; enable: enable_t);
begin
  ln.active := true;
  ln.pending := true;
  ln.word := word;
  ln.enable := enable;
end;

procedure clear_lanes(var lanes: lanes_a);
begin
  undefine lanes;
  for l: lane_t do
    lanes[l].active := false;
    lanes[l].pending := false;
  end;
end;

startstate
begin
  busy := 0;
  waiting := 0;
  for k: stage_t do
    retired_recently[k] := false;
  end;
  lane_placed := false;
  ready := true;
  clear_slot(older);
  clear_slot(younger);
  rob_count := 0;
  for b: bank_t do
    pointer[b] := 0;
    reserved[b] := false;
    undefine grant[b];
    grant[b].valid := false;
    undefine request[b];
    request[b].valid := false;
    undefine sram_out[b];
    sram_out[b].valid := false;
    undefine bank_read[b];
    bank_read[b].valid := false;
  end;
  for w: word_t do
    for e: elem_t do
      sram[w][e] := true;
      reference[w][e] := true;
    end;
  end;
  for l: lane_t do
    for r: rob_t do
      rob[l][r] := false;
    end;
  end;
  for k: stage_t do
    undefine emit[k];
    emit[k].valid := false;
  end;
  retire_rob := 0;
  stall := 0;
  decide();
end;

ruleset offer: boolean do
  rule "edge, head waits"
    !head_enters
  ==>
  var
    lanes: lanes_a;
  begin
    clear_lanes(lanes);
    clock(offer, false, lanes);
  end;
end;

-- The banks are interchangeable until the first lane is placed, so that lane goes to word 0 only.
ruleset offer: boolean; c0: load_choice_t; c1: load_choice_t; c2: load_choice_t do
  rule "edge, load enters"
    head_enters & room_for_lanes
    & (lane_placed | (c0 != 0 ? c0 = 1 : (c1 != 0 ? c1 = 1 : c2 <= 1)))
  ==>
  var
    lanes: lanes_a;
    c: load_choice_t;
  begin
    clear_lanes(lanes);
    for l: lane_t do
      c := (l = 0 ? c0 : (l = 1 ? c1 : c2));
      if c != 0 then
        set_lane(lanes[l], c - 1, whole);
      end;
    end;
    lane_placed := lane_placed | c0 + c1 + c2 != 0;
    clock(offer, false, lanes);
  end;
end;

-- A masked lane enables element 0 on even lanes and element 1 on odd lanes, which gives one disjoint
-- and one overlapping pair. An all-inactive store does not count against the vector limit, so entry
-- numbers and retirements can still advance between the vectors that it counts.
ruleset offer: boolean; c0: store_choice_t; c1: store_choice_t; c2: store_choice_t do
  rule "edge, store enters"
    head_enters & (c0 + c1 + c2 = 0 | room_for_lanes)
    & (lane_placed | (c0 != 0 ? c0 <= 2 : (c1 != 0 ? c1 <= 2 : c2 <= 2)))
  ==>
  var
    lanes: lanes_a;
    c: store_choice_t;
  begin
    clear_lanes(lanes);
    for l: lane_t do
      c := (l = 0 ? c0 : (l = 1 ? c1 : c2));
      if c != 0 then
        if (c - 1) % 2 = 0 then
          set_lane(lanes[l], (c - 1) / 2, whole);
        else
          set_lane(lanes[l], (c - 1) / 2, (l % 2 = 0 ? lower : upper));
        end;
      end;
    end;
    lane_placed := lane_placed | c0 + c1 + c2 != 0;
    clock(offer, true, lanes);
  end;
end;

invariant "older vector makes progress"
  stall <= STALL_LIMIT;

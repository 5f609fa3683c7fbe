const
  ENTRIES: 4;
  EMIT_DELAY: 5;
  TAGS: 4;
  MAX_OUTSTANDING: ENTRIES + EMIT_DELAY + 1;

type
  tag_t: 0..TAGS - 1;
  count_t: 0..ENTRIES;
  stage_t: 1..EMIT_DELAY;
  offer_t: enum { idle, load, store, config_zero, config_one };
  kind_t: enum { load_vector, store_vector, config_packet };

  entry_r: record
    kind: kind_t;
    tag: tag_t;
    matrix: boolean;
    placed: boolean;
    pending: boolean;
  end;

  emit_r: record
    valid: boolean;
    tag: tag_t;
  end;

var
  -- reset synchronizer and tree, true while asserted
  sync_first: boolean;
  sync_reset: boolean;
  tree_reset: boolean;

  -- port registers, and whether the block still holds scan-shifted contents
  shifted: boolean;
  ready: boolean;
  ld_valid: boolean;
  ld_tag: tag_t;

  -- payload entries in link order, then the replay slots at their head
  busy: count_t;
  entry: array [0..ENTRIES - 1] of entry_r;
  matrix: boolean;
  emit: array [stage_t] of emit_r;

  -- load-store unit and its checker
  issue_tag: tag_t;
  expect_tag: tag_t;
  outstanding: 0..MAX_OUTSTANDING;
  sent_matrix: boolean;
  flush: boolean;
  known: boolean;
  edges_after_scan: 0..2;
  resets_allowed: boolean;

-- The ports are gated by the reset tree register as well as by the synchronized reset. Gating by the
-- synchronized reset alone leaves req_ready open for one cycle before the tree resets the ingress
-- when the synchronizer samples rst_n low only once.
function port_open(): boolean;
begin
  return !sync_reset & !tree_reset;
end;

function placed_count(): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: 0..ENTRIES - 1 do
    if i < busy then
      if entry[i].placed then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function older_done(finish: boolean): boolean;
begin
  return busy > 0 & entry[0].placed & (!entry[0].pending | finish);
end;

-- true when the head is a vector that enters a slot at this edge
function head_enters(finish_older: boolean): boolean;
var
  placed: count_t;
  retire: 0..1;
begin
  if tree_reset | shifted then
    return false;
  end;
  placed := placed_count();
  if placed >= busy then
    return false;
  end;
  if entry[placed].kind = config_packet then
    return false;
  end;
  retire := (older_done(finish_older) ? 1 : 0);
  return placed - retire < 2;
end;

procedure remove_entry(i: 0..ENTRIES - 1);
begin
  for k: 0..ENTRIES - 2 do
    if k >= i & k + 1 < busy then
      entry[k] := entry[k + 1];
    end;
  end;
  undefine entry[busy - 1];
  busy := busy - 1;
end;

procedure reset_registers();
begin
  ready := false;
  ld_valid := false;
  undefine ld_tag;
  busy := 0;
  undefine entry;
  matrix := false;
  for k: stage_t do
    undefine emit[k];
    emit[k].valid := false;
  end;
  shifted := false;
end;

procedure shift_tag(var t: tag_t; d: tag_t);
begin
  if !isundefined(t) then
    t := (t + TAGS - d) % TAGS;
  end;
end;

-- Tags are renamed after every edge so that the next expected response has tag 0. The checker only
-- compares tags, so this folds states that differ by a rotation of the tags.
procedure rename_tags();
var
  d: tag_t;
begin
  d := expect_tag;
  if d != 0 then
    for i: 0..ENTRIES - 1 do
      if i < busy then
        shift_tag(entry[i].tag, d);
      end;
    end;
    for k: stage_t do
      shift_tag(emit[k].tag, d);
    end;
    shift_tag(ld_tag, d);
    shift_tag(issue_tag, d);
    expect_tag := 0;
  end;
end;

procedure clock(offer: offer_t; rst_low: boolean; finish_older: boolean; finish_younger: boolean;
                inactive: boolean; any_ready: boolean; any_valid: boolean);
var
  accept: boolean;
  busy_before: count_t;
  placed: count_t;
  enters: boolean;
  new_entry: entry_r;
begin
  enters := head_enters(finish_older);

  -- response seen by the load-store unit
  if ld_valid & port_open() then
    assert !tree_reset "load response while the return logic is in reset";
    if known then
      assert outstanding > 0 "load response with no load outstanding";
      assert ld_tag = expect_tag "load response out of order";
      expect_tag := (expect_tag + 1) % TAGS;
      outstanding := outstanding - 1;
    end;
  end;

  -- handshake
  accept := offer != idle & ready & port_open();
  undefine new_entry;
  if accept then
    assert !tree_reset "transfer accepted while the ingress is in reset";
    new_entry.placed := false;
    switch offer
      case load:
        new_entry.kind := load_vector;
        new_entry.tag := issue_tag;
        new_entry.matrix := sent_matrix;
        issue_tag := (issue_tag + 1) % TAGS;
        if known then
          assert outstanding < MAX_OUTSTANDING "more loads outstanding than the block can hold";
          outstanding := outstanding + 1;
        end;
      case store:
        new_entry.kind := store_vector;
        new_entry.matrix := sent_matrix;
      else
        new_entry.kind := config_packet;
        new_entry.matrix := offer = config_one;
        sent_matrix := offer = config_one;
    end;
  end;

  -- Every load not answered by the edge after rst_n is first sampled low is lost, and so is every
  -- transfer accepted up to that edge.
  if flush then
    outstanding := 0;
    expect_tag := issue_tag;
    sent_matrix := false;
    known := true;
  end;
  flush := rst_low;

  -- block registers
  if tree_reset then
    reset_registers();
  elsif shifted then
    ready := any_ready;
    ld_valid := any_valid;
  else
    busy_before := busy;

    -- emission
    ld_valid := emit[EMIT_DELAY].valid;
    if ld_valid then
      ld_tag := emit[EMIT_DELAY].tag;
    else
      undefine ld_tag;
    end;
    for k := EMIT_DELAY to 2 by -1 do
      emit[k] := emit[k - 1];
    end;
    undefine emit[1];
    emit[1].valid := false;

    -- arbitration progress of the two slots
    if busy > 0 & entry[0].placed then
      if finish_older then
        entry[0].pending := false;
      end;
      if busy > 1 & entry[1].placed & finish_younger then
        entry[1].pending := false;
      end;
    end;

    -- retirement, at most one per edge
    if busy > 0 & entry[0].placed & !entry[0].pending then
      if entry[0].kind = load_vector then
        emit[1].valid := true;
        emit[1].tag := entry[0].tag;
      end;
      remove_entry(0);
    end;

    -- head action
    placed := placed_count();
    if placed < busy then
      if entry[placed].kind = config_packet then
        matrix := entry[placed].matrix;
        remove_entry(placed);
      elsif placed < 2 then
        assert enters "head entry disagrees with the rule guard";
        assert entry[placed].matrix = matrix "vector hashed with the wrong matrix";
        entry[placed].placed := true;
        entry[placed].pending := !inactive;
      end;
    end;

    -- ingress
    if accept then
      assert busy_before < ENTRIES "transfer accepted with no free payload entry";
      entry[busy] := new_entry;
      busy := busy + 1;
    end;
    ready := busy < ENTRIES;
  end;

  -- synchronizer and reset tree
  tree_reset := sync_reset;
  sync_reset := sync_first;
  sync_first := rst_low;

  rename_tags();

  if edges_after_scan < 2 then
    edges_after_scan := edges_after_scan + 1;
  end;
end;

-- The synchronizer, the tree and the port registers start from any shifted value. rst_n is held low
-- for the first two edges after scan_en falls.
ruleset first: boolean; second: boolean; tree: boolean; ready_start: boolean; valid_start: boolean do
  startstate "after scan shift"
  begin
    sync_first := first;
    sync_reset := second;
    tree_reset := tree;
    shifted := true;
    ready := ready_start;
    ld_valid := valid_start;
    undefine ld_tag;
    busy := 0;
    undefine entry;
    matrix := false;
    for k: stage_t do
      undefine emit[k];
      emit[k].valid := false;
    end;
    issue_tag := 0;
    expect_tag := 0;
    outstanding := 0;
    sent_matrix := false;
    flush := false;
    known := false;
    edges_after_scan := 0;
    resets_allowed := true;
  end;
end;

ruleset offer: offer_t; rst_low: boolean; finish_older: boolean; finish_younger: boolean;
        inactive: boolean; any_ready: boolean; any_valid: boolean do
  rule "edge"
    (rst_low | edges_after_scan = 2)
    & (!rst_low | resets_allowed)
    & (shifted | !any_ready & !any_valid)
    & (!finish_older | busy > 0 & entry[0].placed & entry[0].pending)
    & (!finish_younger | busy > 1 & entry[1].placed & entry[1].pending)
    & (!inactive | head_enters(finish_older))
  ==>
  begin
    clock(offer, rst_low, finish_older, finish_younger, inactive, any_ready, any_valid);
  end;
end;

-- Resets can be given up for good, so that progress is shown without their help.
rule "no more resets"
  resets_allowed & known & !flush & !sync_first
==>
begin
  resets_allowed := false;
end;

liveness "every load is answered"
  !resets_allowed & outstanding = 0;

const
  PAGE_COUNT : 3;
  SET_COUNT : 2;
  ENTRY_COUNT : 2;
  INPUT_DEPTH : 1;
  OUTPUT_DEPTH : 1;
  DECISION_CREDITS : 1;

  -- make model sets VARIANT to run each check against a broken design
  VARIANT : 0;
  VARIANT_NO_SET_INTERLOCK : 1;
  VARIANT_NO_WRITE_HOLD : 2;
  VARIANT_NO_FLUSH_MATCH : 3;
  VARIANT_EARLY_FLUSH : 4;
  VARIANT_ENTRY_AT_ADMISSION : 5;
  VARIANT_NO_LRU_BYPASS : 6;

  FLUSH_NONE : 0;
  FLUSH_OWN_PAGE : 1;
  FLUSH_VICTIM : 2;

type
  page_t : 0..PAGE_COUNT-1;
  set_t : 0..SET_COUNT-1;
  entry_t : 0..ENTRY_COUNT-1;
  bit_t : 0..1;
  flush_kind_t : 0..2;

  entry_kind_t : enum { ENTRY_FREE, ENTRY_REQUEST, ENTRY_FLUSH };

  stage_t : record
    valid : boolean;
    page : page_t;
    entry : entry_t;
    tag_data : bit_t;
    lru_word : array [set_t] of bit_t;
    tag_write : boolean;
    flush_kind : flush_kind_t;
  end;

  entry_record_t : record
    kind : entry_kind_t;
    page : page_t;
    queued : boolean;
    out : boolean;
    earlier : array [entry_t] of boolean;
  end;

  flit_t : record
    flush : boolean;
    entry : entry_t;
  end;

var
  input_count : 0..INPUT_DEPTH;
  input_slot : array [0..INPUT_DEPTH-1] of page_t;
  input_credits : 0..INPUT_DEPTH;

  b2 : stage_t;
  b3 : stage_t;
  b4 : stage_t;

  tag_ram : array [set_t] of bit_t;
  lru_ram : array [set_t] of bit_t;
  latest_tag : array [set_t] of bit_t;
  latest_lru : array [set_t] of bit_t;

  table : array [entry_t] of entry_record_t;

  output_count : 0..OUTPUT_DEPTH;
  output_slot : array [0..OUTPUT_DEPTH-1] of flit_t;
  decision_credits : 0..DECISION_CREDITS;

-- both sets share one LRU RAM word
function set_of(p : page_t) : set_t;
begin
  if p = 2 then
    return 1;
  end;
  return 0;
end;

function victim_of(p : page_t) : page_t;
begin
  return 1 - p;
end;

function free_entries() : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for e : entry_t do
    if table[e].kind = ENTRY_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function lowest_free_entry() : entry_t;
begin
  for e : entry_t do
    if table[e].kind = ENTRY_FREE then
      return e;
    end;
  end;
  error "no free entry";
end;

-- with entries taken at admission, requests in B2 and B3 already hold one
function younger_than_b4(e : entry_t) : boolean;
begin
  return VARIANT = VARIANT_ENTRY_AT_ADMISSION
       & ((b2.valid & b2.entry = e) | (b3.valid & b3.entry = e));
end;

function flush_pending(p : page_t) : boolean;
begin
  return exists e : entry_t do table[e].kind = ENTRY_FLUSH & table[e].page = p end;
end;

function request_pending(p : page_t) : boolean;
begin
  return exists e : entry_t do table[e].kind = ENTRY_REQUEST & table[e].page = p end;
end;

function set_busy(s : set_t) : boolean;
begin
  return (b2.valid & set_of(b2.page) = s)
       | (b3.valid & set_of(b3.page) = s)
       | (b4.valid & set_of(b4.page) = s);
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.page;
  undefine stage.entry;
  undefine stage.tag_data;
  undefine stage.lru_word;
  undefine stage.tag_write;
  undefine stage.flush_kind;
end;

procedure clear_entry(e : entry_t);
begin
  table[e].kind := ENTRY_FREE;
  undefine table[e].page;
  undefine table[e].queued;
  table[e].out := false;
  for i : entry_t do
    table[e].earlier[i] := false;
  end;
end;

procedure push_output(flush : boolean; e : entry_t);
begin
  assert output_count < OUTPUT_DEPTH "output queue overflow";
  output_slot[output_count].flush := flush;
  output_slot[output_count].entry := e;
  output_count := output_count + 1;
end;

startstate
begin
  input_count := 0;
  undefine input_slot;
  input_credits := INPUT_DEPTH;
  clear_stage(b2);
  clear_stage(b3);
  clear_stage(b4);
  for s : set_t do
    tag_ram[s] := 0;
    lru_ram[s] := 0;
    latest_tag[s] := 0;
    latest_lru[s] := 0;
  end;
  for e : entry_t do
    clear_entry(e);
  end;
  output_count := 0;
  undefine output_slot;
  decision_credits := DECISION_CREDITS;
end;

-- Free inputs of one cycle: a request arriving from the spine (PAGE_COUNT is
-- none), a completion (ENTRY_COUNT is none), a decision credit returned by
-- the spine, and what B3 finds for the lookup that it passes to B4.
ruleset arrive : 0..PAGE_COUNT;
        complete : 0..ENTRY_COUNT;
        credit_return : boolean;
        tag_write : boolean;
        flush_kind : flush_kind_t do

  rule "cycle"
    (arrive = PAGE_COUNT | input_credits > 0)
    & (complete = ENTRY_COUNT | (table[complete].kind != ENTRY_FREE & table[complete].out))
    & (!credit_return | decision_credits < DECISION_CREDITS)
    & (b3.valid | (!tag_write & flush_kind = FLUSH_NONE))
    & (flush_kind = FLUSH_NONE | tag_write)
    & (flush_kind != FLUSH_VICTIM | (b3.valid & set_of(b3.page) = 0))
  ==>
  var b4_flush_page : page_t;
      b4_entries : 0..2;
      b4_takes_flush : boolean;
      b4_retires : boolean;
      b4_writes_tag : boolean;
      flush_entry : entry_t;
      advance : boolean;
      head : page_t;
      hold : boolean;
      admit : boolean;
      issue_flush : boolean;
      issue_entry : entry_t;
      output_room : 0..OUTPUT_DEPTH;
      next_b2 : stage_t;
      next_b4 : stage_t;
  begin
    -- B4 and the full table
    b4_entries := 0;
    if b4.valid & VARIANT != VARIANT_ENTRY_AT_ADMISSION then
      b4_entries := 1;
    end;
    b4_takes_flush := b4.valid & b4.flush_kind != FLUSH_NONE;
    if b4_takes_flush then
      b4_entries := b4_entries + 1;
      if b4.flush_kind = FLUSH_OWN_PAGE then
        b4_flush_page := b4.page;
      else
        b4_flush_page := victim_of(b4.page);
      end;
    end;
    b4_retires := b4.valid
                & output_count < OUTPUT_DEPTH
                & free_entries() >= b4_entries;
    b4_writes_tag := b4_retires & b4.tag_write;
    advance := !b4.valid | b4_retires;

    -- B1 hold and admission
    admit := false;
    if input_count > 0 then
      head := input_slot[0];
      hold := !advance;
      if VARIANT != VARIANT_NO_FLUSH_MATCH & flush_pending(head) then
        hold := true;
      end;
      if VARIANT != VARIANT_NO_SET_INTERLOCK & set_busy(set_of(head)) then
        hold := true;
      end;
      if VARIANT != VARIANT_NO_WRITE_HOLD & b4_writes_tag then
        hold := true;
      end;
      if VARIANT = VARIANT_ENTRY_AT_ADMISSION & free_entries() <= (b4_retires ? b4_entries : 0) then
        hold := true;
      end;
      admit := !hold;
    end;
    assert !(admit & b4_writes_tag) "no tag RAM port conflict";

    -- flush issue, after B4's decision in the output queue
    output_room := OUTPUT_DEPTH - output_count;
    if b4_retires then
      output_room := output_room - 1;
    end;
    issue_flush := false;
    for f : entry_t do
      if !issue_flush & output_room > 0
       & table[f].kind = ENTRY_FLUSH & !table[f].queued
       & (VARIANT = VARIANT_EARLY_FLUSH | !request_pending(table[f].page)) then
        issue_flush := true;
        issue_entry := f;
      end;
    end;

    -- output queue to the spine
    if output_count > 0 & decision_credits > 0 then
      table[output_slot[0].entry].out := true;
      for i : 0..OUTPUT_DEPTH-1 do
        if i + 1 < output_count then
          output_slot[i] := output_slot[i+1];
        end;
      end;
      output_count := output_count - 1;
      undefine output_slot[output_count];
      decision_credits := decision_credits - 1;
    end;
    if credit_return then
      decision_credits := decision_credits + 1;
    end;

    -- B4 takes its entries and retires
    if b4_retires then
      if VARIANT != VARIANT_ENTRY_AT_ADMISSION then
        b4.entry := lowest_free_entry();
        table[b4.entry].kind := ENTRY_REQUEST;
        table[b4.entry].page := b4.page;
        table[b4.entry].out := false;
      end;
      assert !(exists f : entry_t do
                 table[f].kind = ENTRY_FLUSH & table[f].page = b4.page & !table[f].earlier[b4.entry]
               end) "no request passes a flush";
      push_output(false, b4.entry);
      if b4.tag_write then
        tag_ram[set_of(b4.page)] := 1 - b4.tag_data;
      end;
      lru_ram[set_of(b4.page)] := 1 - b4.lru_word[set_of(b4.page)];
      if b4_takes_flush then
        flush_entry := lowest_free_entry();
        table[flush_entry].kind := ENTRY_FLUSH;
        table[flush_entry].page := b4_flush_page;
        table[flush_entry].queued := false;
        table[flush_entry].out := false;
        for e : entry_t do
          table[flush_entry].earlier[e] := table[e].kind = ENTRY_REQUEST
                                         & table[e].page = b4_flush_page
                                         & !younger_than_b4(e);
        end;
      end;
    end;

    if issue_flush then
      assert !(exists e : entry_t do table[issue_entry].earlier[e] end) "no flush passes an earlier request";
      push_output(true, issue_entry);
      table[issue_entry].queued := true;
    end;

    -- B1 admits and reads the RAMs, seeing the words before this cycle's write
    clear_stage(next_b2);
    if admit then
      next_b2.valid := true;
      next_b2.page := head;
      if VARIANT = VARIANT_ENTRY_AT_ADMISSION then
        next_b2.entry := lowest_free_entry();
        table[next_b2.entry].kind := ENTRY_REQUEST;
        table[next_b2.entry].page := head;
        table[next_b2.entry].out := false;
      end;
      next_b2.tag_data := tag_ram[set_of(head)];
      for s : set_t do
        next_b2.lru_word[s] := lru_ram[s];
      end;
      if VARIANT != VARIANT_NO_LRU_BYPASS & b4_retires & set_of(b4.page) != set_of(head) then
        next_b2.lru_word[set_of(b4.page)] := 1 - b4.lru_word[set_of(b4.page)];
      end;
      for i : 0..INPUT_DEPTH-1 do
        if i + 1 < input_count then
          input_slot[i] := input_slot[i+1];
        end;
      end;
      input_count := input_count - 1;
      undefine input_slot[input_count];
      input_credits := input_credits + 1;
    end;

    -- B3 compares and decides
    if advance then
      next_b4 := b3;
      if b3.valid then
        assert b3.tag_data = latest_tag[set_of(b3.page)] "each lookup reads the latest tags of its set";
        assert b3.lru_word[set_of(b3.page)] = latest_lru[set_of(b3.page)] "each lookup reads the latest LRU field of its set";
        next_b4.tag_write := tag_write;
        next_b4.flush_kind := flush_kind;
        if tag_write then
          latest_tag[set_of(b3.page)] := 1 - b3.tag_data;
        end;
        latest_lru[set_of(b3.page)] := 1 - latest_lru[set_of(b3.page)];
      end;
      b4 := next_b4;
      b3 := b2;
      b2 := next_b2;
    end;

    -- completion lane, taken at the end of the cycle
    if complete != ENTRY_COUNT then
      for f : entry_t do
        table[f].earlier[complete] := false;
      end;
      clear_entry(complete);
    end;

    -- spine delivers a request into the input queue
    if arrive != PAGE_COUNT then
      assert input_count < INPUT_DEPTH "input queue overflow";
      input_slot[input_count] := arrive;
      input_count := input_count + 1;
      input_credits := input_credits - 1;
    end;
  end;

end;

invariant "input credits and queued requests equal the queue depth"
  input_credits + input_count = INPUT_DEPTH;

liveness "the pipeline and the pending table can drain"
  input_count = 0
  & !b2.valid & !b3.valid & !b4.valid
  & output_count = 0
  & (forall e : entry_t do table[e].kind = ENTRY_FREE end);

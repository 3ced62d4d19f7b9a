const
  CORE_COUNT : 2;
  PAGE_COUNT : 2;
  LINE_COUNT : 1;
  WAY_COUNT : 1;
  ENTRY_COUNT : 3;
  PORT_FIFO_DEPTH : 1;
  STOP_DEPTH : 1;
  OUTPUT_DEPTH : 1;

  -- make model sets VARIANT to run each check against a broken design
  VARIANT : 0;
  VARIANT_NO_FLUSH_MATCH : 1;
  VARIANT_EARLY_FLUSH : 2;
  VARIANT_COMPLETION_CREDIT : 3;
  VARIANT_READ_SHARED_SUPPRESS : 4;
  VARIANT_OWNER_EXCLUSIVE : 5;
  VARIANT_EARLY_COMPLETION : 6;
  VARIANT_LINE_RACE : 7;
  VARIANT_OWNER_NO_WRITE_BACK : 8;

type
  core_t : scalarset(CORE_COUNT);
  page_t : scalarset(PAGE_COUNT);
  line_t : scalarset(LINE_COUNT);
  way_t : 0..WAY_COUNT-1;
  entry_t : scalarset(ENTRY_COUNT);
  value_t : 0..1;

  page_state_t : enum { PAGE_PRIVATE, PAGE_READ_SHARED, PAGE_SHARED };
  copy_t : enum { COPY_INVALID, COPY_SHARED, COPY_EXCLUSIVE, COPY_MODIFIED };
  decision_t : enum { DECISION_SUPPRESS, DECISION_SUPPRESS_SHARED, DECISION_OWNER, DECISION_BROADCAST };
  flush_code_t : enum { FLUSH_FROM_OWNER, FLUSH_FROM_ALL };
  entry_kind_t : enum { ENTRY_FREE, ENTRY_REQUEST, ENTRY_FLUSH };

  request_t : record
    page : page_t;
    line : line_t;
    write : boolean;
  end;

  -- core is the requester, and also the port, because each core has its own stop
  snoop_t : record
    flush : boolean;
    decision : decision_t;
    flush_code : flush_code_t;
    core : core_t;
    page : page_t;
    line : line_t;
    write : boolean;
    owner : core_t;
    entry : entry_t;
  end;

  way_record_t : record
    valid : boolean;
    page : page_t;
    state : page_state_t;
    owner : core_t;
  end;

  entry_record_t : record
    kind : entry_kind_t;
    page : page_t;
    sent : boolean;
    flush_code : flush_code_t;
    owner : core_t;
    core : core_t;
    completing : boolean;
    earlier : array [entry_t] of boolean;
  end;

  retire_t : record
    valid : boolean;
    decision : snoop_t;
    flush_needed : boolean;
    flush_page : page_t;
    flush_code : flush_code_t;
    flush_owner : core_t;
  end;

  core_record_t : record
    copy : array [page_t] of array [line_t] of copy_t;
    data : array [page_t] of array [line_t] of value_t;
    waiting : boolean;
    request : request_t;
    request_credits : 0..PORT_FIFO_DEPTH;
    fill_valid : boolean;
    fill_copy : copy_t;
    fill_data : value_t;
    fill_entry : entry_t;
  end;

  port_fifo_t : record
    count : 0..PORT_FIFO_DEPTH;
    slot : array [0..PORT_FIFO_DEPTH-1] of request_t;
  end;

  output_queue_t : record
    count : 0..OUTPUT_DEPTH;
    slot : array [0..OUTPUT_DEPTH-1] of snoop_t;
  end;

  stop_buffer_t : record
    count : 0..STOP_DEPTH;
    slot : array [0..STOP_DEPTH-1] of snoop_t;
  end;

var
  cores : array [core_t] of core_record_t;
  memory : array [page_t] of array [line_t] of value_t;
  last_written : array [page_t] of array [line_t] of value_t;
  line_busy : array [page_t] of array [line_t] of boolean;

  port_fifo : array [core_t] of port_fifo_t;
  input_valid : boolean;
  input_core : core_t;
  input_request : request_t;

  filter : array [way_t] of way_record_t;
  lru : way_t;
  table : array [entry_t] of entry_record_t;
  retire : retire_t;
  output : output_queue_t;

  snoop_credits : array [core_t] of 0..STOP_DEPTH;
  stop : array [core_t] of stop_buffer_t;

function flush_pending(p : page_t) : boolean;
begin
  return exists e : entry_t do table[e].kind = ENTRY_FLUSH & table[e].page = p end;
end;

function request_pending(p : page_t) : boolean;
begin
  return exists e : entry_t do table[e].kind = ENTRY_REQUEST & table[e].page = p end;
end;

procedure clear_entry(e : entry_t);
begin
  table[e].kind := ENTRY_FREE;
  undefine table[e].page;
  undefine table[e].sent;
  undefine table[e].flush_code;
  undefine table[e].owner;
  undefine table[e].core;
  table[e].completing := false;
  for i : entry_t do
    table[e].earlier[i] := false;
  end;
end;

procedure push_output(flit : snoop_t);
begin
  assert output.count < OUTPUT_DEPTH "output queue overflow";
  output.slot[output.count] := flit;
  output.count := output.count + 1;
end;

function invalid_snoop() : snoop_t;
var flit : snoop_t;
begin
  undefine flit;
  return flit;
end;

procedure write_back_and_invalidate(c : core_t; p : page_t; l : line_t);
begin
  if cores[c].copy[p][l] = COPY_MODIFIED then
    memory[p][l] := cores[c].data[p][l];
  end;
  cores[c].copy[p][l] := COPY_INVALID;
  undefine cores[c].data[p][l];
end;

procedure write_back_and_share(c : core_t; p : page_t; l : line_t);
begin
  if cores[c].copy[p][l] = COPY_MODIFIED then
    memory[p][l] := cores[c].data[p][l];
  end;
  if cores[c].copy[p][l] != COPY_INVALID then
    cores[c].copy[p][l] := COPY_SHARED;
  end;
end;

procedure launch_completion(e : entry_t);
begin
  if table[e].kind = ENTRY_FREE | table[e].completing then
    error "completion for an entry that expects none";
  end;
  table[e].completing := true;
end;

-- lookup, with the entry already taken
procedure lookup(c : core_t; r : request_t; e : entry_t);
var hit : boolean;
    w : way_t;
    d : snoop_t;
begin
  d := invalid_snoop();
  d.flush := false;
  d.core := c;
  d.page := r.page;
  d.line := r.line;
  d.write := r.write;
  d.entry := e;

  retire.valid := true;
  retire.flush_needed := false;
  undefine retire.flush_page;
  undefine retire.flush_code;
  undefine retire.flush_owner;

  hit := false;
  for i : way_t do
    if filter[i].valid & filter[i].page = r.page then
      hit := true;
      w := i;
    end;
  end;

  if hit then
    switch filter[w].state
    case PAGE_PRIVATE:
      if filter[w].owner = c then
        d.decision := DECISION_SUPPRESS;
      else
        d.decision := DECISION_OWNER;
        d.owner := filter[w].owner;
        retire.flush_needed := true;
        retire.flush_page := r.page;
        retire.flush_code := FLUSH_FROM_OWNER;
        retire.flush_owner := filter[w].owner;
        if r.write then
          filter[w].state := PAGE_SHARED;
        else
          filter[w].state := PAGE_READ_SHARED;
        end;
        undefine filter[w].owner;
      end;
    case PAGE_READ_SHARED:
      if r.write then
        d.decision := DECISION_BROADCAST;
        filter[w].state := PAGE_SHARED;
        retire.flush_needed := true;
        retire.flush_page := r.page;
        retire.flush_code := FLUSH_FROM_ALL;
      elsif VARIANT = VARIANT_READ_SHARED_SUPPRESS then
        d.decision := DECISION_SUPPRESS;
      else
        d.decision := DECISION_SUPPRESS_SHARED;
      end;
    case PAGE_SHARED:
      d.decision := DECISION_BROADCAST;
    end;
  else
    d.decision := DECISION_SUPPRESS;
    hit := false;
    for i : way_t do
      if !hit & !filter[i].valid then
        hit := true;
        w := i;
      end;
    end;
    if !hit then
      w := lru;
      retire.flush_needed := true;
      retire.flush_page := filter[w].page;
      if filter[w].state = PAGE_PRIVATE then
        retire.flush_code := FLUSH_FROM_OWNER;
        retire.flush_owner := filter[w].owner;
      else
        retire.flush_code := FLUSH_FROM_ALL;
      end;
    end;
    filter[w].valid := true;
    filter[w].page := r.page;
    filter[w].state := PAGE_PRIVATE;
    filter[w].owner := c;
  end;

  if WAY_COUNT = 2 then
    lru := 1 - w;
  end;
  retire.decision := d;
end;

-- home agent snoops and grants
procedure serve_decision(d : snoop_t);
var r : core_t;
    p : page_t;
    l : line_t;
    others_hold : boolean;
begin
  r := d.core;
  p := d.page;
  l := d.line;
  if !cores[r].waiting | cores[r].fill_valid | cores[r].request.page != p | cores[r].request.line != l | cores[r].request.write != d.write then
    error "decision for no outstanding request";
  end;

  switch d.decision
  case DECISION_SUPPRESS:
    if d.write then
      cores[r].fill_copy := COPY_MODIFIED;
    else
      cores[r].fill_copy := COPY_EXCLUSIVE;
    end;
  case DECISION_SUPPRESS_SHARED:
    if d.write then
      error "suppress with shared only for a write";
    end;
    cores[r].fill_copy := COPY_SHARED;
  case DECISION_OWNER:
    if d.owner = r then
      error "send to owner names the requester";
    end;
    if d.write then
      write_back_and_invalidate(d.owner, p, l);
      cores[r].fill_copy := COPY_MODIFIED;
    else
      if VARIANT = VARIANT_OWNER_NO_WRITE_BACK then
        cores[r].fill_data := memory[p][l];
      end;
      write_back_and_share(d.owner, p, l);
      if VARIANT = VARIANT_OWNER_EXCLUSIVE then
        cores[r].fill_copy := COPY_EXCLUSIVE;
      else
        cores[r].fill_copy := COPY_SHARED;
      end;
    end;
  case DECISION_BROADCAST:
    others_hold := false;
    for c : core_t do
      if c != r then
        if d.write then
          write_back_and_invalidate(c, p, l);
        else
          write_back_and_share(c, p, l);
          if cores[c].copy[p][l] != COPY_INVALID then
            others_hold := true;
          end;
        end;
      end;
    end;
    if d.write then
      cores[r].fill_copy := COPY_MODIFIED;
    elsif others_hold then
      cores[r].fill_copy := COPY_SHARED;
    else
      cores[r].fill_copy := COPY_EXCLUSIVE;
    end;
  end;

  cores[r].fill_valid := true;
  if !(VARIANT = VARIANT_OWNER_NO_WRITE_BACK & d.decision = DECISION_OWNER & !d.write) then
    cores[r].fill_data := memory[p][l];
  end;
  cores[r].fill_entry := d.entry;
  if VARIANT = VARIANT_EARLY_COMPLETION then
    launch_completion(d.entry);
  end;
end;

procedure serve_flush(f : snoop_t);
begin
  if table[f.entry].kind != ENTRY_FLUSH | !table[f.entry].sent | table[f.entry].page != f.page then
    error "flush that the table does not hold";
  end;
  for c : core_t do
    if f.flush_code = FLUSH_FROM_ALL | f.owner = c then
      for l : line_t do
        write_back_and_invalidate(c, f.page, l);
      end;
    end;
  end;
  launch_completion(f.entry);
end;

procedure retire_decision();
begin
  assert !(exists e : entry_t do
             table[e].kind = ENTRY_FLUSH & table[e].page = retire.decision.page & !table[e].earlier[retire.decision.entry]
           end) "no request passes a flush";
  push_output(retire.decision);
  retire.valid := false;
  undefine retire.decision;
  retire.flush_needed := false;
  undefine retire.flush_page;
  undefine retire.flush_code;
  undefine retire.flush_owner;
end;

startstate
begin
  for c : core_t do
    for p : page_t do
      for l : line_t do
        cores[c].copy[p][l] := COPY_INVALID;
        undefine cores[c].data[p][l];
      end;
    end;
    cores[c].waiting := false;
    undefine cores[c].request;
    cores[c].request_credits := PORT_FIFO_DEPTH;
    cores[c].fill_valid := false;
    undefine cores[c].fill_copy;
    undefine cores[c].fill_data;
    undefine cores[c].fill_entry;
    port_fifo[c].count := 0;
    undefine port_fifo[c].slot;
    snoop_credits[c] := STOP_DEPTH;
    stop[c].count := 0;
    undefine stop[c].slot;
  end;

  for p : page_t do
    for l : line_t do
      memory[p][l] := 0;
      last_written[p][l] := 0;
      line_busy[p][l] := false;
    end;
  end;

  input_valid := false;
  undefine input_core;
  undefine input_request;

  for w : way_t do
    filter[w].valid := false;
    undefine filter[w].page;
    undefine filter[w].state;
    undefine filter[w].owner;
  end;
  lru := 0;

  for e : entry_t do
    clear_entry(e);
  end;

  retire.valid := false;
  undefine retire.decision;
  retire.flush_needed := false;
  undefine retire.flush_page;
  undefine retire.flush_code;
  undefine retire.flush_owner;

  output.count := 0;
  undefine output.slot;
end;

-- cores

ruleset c : core_t; p : page_t; l : line_t do

  rule "core writes its exclusive or modified copy"
    cores[c].copy[p][l] = COPY_EXCLUSIVE | cores[c].copy[p][l] = COPY_MODIFIED
  ==>
  begin
    last_written[p][l] := 1 - last_written[p][l];
    cores[c].data[p][l] := last_written[p][l];
    cores[c].copy[p][l] := COPY_MODIFIED;
  end;

  rule "core evicts a line"
    cores[c].copy[p][l] != COPY_INVALID
  ==>
  begin
    write_back_and_invalidate(c, p, l);
  end;

  ruleset write : boolean do
    rule "core sends a request"
      !cores[c].waiting
      & cores[c].request_credits > 0
      & (VARIANT = VARIANT_LINE_RACE | !line_busy[p][l])
      & (cores[c].copy[p][l] = COPY_INVALID | (write & cores[c].copy[p][l] = COPY_SHARED))
    ==>
    begin
      cores[c].waiting := true;
      cores[c].request.page := p;
      cores[c].request.line := l;
      cores[c].request.write := write;
      cores[c].request_credits := cores[c].request_credits - 1;
      line_busy[p][l] := true;
      assert port_fifo[c].count < PORT_FIFO_DEPTH "request into a full port FIFO";
      port_fifo[c].slot[port_fifo[c].count] := cores[c].request;
      port_fifo[c].count := port_fifo[c].count + 1;
    end;
  end;

end;

ruleset c : core_t do

  rule "core installs its fill"
    cores[c].fill_valid
  ==>
  var p : page_t;
      l : line_t;
  begin
    p := cores[c].request.page;
    l := cores[c].request.line;
    cores[c].copy[p][l] := cores[c].fill_copy;
    cores[c].data[p][l] := cores[c].fill_data;
    if cores[c].request.write then
      last_written[p][l] := 1 - last_written[p][l];
      cores[c].data[p][l] := last_written[p][l];
    else
      assert cores[c].data[p][l] = last_written[p][l] "no stale read";
    end;
    if VARIANT != VARIANT_EARLY_COMPLETION then
      launch_completion(cores[c].fill_entry);
    end;
    line_busy[p][l] := false;
    cores[c].waiting := false;
    undefine cores[c].request;
    cores[c].fill_valid := false;
    undefine cores[c].fill_copy;
    undefine cores[c].fill_data;
    undefine cores[c].fill_entry;
  end;

end;

-- spine and bank

ruleset c : core_t do

  rule "spine moves a port FIFO head to the bank"
    port_fifo[c].count > 0 & !input_valid
  ==>
  begin
    input_valid := true;
    input_core := c;
    input_request := port_fifo[c].slot[0];
    for i : 0..PORT_FIFO_DEPTH-1 do
      if i + 1 < port_fifo[c].count then
        port_fifo[c].slot[i] := port_fifo[c].slot[i+1];
      end;
    end;
    port_fifo[c].count := port_fifo[c].count - 1;
    undefine port_fifo[c].slot[port_fifo[c].count];
  end;

end;

ruleset e : entry_t do

  rule "bank admits and looks up a request"
    input_valid
    & !retire.valid
    & table[e].kind = ENTRY_FREE
    & (VARIANT = VARIANT_NO_FLUSH_MATCH | !flush_pending(input_request.page))
  ==>
  begin
    table[e].kind := ENTRY_REQUEST;
    table[e].page := input_request.page;
    table[e].completing := false;
    lookup(input_core, input_request, e);
    cores[input_core].request_credits := cores[input_core].request_credits + 1;
    input_valid := false;
    undefine input_core;
    undefine input_request;
  end;

end;

rule "bank retires a decision in B4"
  retire.valid
  & !retire.flush_needed
  & output.count < OUTPUT_DEPTH
==>
begin
  retire_decision();
end;

ruleset f : entry_t do

  rule "bank retires a decision in B4 and takes a flush entry"
    retire.valid
    & retire.flush_needed
    & output.count < OUTPUT_DEPTH
    & table[f].kind = ENTRY_FREE
  ==>
  var flush_page : page_t;
  begin
    flush_page := retire.flush_page;
    table[f].kind := ENTRY_FLUSH;
    table[f].page := flush_page;
    table[f].sent := false;
    table[f].flush_code := retire.flush_code;
    if retire.flush_code = FLUSH_FROM_OWNER then
      table[f].owner := retire.flush_owner;
    end;
    table[f].core := retire.decision.core;
    table[f].completing := false;
    for e : entry_t do
      table[f].earlier[e] := table[e].kind = ENTRY_REQUEST & table[e].page = flush_page;
    end;
    retire_decision();
  end;

end;

ruleset f : entry_t do

  rule "bank sends a flush"
    table[f].kind = ENTRY_FLUSH
    & !table[f].sent
    & output.count < OUTPUT_DEPTH
    & (VARIANT = VARIANT_EARLY_FLUSH | !request_pending(table[f].page))
  ==>
  var flit : snoop_t;
  begin
    assert !(exists e : entry_t do table[f].earlier[e] end) "no flush passes an earlier request";
    flit := invalid_snoop();
    flit.flush := true;
    flit.flush_code := table[f].flush_code;
    flit.core := table[f].core;
    flit.page := table[f].page;
    if table[f].flush_code = FLUSH_FROM_OWNER then
      flit.owner := table[f].owner;
    end;
    flit.entry := f;
    push_output(flit);
    table[f].sent := true;
  end;

  rule "bank takes a completion"
    table[f].completing
    & (VARIANT != VARIANT_COMPLETION_CREDIT | exists c : core_t do cores[c].request_credits > 0 end)
  ==>
  begin
    if table[f].kind = ENTRY_FLUSH & !table[f].sent then
      error "completion for a flush not sent";
    end;
    for e : entry_t do
      table[e].earlier[f] := false;
    end;
    clear_entry(f);
  end;

end;

rule "spine sends the output head on its snoop port"
  output.count > 0 & snoop_credits[output.slot[0].core] > 0
==>
var c : core_t;
begin
  c := output.slot[0].core;
  snoop_credits[c] := snoop_credits[c] - 1;
  stop[c].slot[stop[c].count] := output.slot[0];
  stop[c].count := stop[c].count + 1;
  for i : 0..OUTPUT_DEPTH-1 do
    if i + 1 < output.count then
      output.slot[i] := output.slot[i+1];
    end;
  end;
  output.count := output.count - 1;
  undefine output.slot[output.count];
end;

-- mesh stops and home agent

ruleset c : core_t do

  rule "home agent serves the head of a stop buffer"
    stop[c].count > 0
  ==>
  var flit : snoop_t;
  begin
    flit := stop[c].slot[0];
    for i : 0..STOP_DEPTH-1 do
      if i + 1 < stop[c].count then
        stop[c].slot[i] := stop[c].slot[i+1];
      end;
    end;
    stop[c].count := stop[c].count - 1;
    undefine stop[c].slot[stop[c].count];
    snoop_credits[c] := snoop_credits[c] + 1;
    if flit.flush then
      serve_flush(flit);
    else
      serve_decision(flit);
    end;
  end;

end;

-- properties

invariant "single writer"
  forall p : page_t do forall l : line_t do forall c : core_t do
    (cores[c].copy[p][l] = COPY_EXCLUSIVE | cores[c].copy[p][l] = COPY_MODIFIED)
    ->
    forall other : core_t do other = c | cores[other].copy[p][l] = COPY_INVALID end
  end end end;

invariant "every valid copy holds the last written value"
  forall p : page_t do forall l : line_t do forall c : core_t do
    cores[c].copy[p][l] != COPY_INVALID -> cores[c].data[p][l] = last_written[p][l]
  end end end;

invariant "memory holds the last written value unless a core holds it modified"
  forall p : page_t do forall l : line_t do
    (forall c : core_t do cores[c].copy[p][l] != COPY_MODIFIED end)
    -> memory[p][l] = last_written[p][l]
  end end;

invariant "request credits and queued requests equal the FIFO depth"
  forall c : core_t do
    cores[c].request_credits + port_fifo[c].count + (input_valid & input_core = c ? 1 : 0) = PORT_FIFO_DEPTH
  end;

invariant "snoop credits and buffered flits equal the stop depth"
  forall c : core_t do
    snoop_credits[c] + stop[c].count = STOP_DEPTH
  end;

liveness "every request and flush can complete"
  !input_valid
  & !retire.valid
  & (forall e : entry_t do table[e].kind = ENTRY_FREE end)
  & (forall c : core_t do !cores[c].waiting end);

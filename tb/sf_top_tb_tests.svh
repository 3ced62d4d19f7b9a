task automatic test_workload();
  localparam int PAGES_PER_PORT = 192;
  localparam int WARM_CYCLES = 200;
  localparam int MEASURE_CYCLES = 2000;
  logic [32:0] pages [PORTS][$];
  logic [6:0] owners [PORTS][$];
  int per_set [int];
  logic [32:0] page;
  int set_key;
  longint window_start;
  int sent_start;
  int sent_end;
  int total;
  real rate;

  // working set that fits the filter, each page owned by one core
  for (int p = 0; p < PORTS; p++) begin
    while (pages[p].size() < PAGES_PER_PORT) begin
      page = random_page();
      set_key = {page_bank(page), page_set(page)};
      if (!per_set.exists(set_key)) begin
        per_set[set_key] = 0;
      end
      if (per_set[set_key] < WAYS / 2) begin
        per_set[set_key]++;
        pages[p].push_back(page);
        owners[p].push_back(port_core(p, random_below(8)));
      end
    end
  end
  set_completion_delay(60, 60);

  // first touches
  for (int i = 0; i < PAGES_PER_PORT; i++) begin
    for (int p = 0; p < PORTS; p++) begin
      void'(issue(p, random_op(30), owners[p][i], pages[p][i]));
    end
  end
  wait_quiet(20000, "first touches");

  // sustained owner traffic
  traffic_running = 1'b1;
  fork
    begin
      int pick;
      while (traffic_running) begin
        for (int p = 0; p < PORTS; p++) begin
          while (stops[p].requests.size() < 2) begin
            pick = random_below(PAGES_PER_PORT);
            void'(issue(p, random_op(30), owners[p][pick], pages[p][pick]));
          end
        end
        @(negedge clk_mesh);
      end
    end
  join_none
  wait_cycles(WARM_CYCLES);
  sent_start = 0;
  for (int p = 0; p < PORTS; p++) begin
    sent_start += stops[p].requests_sent;
    stops[p].credit_empty_cycles = 0;
    stops[p].snoop_empty_cycles = 0;
    stops[p].line_wait_cycles = 0;
  end
  window_start = cycle;
  wait_cycles(MEASURE_CYCLES);
  sent_end = 0;
  for (int p = 0; p < PORTS; p++) begin
    sent_end += stops[p].requests_sent;
  end
  total = sent_end - sent_start;
  rate = real'(total) / real'(cycle - window_start);
  traffic_running = 1'b0;
  for (int p = 0; p < PORTS; p++) begin
    stops[p].requests.delete();
  end
  $display("workload: %0d requests in %0d cycles, %0d decisions and %0d flushes in the whole run",
           total, cycle - window_start, scoreboard.decisions, scoreboard.flushes);
  for (int p = 0; p < PORTS; p++) begin
    $display("workload: port %0d waited for a request credit in %0d cycles, for an open line in %0d and had no snoop credit in %0d",
             p, stops[p].credit_empty_cycles, stops[p].line_wait_cycles, stops[p].snoop_empty_cycles);
  end
  $display("FIGURE requests_per_cycle %0.3f", rate);
  wait_quiet(5000, "workload");
  check_counters("workload", 1'b0, 0, 0);
endtask

task automatic test_latency();
  seen_t seen;
  logic [32:0] page;
  int banks [4] = '{0, 3, 5, 7};

  set_completion_delay(5, 5);
  scoreboard.latency_max = 0;
  for (int p = 0; p < PORTS; p++) begin
    foreach (banks[i]) begin
      page = page_in(banks[i], random_below(SETS));
      expect_decision(p, OPCODE_READ, port_core(p, 1), page, DECISION_SUPPRESS, 0, "first touch on an idle block", seen);
      wait_quiet(500, "latency");
      wait_cycles(10);
      expect_decision(p, OPCODE_WRITE, port_core(p, 1), page, DECISION_SUPPRESS, 0, "owner hit on an idle block", seen);
      wait_quiet(500, "latency");
      wait_cycles(10);
    end
  end
  $display("FIGURE uncontended_latency_cycles %0d", scoreboard.latency_max);
  if (scoreboard.latency_max > 8) begin
    bench_fail($sformatf("uncontended request to decision took %0d cycles, the specification's limit is 8",
                         scoreboard.latency_max));
  end
endtask

task automatic test_states();
  seen_t seen;
  seen_t cause;
  seen_t flush;
  seen_t held_request;
  seen_t behind;
  logic [32:0] page;
  logic [32:0] other;
  logic [9:0] txn;
  logic [9:0] behind_txn;
  logic [8:0] owner_tags [4];
  longint release_cycle;
  int from;
  logic [6:0] a;
  logic [6:0] b;
  logic [6:0] c;
  logic [6:0] d;
  seen_t first_read;
  seen_t fill;
  logic [32:0] fill_pages [$];
  logic [8:0] fill_tags [$];
  logic [9:0] stuck_txn;
  logic [9:0] case_txns [3];
  seen_t case_seen [3];
  bit stuck;
  int filled;
  int early;
  int in_use;

  a = port_core(0, 1);
  b = port_core(1, 2);
  c = port_core(2, 3);
  d = port_core(3, 4);
  set_completion_delay(15, 15);

  // not present, then Private
  page = page_in(1, 40);
  expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS, 0, "read of a page not present", seen);
  expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS, 0, "owner read of Private", seen);
  expect_decision(0, OPCODE_WRITE, a, page, DECISION_SUPPRESS, 0, "owner write of Private", seen);

  // Private, read by another core
  from = scoreboard.flushes_sent.size();
  expect_decision(1, OPCODE_READ, b, page, DECISION_OWNER, a, "other core read of Private", cause);
  expect_flush(page, from, FLUSH_FROM_OWNER, a, "downgrade to ReadShared");

  // ReadShared
  expect_decision(2, OPCODE_READ, c, page, DECISION_SUPPRESS_SHARED, 0, "new core read of ReadShared", seen);
  expect_decision(1, OPCODE_READ, b, page, DECISION_SUPPRESS_SHARED, 0, "reader read of ReadShared", seen);
  expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS_SHARED, 0, "former owner read of ReadShared", seen);
  from = scoreboard.flushes_sent.size();
  expect_decision(0, OPCODE_WRITE, a, page, DECISION_BROADCAST, 0, "former owner write of ReadShared", seen);
  expect_flush(page, from, FLUSH_FROM_ALL, 0, "owner write to ReadShared");

  // Shared
  expect_decision(3, OPCODE_READ, d, page, DECISION_BROADCAST, 0, "read of Shared", seen);
  expect_decision(0, OPCODE_WRITE, a, page, DECISION_BROADCAST, 0, "write of Shared", seen);
  expect_decision(2, OPCODE_WRITE, c, page, DECISION_BROADCAST, 0, "other write of Shared", seen);

  // Private, written by another core
  page = page_in(4, 41);
  expect_decision(2, OPCODE_WRITE, c, page, DECISION_SUPPRESS, 0, "write of a page not present", seen);
  from = scoreboard.flushes_sent.size();
  expect_decision(3, OPCODE_WRITE, d, page, DECISION_OWNER, c, "other core write of Private", seen);
  expect_flush(page, from, FLUSH_FROM_OWNER, c, "Private to Shared");
  expect_decision(2, OPCODE_READ, c, page, DECISION_BROADCAST, 0, "former owner read of Shared", seen);

  // ReadShared, written by a reader that never owned it
  page = page_in(6, 42);
  expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS, 0, "first touch", seen);
  from = scoreboard.flushes_sent.size();
  expect_decision(1, OPCODE_READ, b, page, DECISION_OWNER, a, "downgrade", seen);
  expect_flush(page, from, FLUSH_FROM_OWNER, a, "downgrade");
  from = scoreboard.flushes_sent.size();
  expect_decision(2, OPCODE_WRITE, c, page, DECISION_BROADCAST, 0, "non-owner write of ReadShared", seen);
  expect_flush(page, from, FLUSH_FROM_ALL, 0, "ReadShared to Shared");
  wait_quiet(2000, "page states");

  // a request is held behind a flush until the flush's completion
  page = page_in(2, 43);
  other = page_in(2, 44);
  expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS, 0, "first touch", seen);
  stops[1].hold_flushes = 1'b1;
  from = scoreboard.flushes_sent.size();
  expect_decision(1, OPCODE_READ, b, page, DECISION_OWNER, a, "downgrade", cause);
  wait_flush(page, from, flush);
  txn = issue(2, OPCODE_READ, c, page);
  wait_cycles(20);
  behind_txn = issue(3, OPCODE_READ, d, other);
  wait_cycles(200);
  if (scoreboard.decided.exists({20'd0, 2'd2, txn})) begin
    bench_fail("a request to a page with a flush in flight was decided before the flush's completion");
  end
  if (scoreboard.decided.exists({20'd0, 2'd3, behind_txn})) begin
    bench_fail("a request behind a held request in the same bank was decided first");
  end
  release_cycle = cycle;
  stops[1].hold_flushes = 1'b0;
  stops[1].release_held();
  wait_decision(2, txn, held_request);
  wait_decision(3, behind_txn, behind);
  if (held_request.cycle <= release_cycle) begin
    bench_fail("held request decided before the flush's completion was sent");
  end
  if (held_request.flit[SNP_CODE_LSB +: 2] != DECISION_SUPPRESS_SHARED) begin
    bench_fail("held request did not see the ReadShared state");
  end
  if (behind.cycle <= release_cycle) begin
    bench_fail("the request behind a held request in the same bank was decided before the flush's completion");
  end
  if (!(cause.cycle < flush.cycle)) begin
    bench_fail("flush left before its causing decision");
  end
  wait_quiet(2000, "request behind a flush");

  // a flush waits for every earlier request to its page
  page = page_in(5, 45);
  stops[0].hold_decisions = 1'b1;
  for (int i = 0; i < 4; i++) begin
    expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS, 0, "owner read", seen);
    owner_tags[i] = seen.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
  end
  from = scoreboard.flushes_sent.size();
  expect_decision(1, OPCODE_WRITE, b, page, DECISION_OWNER, a, "other core write", cause);
  wait_cycles(150);
  for (int i = 0; i < 4; i++) begin
    if (flush_index(page, from) >= 0) begin
      bench_fail($sformatf("flush left with %0d earlier requests to its page not completed", 4 - i));
    end
    void'(stops[0].release_one(owner_tags[i]));
    release_cycle = cycle;
    wait_cycles(40);
  end
  stops[0].hold_decisions = 1'b0;
  wait_flush(page, from, flush);
  if (flush.cycle <= release_cycle) begin
    bench_fail("flush left before the last earlier request's completion was sent");
  end
  if (cause.cycle >= flush.cycle) begin
    bench_fail("flush left before its causing decision");
  end
  wait_quiet(2000, "flush behind earlier requests");

  // a second line of a Private page requested before the first request completes
  page = page_in(3, 46);
  stops[0].hold_decisions = 1'b1;
  stops[1].hold_decisions = 1'b1;
  txn = stops[1].push(OPCODE_READ, b, page, 6'd0);
  wait_decision(1, txn, first_read);
  from = scoreboard.flushes_sent.size();
  txn = stops[0].push(OPCODE_WRITE, a, page, 6'd1);
  wait_decision(0, txn, cause);
  if (first_read.flit[SNP_CODE_LSB +: 2] != DECISION_SUPPRESS
      || cause.flit[SNP_CODE_LSB +: 2] != DECISION_OWNER
      || cause.flit[SNP_OWNER_LSB +: CORE_WIDTH] != b) begin
    bench_fail("second line of a Private page: expected suppress, then send to owner naming the first reader");
  end
  wait_cycles(100);
  void'(stops[0].release_one(cause.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH]));
  wait_cycles(100);
  if (flush_index(page, from) >= 0) begin
    bench_fail("flush left after the writer's completion but before the first reader's");
  end
  release_cycle = cycle;
  void'(stops[1].release_one(first_read.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH]));
  stops[0].hold_decisions = 1'b0;
  stops[1].hold_decisions = 1'b0;
  expect_flush(page, from, FLUSH_FROM_OWNER, b, "second line of a Private page");
  wait_flush(page, from, flush);
  if (flush.cycle <= release_cycle) begin
    bench_fail("flush left before the first reader's completion was sent");
  end
  wait_quiet(2000, "second line of a Private page");

  // the pending table filled to the last entry, then a flush needed while the last entries are taken
  page = page_in(6, 200);
  expect_decision(2, OPCODE_READ, c, page, DECISION_SUPPRESS, 0, "page for the full table", seen);
  wait_quiet(500, "full table set up");
  stops[0].hold_decisions = 1'b1;
  stuck = 1'b0;
  filled = 0;
  for (int s = 0; s < 64 && !stuck; s++) begin
    fill_pages.push_back(page_in(6, s));
    txn = issue(0, OPCODE_READ, a, fill_pages[s]);
    for (int i = 0; i < 40 && !scoreboard.decided.exists({20'd0, 2'd0, txn}); i++) begin
      wait_cycles(1);
    end
    if (scoreboard.decided.exists({20'd0, 2'd0, txn})) begin
      fill = scoreboard.decided[{20'd0, 2'd0, txn}];
      fill_tags.push_back(fill.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH]);
      filled++;
    end
    else begin
      stuck = 1'b1;
      stuck_txn = txn;
    end
  end
  $display("full table: bank 6 stopped admitting after %0d requests with their completions held", filled);
  if (!stuck || filled < 24 || filled > MAX_PENDING_DEPTH) begin
    bench_fail($sformatf("bank 6 took %0d requests with completions held, outside the specification's depth range of 24 to %0d",
                         filled, MAX_PENDING_DEPTH));
  end
  check_entries_packed(6, "full table");
  if (stuck && filled >= 24) begin
    void'(stops[0].release_one(fill_tags[0]));
    wait_decision(0, stuck_txn, fill);
    fill_tags.push_back(fill.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH]);
    for (int i = 1; i <= 3; i++) begin
      void'(stops[0].release_one(fill_tags[i]));
    end
    wait_cycles(30);
    from = scoreboard.flushes_sent.size();
    case_txns[0] = issue(0, OPCODE_READ, a, page);
    case_txns[1] = issue(0, OPCODE_READ, a, fill_pages[4]);
    case_txns[2] = issue(0, OPCODE_READ, a, fill_pages[5]);
    wait_cycles(100);
    early = 0;
    for (int i = 0; i < 3; i++) begin
      early += int'(scoreboard.decided.exists({20'd0, 2'd0, case_txns[i]}));
    end
    in_use = scoreboard.entries_in_use(6);
    $display("full table: %0d of the 3 decisions left before a completion, %0d entries in use", early, in_use);
    if (in_use > filled) begin
      bench_fail($sformatf("bank 6 has %0d entries in use after it stopped admitting at %0d", in_use, filled));
    end
    void'(stops[0].release_one(fill_tags[4]));
    for (int i = 0; i < 3; i++) begin
      wait_decision(0, case_txns[i], case_seen[i]);
    end
    if (case_seen[0].flit[SNP_CODE_LSB +: 2] != DECISION_OWNER || case_seen[0].flit[SNP_OWNER_LSB +: CORE_WIDTH] != c) begin
      bench_fail("full table: the read of the Private page was not sent to its owner");
    end
    wait_cycles(50);
    if (flush_index(page, from) >= 0) begin
      bench_fail("full table: flush left before the causing request's completion");
    end
  end
  stops[0].hold_decisions = 1'b0;
  stops[0].release_held();
  wait_quiet(3000, "full table");

  full_table_flush(2, 77, 41, 15);
  full_table_flush(0, 140, 38, 15);
  flush_wait_every_entry(filled);
  flush_wait_sweep(22);
endtask

// A bank stops admitting only when every entry is in use, and its entries are numbered from zero.
function automatic void check_entries_packed(int bank, string what);
  int in_use;
  int highest;
  in_use = 0;
  highest = -1;
  for (int e = 0; e < ENTRY_NUMBERS; e++) begin
    if (scoreboard.live[bank][e]) begin
      in_use++;
      highest = e;
    end
  end
  if (highest != in_use - 1) begin
    bench_fail($sformatf("%s: bank %0d stopped admitting with %0d entries in use, the highest being %0d",
                         what, bank, in_use, highest));
  end
endfunction

// The table is filled with held requests of other sets, then a read by another core
// creates a flush in flush_entry while the owner's own read to the page, in
// earlier_entry, is still open. The flush must wait for that read alone.
task automatic full_table_flush(int bank, int set_number, int flush_entry, int earlier_entry);
  string what;
  seen_t seen;
  seen_t flush;
  logic [32:0] page;
  logic [6:0] owner;
  logic [6:0] filler;
  logic [6:0] reader;
  logic [8:0] tags [int];
  logic [8:0] earlier_tag;
  logic [8:0] tag;
  logic [9:0] txn;
  logic [9:0] stuck_txn;
  logic [9:0] behind_txn;
  bit stuck;
  int filled;
  int from;

  what = $sformatf("full table in bank %0d", bank);
  owner = port_core(2, 6);
  filler = port_core(0, 6);
  reader = port_core(1, 6);

  // a high tag bit is set so that the flush match compares a one there
  page = make_page(bank[2:0], set_number[7:0], 22'(random_word()) | 22'h10_0000);
  expect_decision(2, OPCODE_READ, owner, page, DECISION_SUPPRESS, 0, what, seen);
  wait_quiet(500, what);

  // fill with completions held
  stops[0].hold_decisions = 1'b1;
  stuck = 1'b0;
  filled = 0;
  earlier_tag = '1;
  for (int i = 0; i < ENTRY_NUMBERS && !stuck; i++) begin
    if (i == earlier_entry) begin
      txn = issue(0, OPCODE_READ, owner, page);
    end
    else begin
      txn = issue(0, OPCODE_READ, filler, page_in(bank, (set_number + 1 + i) % SETS));
    end
    for (int w = 0; w < 40 && !scoreboard.decided.exists({20'd0, 2'd0, txn}); w++) begin
      wait_cycles(1);
    end
    if (scoreboard.decided.exists({20'd0, 2'd0, txn})) begin
      tag = scoreboard.decided[{20'd0, 2'd0, txn}].flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
      tags[int'(tag[5:0])] = tag;
      if (i == earlier_entry) begin
        earlier_tag = tag;
      end
      filled++;
    end
    else begin
      stuck = 1'b1;
      stuck_txn = txn;
    end
  end
  $display("%s: stopped admitting after %0d requests, the owner's read in entry %0d", what, filled, earlier_tag[5:0]);
  if (!stuck || filled < 24 || filled > MAX_PENDING_DEPTH || earlier_tag == '1) begin
    bench_fail($sformatf("%s: took %0d requests with completions held, outside the specification's depth range",
                         what, filled));
    stops[0].hold_decisions = 1'b0;
    stops[0].release_held();
    wait_quiet(3000, what);
    return;
  end
  check_entries_packed(bank, what);
  if (flush_entry >= filled) begin
    flush_entry = filled - 1;
  end

  // room for the stuck request, then for the read and its flush
  void'(stops[0].release_one(tags[0]));
  wait_decision(0, stuck_txn, seen);
  void'(stops[0].release_one(tags[1]));
  void'(stops[0].release_one(tags[flush_entry]));
  wait_cycles(30);

  stops[1].hold_decisions = 1'b1;
  stops[1].hold_flushes = 1'b1;
  from = scoreboard.flushes_sent.size();
  txn = issue(1, OPCODE_READ, reader, page);
  wait_decision(1, txn, seen);
  if (seen.flit[SNP_CODE_LSB +: 2] != DECISION_OWNER || seen.flit[SNP_OWNER_LSB +: CORE_WIDTH] != owner) begin
    bench_fail($sformatf("%s: the read of the Private page was not sent to its owner", what));
  end
  wait_cycles(60);
  if (flush_index(page, from) >= 0) begin
    bench_fail($sformatf("%s: flush left before the causing read's completion", what));
  end
  stops[1].hold_decisions = 1'b0;
  stops[1].release_held();
  wait_cycles(60);
  if (flush_index(page, from) >= 0) begin
    bench_fail($sformatf("%s: flush left before the completion of the owner's earlier read of the page", what));
  end

  // every other entry holds a request of another set, which the flush does not wait for
  void'(stops[0].release_one(earlier_tag));
  wait_flush(page, from, flush);
  $display("%s: the flush took entry %0d", what, flush.flit[SNP_CMP_TAG_LSB +: 6]);

  // a request to the page waits for the flush's completion, with an entry free for it
  void'(stops[0].release_one(tags[2]));
  wait_cycles(30);
  behind_txn = issue(3, OPCODE_READ, port_core(3, 6), page);
  wait_cycles(60);
  if (scoreboard.decided.exists({20'd0, 2'd3, behind_txn})) begin
    bench_fail($sformatf("%s: a request to the page left before the flush's completion", what));
  end
  stops[1].hold_flushes = 1'b0;
  stops[1].release_held();
  wait_decision(3, behind_txn, seen);

  stops[0].hold_decisions = 1'b0;
  stops[0].release_held();
  wait_quiet(3000, what);
endtask

// Each bank holds requests of other sets in its lowest entries, so that an
// owner's first touch of a page takes the next entry, and a read of the page by
// another core then creates a flush that must wait for it. The held entries
// grow by one each round, which puts the owner's request in every entry that
// leaves room for the read and its flush.
task automatic flush_wait_every_entry(int depth);
  string what;
  seen_t seen;
  logic [32:0] pages [BANKS];
  logic [9:0] txns [BANKS];
  logic [8:0] owner_tags [BANKS];
  logic [6:0] owner;
  logic [6:0] reader;
  logic [6:0] filler;
  int from;

  owner = port_core(2, 12);
  reader = port_core(1, 12);
  filler = port_core(0, 12);
  wait_quiet(3000, "before the entry sweep");
  stops[0].hold_decisions = 1'b1;
  stops[2].hold_decisions = 1'b1;
  for (int entry = 0; entry <= depth - 3; entry++) begin
    what = $sformatf("flush waiting on an earlier request in entry %0d", entry);

    // the owner's first touch in this entry of every bank
    for (int b = 0; b < BANKS; b++) begin
      pages[b] = page_in(b, (3 * entry + 1) % SETS);
      txns[b] = issue(2, OPCODE_READ, owner, pages[b]);
    end
    for (int b = 0; b < BANKS; b++) begin
      wait_decision(2, txns[b], seen);
      owner_tags[b] = seen.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
      if (int'(owner_tags[b][5:0]) != entry) begin
        bench_fail($sformatf("%s: the owner's request in bank %0d took entry %0d", what, b, owner_tags[b][5:0]));
      end
    end

    // a read by another core, completed at once, and its flush held by the owner's request
    from = scoreboard.flushes_sent.size();
    for (int b = 0; b < BANKS; b++) begin
      txns[b] = issue(1, OPCODE_READ, reader, pages[b]);
    end
    for (int b = 0; b < BANKS; b++) begin
      wait_decision(1, txns[b], seen);
    end
    wait_cycles(60);
    for (int b = 0; b < BANKS; b++) begin
      if (flush_index(pages[b], from) >= 0) begin
        bench_fail($sformatf("%s: the flush of bank %0d left before the owner's request completed", what, b));
      end
      void'(stops[2].release_one(owner_tags[b]));
    end
    for (int b = 0; b < BANKS; b++) begin
      wait_flush(pages[b], from, seen);
    end

    // the entry held for the next round
    for (int b = 0; b < BANKS; b++) begin
      txns[b] = issue(0, OPCODE_READ, filler, page_in(b, (3 * entry + 2) % SETS));
    end
    for (int b = 0; b < BANKS; b++) begin
      wait_decision(0, txns[b], seen);
    end
  end
  $display("flush wait over every entry: the owner's request took entries 0 to %0d of each bank", depth - 3);

  stops[0].hold_decisions = 1'b0;
  stops[2].hold_decisions = 1'b0;
  stops[0].release_held();
  stops[2].release_held();
  wait_quiet(5000, "flush wait over every entry");
endtask

// until the bench counts the given entries in use in a bank, requests and flushes alike
task automatic wait_entries(int bank, int count, string what);
  longint start;
  start = cycle;
  while (scoreboard.entries_in_use(bank) != count) begin
    if (cycle - start > 3000) begin
      bench_fail($sformatf("%s: bank %0d still has %0d entries in use after 3000 cycles, expected %0d",
                           what, bank, scoreboard.entries_in_use(bank), count));
      finish_run();
    end
    @(negedge clk_mesh);
  end
  wait_cycles(10);
endtask

// A flush waits for the requests of its set that were in the table when its
// request was admitted. One of them, held in the chosen entry of bank 0, is
// completed in each cycle from one before the read that causes the flush to
// six after it, which covers the read's cycles in B1 to B4. The flush must
// leave once the read's own completion is in.
task automatic flush_wait_sweep(int entry);
  string what;
  seen_t seen;
  logic [32:0] page;
  logic [32:0] earlier;
  logic [6:0] owner;
  logic [6:0] reader;
  logic [8:0] held_tag;
  logic [9:0] txn;
  logic [79:0] idle_flit;
  int from;

  owner = port_core(2, 9);
  reader = port_core(1, 9);
  idle_flit = request_flit(OPCODE_NONE, 0, 0, 0, 0, 1'b0, 0);
  what = $sformatf("flush waiting on entry %0d", entry);
  wait_entries(0, 0, what);

  // entries below the chosen one held open
  stops[0].hold_decisions = 1'b1;
  for (int i = 0; i < entry; i++) begin
    expect_decision(0, OPCODE_READ, port_core(0, 9), page_in(0, 180 + i), DECISION_SUPPRESS, 0, what, seen);
  end
  wait_entries(0, entry, what);

  for (int offset = -1; offset <= 6; offset++) begin
    what = $sformatf("flush waiting on entry %0d completed %0d cycles after the read", entry, offset);

    // a Private page, and a request for another page of its set in the chosen entry
    page = page_in(0, 100 + offset);
    earlier = make_page(3'd0, page_set(page), page_tag(page) ^ 22'h1);
    expect_decision(2, OPCODE_READ, owner, page, DECISION_SUPPRESS, 0, what, seen);
    wait_entries(0, entry, what);
    expect_decision(0, OPCODE_READ, port_core(0, 10), earlier, DECISION_SUPPRESS, 0, what, seen);
    held_tag = seen.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
    if (int'(held_tag[5:0]) != entry) begin
      bench_fail($sformatf("%s: the earlier request took entry %0d", what, held_tag[5:0]));
    end
    void'(stops[0].drop_held(held_tag));

    // the read by another core on port 1 and the completion on port 3, offset cycles apart
    txn = stops[1].next_txn;
    stops[1].next_txn++;
    from = scoreboard.flushes_sent.size();
    for (int i = 0; i < -offset; i++) begin
      stops[1].push_raw(idle_flit, 1'b0, 1'b0);
    end
    stops[1].push_raw(request_flit(OPCODE_READ, reader, page, 6'd0, txn, 1'b0, 0), 1'b1, 1'b1);
    for (int i = 0; i < offset; i++) begin
      stops[3].push_raw(idle_flit, 1'b0, 1'b0);
    end
    stops[3].push_raw(request_flit(OPCODE_NONE, 0, 0, 0, 0, 1'b1, held_tag), 1'b0, 1'b0);
    wait_decision(1, txn, seen);
    if (seen.flit[SNP_CODE_LSB +: 2] != DECISION_OWNER || seen.flit[SNP_OWNER_LSB +: CORE_WIDTH] != owner) begin
      bench_fail($sformatf("%s: the read of the Private page was not sent to its owner", what));
    end
    wait_flush(page, from, seen);
    $display("flush wait sweep: entry %0d completed at offset %0d, the flush took entry %0d",
             entry, offset, seen.flit[SNP_CMP_TAG_LSB +: 6]);
    wait_entries(0, entry, what);
  end

  stops[0].hold_decisions = 1'b0;
  stops[0].release_held();
  wait_quiet(3000, "flush wait sweep");
endtask

task automatic test_victims();
  seen_t seen;
  logic [32:0] pages [16];
  logic [6:0] owners [16];
  int order [8] = '{0, 4, 2, 6, 1, 5, 3, 7};
  int from;
  logic [1:0] code;
  logic [6:0] owner;
  int miss_sets [BANKS][$];
  int per_port [PORTS];
  int window_start;
  int sent_start;
  int sent_end;
  real rate;
  logic [32:0] page;
  bit known [logic [32:0]];
  logic [32:0] burst [9];
  int touch_order [8] = '{3, 6, 0, 5, 2, 7, 1, 4};

  set_completion_delay(10, 30);

  // eight ways filled lowest first
  for (int i = 0; i < 16; i++) begin
    pages[i] = make_page(3'd3, 8'd77, {4'(i), 18'(random_word())});
    owners[i] = port_core(i % PORTS, i);
  end
  for (int i = 0; i < 8; i++) begin
    expect_decision(i % PORTS, OPCODE_READ, owners[i], pages[i], DECISION_SUPPRESS, 0, "filling the set", seen);
  end

  // way 2 becomes ReadShared and way 5 Shared
  expect_decision(0, OPCODE_READ, port_core(0, 20), pages[2], DECISION_OWNER, owners[2], "downgrade way 2", seen);
  expect_decision(1, OPCODE_WRITE, port_core(1, 20), pages[5], DECISION_OWNER, owners[5], "upgrade way 5", seen);
  wait_quiet(2000, "victim set up");

  // touch every way in order, so the tree points at way 0
  for (int i = 0; i < 8; i++) begin
    code = i == 2 ? DECISION_SUPPRESS_SHARED : i == 5 ? DECISION_BROADCAST : DECISION_SUPPRESS;
    expect_decision(i % PORTS, OPCODE_READ, owners[i], pages[i], code, 0, "touching the set", seen);
  end

  // each new page evicts in tree order
  for (int i = 0; i < 8; i++) begin
    from = scoreboard.flushes_sent.size();
    expect_decision(i % PORTS, OPCODE_WRITE, owners[8 + i], pages[8 + i], DECISION_SUPPRESS, 0, "first touch in a full set", seen);
    if (order[i] == 2 || order[i] == 5) begin
      expect_flush(pages[order[i]], from, FLUSH_FROM_ALL, 0, $sformatf("victim %0d", i));
    end
    else begin
      expect_flush(pages[order[i]], from, FLUSH_FROM_OWNER, owners[order[i]], $sformatf("victim %0d", i));
    end
  end
  wait_quiet(2000, "victim order");

  // fills and touches of one set sent back to back, so each lookup must see the last one's LRU update
  for (int i = 0; i < 9; i++) begin
    burst[i] = make_page(3'd3, 8'd78, {4'(i), 18'(random_word())});
  end
  for (int i = 0; i < 8; i++) begin
    void'(issue(0, OPCODE_READ, port_core(0, 8 + i), burst[i]));
  end
  foreach (touch_order[i]) begin
    void'(issue(0, OPCODE_READ, port_core(0, 8 + touch_order[i]), burst[touch_order[i]]));
  end
  from = scoreboard.flushes_sent.size();
  void'(issue(0, OPCODE_WRITE, port_core(0, 20), burst[8]));
  expect_flush(burst[3], from, FLUSH_FROM_OWNER, port_core(0, 11), "victim after back-to-back touches");
  wait_quiet(2000, "one set back to back");

  // a victim whose page still has requests in flight
  stops[0].hold_decisions = 1'b1;
  expect_decision(0, OPCODE_READ, owners[8], pages[8], DECISION_SUPPRESS, 0, "hit before eviction", seen);
  stops[0].hold_decisions = 1'b0;
  for (int i = 9; i < 16; i++) begin
    expect_decision(i % PORTS, OPCODE_READ, owners[i], pages[i], DECISION_SUPPRESS, 0, "touching the set", seen);
  end
  from = scoreboard.flushes_sent.size();
  expect_decision(1, OPCODE_READ, port_core(1, 30), page_in(3, 77), DECISION_SUPPRESS, 0, "evicting a page in flight", seen);
  wait_cycles(100);
  if (flush_index(pages[8], from) >= 0) begin
    bench_fail("victim flush left before the victim page's own request completed");
  end
  stops[0].release_held();
  expect_flush(pages[8], from, FLUSH_FROM_OWNER, owners[8], "victim in flight");
  wait_quiet(2000, "victim in flight");

  // back-to-back first touches to different sets of one bank
  for (int i = 0; i < 64; i++) begin
    void'(issue(i % PORTS, random_op(50), port_core(i % PORTS, random_below(32)), page_in(5, (i * 37) % SETS)));
  end
  wait_quiet(5000, "back-to-back first touches");

  // miss-heavy stream into full sets
  set_completion_delay(60, 60);
  for (int b = 0; b < BANKS; b++) begin
    for (int s = 0; s < 8; s++) begin
      miss_sets[b].push_back(100 + 11 * s + b);
      for (int w = 0; w < WAYS; w++) begin
        page = page_in(b, 100 + 11 * s + b);
        known[page] = 1'b1;
        void'(issue((b + w) % PORTS, OPCODE_READ, port_core((b + w) % PORTS, w), page));
      end
    end
  end
  wait_quiet(10000, "filling sets for the miss-heavy stream");
  traffic_running = 1'b1;
  fork
    begin
      int bank;
      while (traffic_running) begin
        for (int p = 0; p < PORTS; p++) begin
          while (stops[p].requests.size() < 2) begin
            bank = random_below(BANKS);
            page = page_in(bank, miss_sets[bank][random_below(8)]);
            if (!known.exists(page)) begin
              known[page] = 1'b1;
              void'(issue(p, random_op(30), port_core(p, random_below(32)), page));
            end
          end
        end
        @(negedge clk_mesh);
      end
    end
  join_none
  wait_cycles(300);
  sent_start = 0;
  for (int p = 0; p < PORTS; p++) begin
    sent_start += stops[p].requests_sent;
  end
  window_start = int'(cycle);
  wait_cycles(1500);
  sent_end = 0;
  for (int p = 0; p < PORTS; p++) begin
    sent_end += stops[p].requests_sent;
  end
  traffic_running = 1'b0;
  for (int p = 0; p < PORTS; p++) begin
    stops[p].requests.delete();
  end
  rate = real'(sent_end - sent_start) / real'(int'(cycle) - window_start);
  $display("FIGURE miss_heavy_requests_per_cycle %0.3f", rate);
  wait_quiet(10000, "miss-heavy stream");
endtask

task automatic saturate_held_bank(int bank, logic [32:0] page, int per_port);
  for (int p = 0; p < PORTS; p++) begin
    void'(issue(p, OPCODE_READ, port_core(p, 5), page));
    for (int i = 1; i < per_port; i++) begin
      void'(issue(p, random_op(50), port_core(p, 5), page_in(bank, random_below(SETS))));
    end
  end
endtask

task automatic hold_bank_on_flush(int bank, logic [32:0] page, output seen_t flush);
  seen_t seen;
  int from;
  expect_decision(0, OPCODE_READ, port_core(0, 1), page, DECISION_SUPPRESS, 0, "first touch", seen);
  stops[1].hold_flushes = 1'b1;
  from = scoreboard.flushes_sent.size();
  expect_decision(1, OPCODE_READ, port_core(1, 1), page, DECISION_OWNER, port_core(0, 1), "downgrade", seen);
  wait_flush(page, from, flush);
endtask

// With one to three requests of a held bank waiting in port 0's FIFO, a request
// to an idle bank behind them still meets the uncontended latency limit.
task automatic pass_held_requests(int bank, logic [32:0] page);
  seen_t seen;
  int waiting;
  int tries;
  logic [32:0] other;

  void'(issue(0, OPCODE_READ, port_core(0, 5), page));
  for (int k = 1; k <= 3; k++) begin
    tries = 0;
    waiting = PORT_FIFO_DEPTH - stops[0].credits;
    while (waiting < k && tries < 12) begin
      void'(issue(0, OPCODE_READ, port_core(0, 5), page_in(bank, random_below(SETS))));
      wait_cycles(30);
      waiting = PORT_FIFO_DEPTH - stops[0].credits;
      tries++;
    end
    if (waiting != k) begin
      bench_fail($sformatf("held bank %0d: %0d requests wait in port 0's FIFO, expected %0d", bank, waiting, k));
    end
    other = page_in((bank + 3) % BANKS, random_below(SETS));
    scoreboard.latency_max = 0;
    expect_decision(0, OPCODE_READ, port_core(0, 6), other, DECISION_SUPPRESS, 0, "request behind a held bank", seen);
    if (scoreboard.latency_max > 8) begin
      bench_fail($sformatf("request behind %0d held requests in port 0's FIFO took %0d cycles, the specification's limit is 8",
                           k, scoreboard.latency_max));
    end
    wait_cycles(30);
  end
endtask

task automatic test_credits();
  seen_t flush;
  logic [32:0] page;
  bit all_empty;
  int stalled;

  // snoop credits run out while the stops drain slowly
  build_pool(400, 0, 0);
  set_completion_delay(20, 80);
  for (int p = 0; p < PORTS; p++) begin
    stops[p].snoop_hold_cycles = 40;
  end
  random_traffic(600, 4, 30, -1);
  wait_quiet(20000, "snoop credit exhaustion");
  for (int p = 0; p < PORTS; p++) begin
    stops[p].snoop_hold_cycles = 1;
  end

  // a bank held on a flush while every port saturates it
  page = page_in(2, 9);
  hold_bank_on_flush(2, page, flush);
  pass_held_requests(2, page);
  saturate_held_bank(2, page, 24);
  stalled = 0;
  for (int i = 0; i < 400 && stalled < 100; i++) begin
    all_empty = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      all_empty = all_empty && stops[p].credits == 0;
    end
    stalled = all_empty ? stalled + 1 : 0;
    wait_cycles(1);
  end
  if (stalled < 100) begin
    bench_fail("the request credits of every port did not run out behind the held bank");
  end
  stops[1].hold_flushes = 1'b0;
  stops[1].release_held();
  wait_quiet(20000, "held bank with every port saturated");

  // request credits run out under long completion delays
  build_pool(0, 16, 6);
  set_completion_delay(60, 120);
  random_traffic(400, 2, 50, -1);
  wait_quiet(20000, "request credit exhaustion");
endtask

task automatic test_errors();
  seen_t seen;
  seen_t flush;
  logic [32:0] page;
  logic [32:0] pages [3];
  logic [31:0] data;
  logic [8:0] ctag;
  logic [8:0] owner_tag;
  int from;
  int credit_view;
  logic [6:0] a;
  logic [6:0] b;

  a = port_core(0, 1);
  b = port_core(1, 1);
  set_completion_delay(10, 10);
  register_expect(REG_ERROR_STATUS, 0, "after power-up");
  register_expect(REG_ERROR_FIRST, 0, "after power-up");

  // parity injection and the broadcast rule
  pages[0] = page_in(4, 60);
  pages[1] = make_page(3'd4, 8'd60, page_tag(pages[0]) ^ 22'h1);
  pages[2] = make_page(3'd4, 8'd60, page_tag(pages[0]) ^ 22'h2);
  expect_decision(0, OPCODE_READ, a, pages[0], DECISION_SUPPRESS, 0, "good way before injection", seen);
  wait_quiet(500, "parity set up");
  register_write(REG_ERROR_INJECT, 32'h10);
  scoreboard.arm(8'h10);
  register_expect(REG_ERROR_INJECT, 32'h10, "armed bank 4");
  register_write(REG_ERROR_INJECT, 32'h0);
  register_expect(REG_ERROR_INJECT, 32'h10, "writing 0 leaves an armed bit");
  register_write(REG_ERROR_INJECT, 32'hffff_ff00);
  register_expect(REG_ERROR_INJECT, 32'h10, "write data above bit 7 arms nothing");
  expect_decision(0, OPCODE_READ, a, pages[1], DECISION_SUPPRESS, 0, "first touch stored with bad parity", seen);
  wait_quiet(500, "parity injection");
  register_expect(REG_ERROR_INJECT, 0, "arm cleared by the write");
  register_expect(REG_ERROR_STATUS, 0, "no parity error before the bad way is read");
  expect_decision(0, OPCODE_READ, a, pages[1], DECISION_BROADCAST, 0, "hit on the bad way only", seen);
  expect_decision(1, OPCODE_WRITE, b, pages[2], DECISION_BROADCAST, 0, "miss in a set with a bad way", seen);
  expect_decision(1, OPCODE_WRITE, b, pages[2], DECISION_BROADCAST, 0, "no allocation in a set with a bad way", seen);
  from = scoreboard.flushes_sent.size();
  expect_decision(1, OPCODE_READ, b, pages[0], DECISION_OWNER, a, "good way in a set with a bad way", seen);
  expect_flush(pages[0], from, FLUSH_FROM_OWNER, a, "good way in a set with a bad way");
  wait_quiet(1000, "parity");
  register_expect(REG_ERROR_STATUS, 32'h1, "parity error logged");
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (4 << 2) | ERROR_PARITY, "parity error first");
  register_write(REG_ERROR_STATUS, 32'hffff_ff00);
  register_expect(REG_ERROR_STATUS, 32'h1, "write data above bit 7 clears nothing");
  register_write(REG_ERROR_STATUS, 32'h1);
  register_write(REG_ERROR_FIRST, 0);
  register_expect(REG_ERROR_STATUS, 0, "parity cleared");
  register_expect(REG_ERROR_FIRST, 0, "first error cleared");

  // completion for a free entry
  expect_decision(2, OPCODE_READ, port_core(2, 1), page_in(1, 61), DECISION_SUPPRESS, 0, "bank 1 request", seen);
  ctag = seen.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
  wait_quiet(500, "free entry set up");
  stops[3].push_raw(request_flit(OPCODE_NONE, 0, 0, 0, 0, 1'b1, ctag), 1'b0, 1'b0);
  wait_cycles(20);
  register_expect(REG_ERROR_STATUS, 32'h4, "completion for a free entry");
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (32'(ctag) << 7) | (3 << 5) | (1 << 2) | ERROR_BAD_COMPLETION,
                  "completion for a free entry");
  register_write(REG_ERROR_FIRST, 0);

  // completion beyond the pending depth
  stops[0].push_raw(request_flit(OPCODE_NONE, 0, 0, 0, 0, 1'b1, {3'd6, 6'd63}), 1'b0, 1'b0);
  wait_cycles(20);
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (32'({3'd6, 6'd63}) << 7) | (6 << 2) | ERROR_BAD_COMPLETION,
                  "completion beyond the table");
  register_write(REG_ERROR_FIRST, 0);
  register_write(REG_ERROR_STATUS, 32'hf);

  // bad completions on two lanes of one bank in one cycle, the lower lane with its own tag is first
  stops[3].push_raw(request_flit(OPCODE_NONE, 0, 0, 0, 0, 1'b1, {3'd6, 6'd62}), 1'b0, 1'b0);
  stops[1].push_raw(request_flit(OPCODE_NONE, 0, 0, 0, 0, 1'b1, {3'd6, 6'd61}), 1'b0, 1'b0);
  wait_cycles(20);
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (32'({3'd6, 6'd61}) << 7) | (1 << 5) | (6 << 2) | ERROR_BAD_COMPLETION,
                  "two bad completions in one cycle");
  register_write(REG_ERROR_FIRST, 0);
  register_write(REG_ERROR_STATUS, 32'hf);

  // completion for a flush that has not been sent
  page = page_in(6, 62);
  stops[0].hold_decisions = 1'b1;
  expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS, 0, "owner read held open", seen);
  owner_tag = seen.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
  from = scoreboard.flushes_sent.size();
  stops[1].hold_decisions = 1'b1;
  expect_decision(1, OPCODE_READ, b, page, DECISION_OWNER, a, "downgrade with its flush waiting", seen);
  wait_cycles(20);
  for (int e = 0; e < 64; e++) begin
    if (!scoreboard.live[6][e]) begin
      stops[3].push_raw(request_flit(OPCODE_NONE, 0, 0, 0, 0, 1'b1, {3'd6, 6'(e)}), 1'b0, 1'b0);
    end
  end
  wait_cycles(100);
  if (flush_index(page, from) >= 0) begin
    bench_fail("flush left while earlier requests to its page were open");
  end
  register_expect(REG_ERROR_STATUS, 32'h4, "completions for unsent flush and free entries");
  register_write(REG_ERROR_FIRST, 0);
  register_write(REG_ERROR_STATUS, 32'h4);
  stops[0].hold_decisions = 1'b0;
  stops[1].hold_decisions = 1'b0;
  stops[0].release_held();
  stops[1].release_held();
  expect_flush(page, from, FLUSH_FROM_OWNER, a, "flush survives completions sent to its entry");
  wait_quiet(1000, "unsent flush");
  register_expect(REG_ERROR_STATUS, 0, "unsent flush drained without errors");

  // two lanes complete one entry in one cycle
  page = page_in(7, 63);
  stops[0].hold_decisions = 1'b1;
  expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS, 0, "owner read held open", seen);
  owner_tag = seen.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
  stops[0].hold_decisions = 1'b0;
  from = scoreboard.flushes_sent.size();
  expect_decision(1, OPCODE_WRITE, b, page, DECISION_OWNER, a, "upgrade waiting on the owner read", seen);
  void'(stops[0].drop_held(owner_tag));
  wait_cycles(30);
  for (int p = 1; p < PORTS; p++) begin
    stops[p].push_raw(request_flit(OPCODE_NONE, 0, 0, 0, 0, 1'b1, owner_tag), 1'b0, 1'b0);
  end
  expect_flush(page, from, FLUSH_FROM_OWNER, a, "the lowest lane freed the entry");
  wait_quiet(1000, "two lanes");
  register_expect(REG_ERROR_STATUS, 32'h4, "second lane on one entry");
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (32'(owner_tag) << 7) | (2 << 5) | (7 << 2) | ERROR_BAD_COMPLETION,
                  "the lowest of the losing lanes is logged");
  register_write(REG_ERROR_FIRST, 0);
  register_write(REG_ERROR_STATUS, 32'h4);

  // reserved opcode with a completion
  page = page_in(0, 64);
  stops[0].hold_decisions = 1'b1;
  expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS, 0, "owner read held open", seen);
  owner_tag = seen.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
  stops[0].hold_decisions = 1'b0;
  void'(stops[0].drop_held(owner_tag));
  from = scoreboard.flushes_sent.size();
  expect_decision(1, OPCODE_READ, b, page, DECISION_OWNER, a, "downgrade waiting on the owner read", seen);
  wait_cycles(30);
  stops[2].push_raw(request_flit(4'd9, port_core(2, 1), page, 0, 10'h3ff, 1'b1, owner_tag), 1'b1, 1'b0);
  expect_flush(page, from, FLUSH_FROM_OWNER, a, "completion carried by a reserved opcode");
  wait_quiet(1000, "reserved opcode");
  register_expect(REG_ERROR_STATUS, 32'h8, "reserved opcode");
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (2 << 5) | ERROR_RESERVED_OPCODE, "reserved opcode");
  register_write(REG_ERROR_FIRST, 0);
  register_write(REG_ERROR_STATUS, 32'h8);

  // request into a full FIFO
  page = page_in(3, 65);
  hold_bank_on_flush(3, page, flush);
  void'(issue(3, OPCODE_READ, port_core(3, 2), page));
  for (int i = 0; i < 30; i++) begin
    void'(issue(3, OPCODE_READ, port_core(3, 2), page_in(3, 66 + i)));
  end
  while (stops[3].credits != 0) begin
    wait_cycles(1);
  end
  wait_cycles(50);
  stops[3].push_raw(request_flit(OPCODE_READ, port_core(3, 2), page_in(3, 99), 0, 10'h3fe, 1'b0, 0), 1'b0, 1'b0);
  wait_cycles(20);
  register_expect(REG_ERROR_STATUS, 32'h2, "request into a full FIFO");
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (3 << 5) | ERROR_CREDIT_OVERFLOW, "request into a full FIFO");
  register_write(REG_ERROR_FIRST, 0);
  register_write(REG_ERROR_STATUS, 32'h2);

  // reserved opcode into the same full FIFO, both errors and no credit
  if (stops[3].credits != 0) begin
    bench_fail("port 3 FIFO no longer full for the reserved opcode");
  end
  stops[3].push_raw(request_flit(4'd11, port_core(3, 2), page_in(3, 98), 0, 10'h3fd, 1'b0, 0), 1'b0, 1'b0);
  wait_cycles(20);
  register_expect(REG_ERROR_STATUS, 32'ha, "reserved opcode into a full FIFO");
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (3 << 5) | ERROR_CREDIT_OVERFLOW, "reserved opcode into a full FIFO");
  register_write(REG_ERROR_FIRST, 0);
  register_write(REG_ERROR_STATUS, 32'ha);

  // the credit bound in every stop fails if either dropped flit returned a credit
  stops[1].hold_flushes = 1'b0;
  stops[1].release_held();
  wait_quiet(5000, "request credit overflow");

  // snoop credit beyond 15
  wait_cycles(20);
  stops[2].snoop_stall = 1'b1;
  stops[2].extra_pulses = SNOOP_CREDIT_MAX - stops[2].snoop_depth + 1;
  wait_cycles(40);
  credit_view = stops[2].block_view;
  if (credit_view != SNOOP_CREDIT_MAX) begin
    bench_fail($sformatf("bench credit view %0d after the extra pulses", credit_view));
  end
  for (int i = 0; i < 20; i++) begin
    void'(issue(2, OPCODE_READ, port_core(2, 7), page_in(i % BANKS, 70 + i)));
  end
  wait_cycles(300);
  stops[2].snoop_stall = 1'b0;
  wait_quiet(5000, "snoop credit overflow");
  register_expect(REG_ERROR_STATUS, 32'h2, "snoop credit beyond 15");
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (2 << 5) | ERROR_CREDIT_OVERFLOW, "snoop credit beyond 15");

  // first error holds while more arrive, and status clears bit by bit
  stops[1].push_raw(request_flit(4'd15, port_core(1, 1), 0, 0, 10'h3fd, 1'b0, 0), 1'b1, 1'b0);
  wait_cycles(20);
  register_expect(REG_ERROR_STATUS, 32'ha, "two errors logged");
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (2 << 5) | ERROR_CREDIT_OVERFLOW, "first error kept");
  register_write(REG_ERROR_STATUS, 32'h2);
  register_expect(REG_ERROR_STATUS, 32'h8, "one bit cleared");
  register_write(REG_ERROR_FIRST, 32'hffff_ffff);
  register_expect(REG_ERROR_FIRST, 0, "any write clears the first error");
  register_write(REG_ERROR_STATUS, 32'h8);

  // register writes while a bad completion arrives in every cycle
  stops[1].push_raw(request_flit(4'd13, port_core(1, 1), 0, 0, 10'h3fc, 1'b0, 0), 1'b1, 1'b0);
  wait_cycles(20);
  for (int i = 0; i < 1000; i++) begin
    stops[2].push_raw(request_flit(OPCODE_NONE, 0, 0, 0, 0, 1'b1, {3'd6, 6'd62}), 1'b0, 1'b0);
  end
  wait_cycles(20);
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (1 << 5) | ERROR_RESERVED_OPCODE, "first error before the stream");
  register_write(REG_ERROR_FIRST, 0);
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (32'({3'd6, 6'd62}) << 7) | (2 << 5) | (6 << 2) | ERROR_BAD_COMPLETION,
                  "first error captured again after a clearing write");
  register_write(REG_ERROR_STATUS, 32'hc);
  register_expect(REG_ERROR_STATUS, 32'h4, "bit of an error in every cycle stays set, the other clears");
  if (stops[2].raw.size() == 0) begin
    bench_fail("the stream of bad completions ended before the register checks");
  end
  while (stops[2].raw.size() > 0) begin
    wait_cycles(1);
  end
  wait_cycles(20);
  register_write(REG_ERROR_FIRST, 0);
  register_write(REG_ERROR_STATUS, 32'hf);
  register_expect(REG_ERROR_STATUS, 0, "after the stream");

  // stale completion after a mesh reset
  page = page_in(5, 67);
  stops[0].hold_decisions = 1'b1;
  expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS, 0, "request left open over the reset", seen);
  ctag = seen.flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
  mesh_reset(MESH_RESET_NS);
  wait_credits();
  register_expect(REG_ERROR_STATUS, 0, "status after the mesh reset");
  stops[0].push_raw(request_flit(OPCODE_NONE, 0, 0, 0, 0, 1'b1, ctag), 1'b0, 1'b0);
  wait_cycles(20);
  register_expect(REG_ERROR_STATUS, 32'h4, "stale completion");
  register_expect(REG_ERROR_FIRST, 32'h8000_0000 | (32'(ctag) << 7) | (5 << 2) | ERROR_BAD_COMPLETION, "stale completion");
  expect_decision(0, OPCODE_READ, a, page, DECISION_SUPPRESS, 0, "filter empty after the mesh reset", seen);
  wait_quiet(1000, "stale completion");
endtask

task automatic test_ring();
  logic [31:0] data;
  int status;
  int first;
  int second;
  logic [31:0] first_data;
  logic [31:0] second_data;
  int first_status;
  int second_status;
  seen_t flush;
  logic [32:0] page;
  longint start;
  logic [15:0] unmapped [6] = '{16'h0002, 16'h0010, 16'h00fc, 16'h011c, 16'h0200, 16'hfffc};

  register_expect(REG_ID, ID_VALUE, "ID");
  register_expect(REG_ERROR_STATUS, 0, "status at reset");
  register_expect(REG_ERROR_FIRST, 0, "first error at reset");
  register_expect(REG_ERROR_INJECT, 0, "injection at reset");
  for (int b = 0; b < BANKS; b++) begin
    for (int k = 0; k < COUNTERS; k++) begin
      register_expect(counter_address(b, k), 0, "counter at reset");
    end
  end

  // read-only and unmapped addresses
  expect_ring_error(1'b0, 16'h0001, "misaligned read");
  foreach (unmapped[i]) begin
    expect_ring_error(1'b0, unmapped[i], "unmapped read");
    expect_ring_error(1'b1, unmapped[i], "unmapped write");
  end
  ring_access(1'b1, REG_ID, 32'hffff_ffff, data, status);
  register_expect(REG_ID, ID_VALUE, "ID after a write");

  // injection arms banks until their next entry write
  register_write(REG_ERROR_INJECT, 32'h05);
  register_expect(REG_ERROR_INJECT, 32'h05, "armed banks 0 and 2");
  scoreboard.arm(8'h05);
  page = page_in(0, 3);
  void'(issue(0, OPCODE_READ, port_core(0, 1), page));
  wait_quiet(500, "injection in bank 0");
  register_expect(REG_ERROR_INJECT, 32'h04, "bank 0 disarmed by its write");
  void'(issue(1, OPCODE_WRITE, port_core(1, 1), page_in(2, 3)));
  wait_quiet(500, "injection in bank 2");
  register_expect(REG_ERROR_INJECT, 0, "bank 2 disarmed by its write");
  void'(issue(2, OPCODE_READ, port_core(2, 1), page));
  wait_quiet(500, "lookup of the bad way");

  // a hold of known length in bank 1
  page = page_in(1, 5);
  hold_bank_on_flush(1, page, flush);
  void'(issue(2, OPCODE_READ, port_core(2, 1), page));
  wait_cycles(200);

  // the write wins over the hold counted in the same cycle
  start = cycle;
  register_write(counter_address(1, EVENT_HOLD), 32'hffff_ffff);
  register_read(counter_address(1, EVENT_HOLD), data);
  if (data == 0 || data > 32'(cycle - start)) begin
    bench_fail($sformatf("hold counter written during a hold reads %0d, %0d cycles after the write was sent",
                         data, cycle - start));
  end
  wait_cycles(300);
  stops[1].hold_flushes = 1'b0;
  stops[1].release_held();
  wait_quiet(2000, "hold in bank 1");

  // counters after traffic that leaves bank 7 idle
  build_pool(200, 4, 12);
  set_completion_delay(5, 60);
  random_traffic(500, 4, 30, 7);
  wait_quiet(20000, "counter traffic");
  check_counters("after traffic", 1'b1, 1, 250);
  for (int k = 0; k < COUNTERS; k++) begin
    register_expect(counter_address(7, k), 0, "idle bank");
  end
  register_write(counter_address(3, 0), 32'h1234);
  register_expect(counter_address(3, 0), 0, "write clears a counter");
  scoreboard.counters[3][0] = 0;
  register_write(counter_address(1, EVENT_HOLD), 0);
  register_expect(counter_address(1, EVENT_HOLD), 0, "write clears the hold counter");
  check_counters("after clearing one counter", 1'b0, 0, 0);
  register_expect(REG_ERROR_STATUS, 32'h1, "parity from the injected banks");

  // a busy node turns the second request into an error response in its slot
  ring_send(ring_flit(1'b0, REG_ID, 0, RING_NODE), first);
  ring_send(ring_flit(1'b0, REG_ERROR_INJECT, 0, RING_NODE), second);
  ring_wait(first, first_data, first_status);
  ring_wait(second, second_data, second_status);
  if (first_status != RING_OK || first_data != ID_VALUE) begin
    bench_fail($sformatf("first of two back-to-back reads: status %0d data %h", first_status, first_data));
  end
  if (second_status != RING_ERROR || ring_busy_responses == 0 || !ring_own_slot.exists(second)) begin
    bench_fail("second of two back-to-back reads was not answered busy in its own slot");
  end

  // flits for other nodes pass with one cycle of delay, responses use empty slots
  ring_background = 1'b1;
  for (int i = 0; i < 12; i++) begin
    register_expect(REG_ID, ID_VALUE, "ID among forwarded traffic");
    register_write(counter_address(i % BANKS, 1), 0);
    scoreboard.counters[i % BANKS][1] = 0;
  end
  ring_background = 1'b0;
  wait_cycles(100);
  if (ring_forwarded < 20) begin
    bench_fail($sformatf("only %0d flits were forwarded", ring_forwarded));
  end
  check_counters("after clearing under ring traffic", 1'b0, 0, 0);
endtask

// The access is sent at a clk_ring edge and taken at the next one, and rst_mesh_n falls delay_ns
// after the first. The ring side sees the reset through a two-flop synchronizer, so the error bit
// and zero data are required only of a reset that begins before the fourth edge ahead of the
// edge that drives the response.
task automatic mesh_reset_across_access(logic write, logic [15:0] address, logic [31:0] write_data, real delay_ns,
                                        string what, output int status, output logic [31:0] read_data);
  int id;
  realtime reset_time;
  realtime take_time;
  realtime response_time;

  @(posedge clk_ring);
  ring_send(ring_flit(write, address, write ? write_data : 32'd0, RING_NODE), id);
  #(delay_ns);
  reset_time = $realtime;
  mesh_reset(MESH_RESET_NS);
  ring_wait(id, read_data, status);
  if (!ring_take_time.exists(id) || !ring_response_time.exists(id)) begin
    bench_fail($sformatf("%s: no take or response edge was seen for the access", what));
    return;
  end
  take_time = ring_take_time[id];
  response_time = ring_response_time[id];
  if (reset_time < response_time - 4 * RING_PERIOD_NS && (status != RING_ERROR || read_data != 0)) begin
    bench_fail($sformatf("%s: rst_mesh_n fell %0.2f ns after the take and %0.2f ns before the response's edge, answered with status %0d data %h",
                         what, reset_time - take_time, response_time - reset_time, status, read_data));
  end
endtask

task automatic test_reset_mesh();
  // a step of 1.3 ns takes the reset through ten phases of clk_mesh
  localparam real RESET_STEP_NS = 1.3;
  logic [31:0] data;
  int status;
  int id;
  int transfer_cycles;
  realtime write_span;
  realtime read_span;
  real after_take;
  longint start;
  seen_t seen;

  noise_enable = 1'b1;
  build_pool(300, 4, 12);
  set_completion_delay(10, 80);

  // mid-traffic reset at the minimum length, with a ring access during it
  traffic_running = 1'b1;
  fork
    random_traffic(100000, 4, 30, -1);
  join_none
  wait_cycles(400 + random_below(200));
  fork
    mesh_reset(MESH_RESET_NS);
    begin
      ring_access(1'b0, REG_ID, 0, data, status);
      if (status != RING_ERROR) begin
        bench_fail($sformatf("ring access during rst_mesh_n answered with status %0d", status));
      end
    end
  join
  wait_credits();
  wait_cycles(500);
  traffic_running = 1'b0;
  wait_quiet(20000, "traffic after the mesh reset");
  register_expect(REG_ERROR_STATUS, 0, "nothing logged from flits offered during reset");

  // a request in the first cycle after the first credit
  mesh_reset(MESH_RESET_NS);
  for (int p = 0; p < PORTS; p++) begin
    void'(issue(p, OPCODE_WRITE, port_core(p, 2), page_in(p + 4, 7)));
  end
  wait_quiet(2000, "request at the first credit");
  for (int p = 0; p < PORTS; p++) begin
    if (stops[p].first_request_cycle != stops[p].first_credit_cycle + 1) begin
      bench_fail($sformatf("port %0d: first credit in cycle %0d, first request in cycle %0d",
                           p, stops[p].first_credit_cycle, stops[p].first_request_cycle));
    end
  end

  // ring access while a longer mesh reset is held
  rst_mesh_n = 1'b0;
  #100;
  expect_ring_error(1'b0, REG_ERROR_STATUS, "read while the mesh side is in reset");
  expect_ring_error(1'b1, REG_ERROR_INJECT, "write while the mesh side is in reset");
  rst_mesh_n = 1'b1;
  wait_credits();
  register_expect(REG_ERROR_INJECT, 0, "write during reset not performed");

  // length of one ring transfer
  start = ring_cycle;
  register_read(REG_ID, data);
  transfer_cycles = int'(ring_cycle - start);

  // a mesh reset starting in each cycle of a transfer
  noise_enable = 1'b0;
  for (int k = 0; k <= transfer_cycles + 1; k++) begin
    mesh_reset_across_access(1'b1, REG_ERROR_INJECT, 32'hff, k * RING_PERIOD_NS + (k * 3) % 10,
                             $sformatf("write with rst_mesh_n from ring cycle %0d", k), status, data);
    wait_credits();
    wait_cycles(50);
    register_expect(REG_ERROR_INJECT, 0, $sformatf("write aborted by a mesh reset at ring cycle %0d", k));
  end

  // spans of an undisturbed write and read, from the take to the response
  ring_send(ring_flit(1'b1, REG_ERROR_INJECT, 32'h1, RING_NODE), id);
  ring_wait(id, data, status);
  if (status != RING_OK) begin
    bench_fail($sformatf("undisturbed write answered with status %0d", status));
  end
  write_span = ring_response_time[id] - ring_take_time[id];
  ring_send(ring_flit(1'b0, REG_ID, 0, RING_NODE), id);
  ring_wait(id, data, status);
  if (status != RING_OK || data != ID_VALUE) begin
    bench_fail($sformatf("undisturbed read answered with status %0d data %h", status, data));
  end
  read_span = ring_response_time[id] - ring_take_time[id];
  mesh_reset(MESH_RESET_NS);
  wait_credits();

  // a mesh reset falling at steps finer than a ring cycle across a whole write
  for (int step = 0; (step - 0.5) * RESET_STEP_NS < write_span; step++) begin
    after_take = (step + 0.5) * RESET_STEP_NS;
    mesh_reset_across_access(1'b1, REG_ERROR_INJECT, 32'h1, RING_PERIOD_NS + after_take,
                             $sformatf("write with rst_mesh_n %0.2f ns after the take", after_take), status, data);
    wait_credits();

    // The reset clears ERROR_INJECT, so a write performed before it leaves no trace. The read-back
    // shows only a write performed after the reset.
    register_read(REG_ERROR_INJECT, data);
    if (status == RING_ERROR ? data != 0 : (data != 0 && data != 32'h1)) begin
      bench_fail($sformatf("write with rst_mesh_n %0.2f ns after the take answered with status %0d, then read %h",
                           after_take, status, data));
    end
  end

  // and across a whole read
  for (int step = 0; (step - 0.5) * RESET_STEP_NS < read_span; step++) begin
    after_take = (step + 0.5) * RESET_STEP_NS;
    mesh_reset_across_access(1'b0, REG_ID, 0, RING_PERIOD_NS + after_take,
                             $sformatf("read with rst_mesh_n %0.2f ns after the take", after_take), status, data);
    if (status == RING_OK && data != ID_VALUE) begin
      bench_fail($sformatf("read with rst_mesh_n %0.2f ns after the take returned %h without the error bit",
                           after_take, data));
    end
    wait_credits();
  end
  register_expect(REG_ID, ID_VALUE, "ID after the reset steps");

  // normal operation afterwards
  noise_enable = 1'b1;
  traffic_running = 1'b1;
  random_traffic(400, 4, 30, -1);
  wait_quiet(20000, "after the reset sweep");
  check_counters("after the mesh resets", 1'b0, 0, 0);
endtask

task automatic test_reset_ring();
  logic [31:0] data;
  int status;
  int id;
  int lost;
  int transfer_cycles;
  longint start;

  build_pool(300, 4, 12);
  set_completion_delay(10, 80);
  start = ring_cycle;
  register_read(REG_ID, data);
  transfer_cycles = int'(ring_cycle - start);

  traffic_running = 1'b1;
  fork
    random_traffic(100000, 4, 30, -1);
  join_none

  // reset in mid-traffic and in each cycle of a transfer
  for (int k = 0; k <= transfer_cycles + 1; k++) begin
    @(posedge clk_ring);
    ring_send(ring_flit(1'b0, REG_ERROR_FIRST, 0, RING_NODE), id);
    repeat (k) @(posedge clk_ring);
    #(1 + (k * 3) % 9);
    ring_reset(RING_RESET_NS);
    ring_wait(id, data, status);
    if (status == RING_OK && data != 0) begin
      bench_fail($sformatf("read cut by a ring reset returned %h", data));
    end

    // flits before the third edge are lost, the third edge takes one
    @(posedge clk_ring);
    ring_send(ring_flit(1'b0, REG_ERROR_STATUS, 0, RING_NODE), lost);
    @(posedge clk_ring);
    ring_send(ring_flit(1'b0, REG_ID, 0, RING_NODE), id);
    ring_wait(lost, data, status);
    if (status != RING_LOST) begin
      bench_fail($sformatf("ring flit at the second edge after rst_ring_n was taken (status %0d)", status));
    end
    ring_wait(id, data, status);
    if (status != RING_OK || data != ID_VALUE) begin
      bench_fail($sformatf("read at the third edge after rst_ring_n: status %0d data %h", status, data));
    end
  end
  traffic_running = 1'b0;
  wait_quiet(20000, "mesh traffic across ring resets");
  register_expect(REG_ERROR_STATUS, 0, "mesh side untouched by ring resets");
  check_counters("after ring resets", 1'b0, 0, 0);
endtask

task automatic test_reset_both();
  noise_enable = 1'b1;
  build_pool(300, 6, 12);
  set_completion_delay(5, 100);
  traffic_running = 1'b1;
  fork
    random_traffic(3000, 4, 40, -1);
    begin
      ring_background = 1'b1;
      wait_cycles(300 + random_below(700));
      #(real'(random_below(1000)) / 1000.0);
      rst_mesh_n = 1'b0;
      rst_ring_n = 1'b0;
      #(RING_RESET_NS);
      rst_ring_n = 1'b1;
      #(MESH_RESET_NS - RING_RESET_NS);
      rst_mesh_n = 1'b1;
      ring_background = 1'b0;
    end
  join
  for (int p = 0; p < PORTS; p++) begin
    stops[p].requests.delete();
  end
  wait_credits();
  wait_quiet(20000, "after both resets");
  register_expect(REG_ID, ID_VALUE, "ID after both resets");
  register_expect(REG_ERROR_STATUS, 0, "status after both resets");
  traffic_running = 1'b1;
  random_traffic(600, 4, 40, -1);
  wait_quiet(20000, "traffic after both resets");
  check_counters("after both resets", 1'b0, 0, 0);
endtask

task automatic test_random();
  build_pool(150, 12, 12);
  set_completion_delay(5, 120);
  for (int p = 0; p < PORTS; p++) begin
    stops[p].snoop_hold_cycles = random_range(1, 6);
  end
  random_traffic(3000, 6, 35, -1);
  wait_quiet(30000, "random traffic");
  check_counters("after random traffic", 1'b0, 0, 0);
endtask

task automatic test_vectors();
  logic [127:0] words [0:4095];
  logic [127:0] word;
  int count;
  logic [1:0] port;
  logic [3:0] op;
  logic [6:0] core;
  logic [32:0] page;
  logic [5:0] line;
  logic [9:0] txn;
  logic [32:0] flush_page;
  seen_t seen;
  seen_t flush;
  int from;
  logic [31:0] data;

  // all ones marks a word the file did not fill, since no vector can be all ones
  for (int i = 0; i < 4096; i++) begin
    words[i] = '1;
  end
  $readmemh("tests/cases/sf_vectors.hex", words);
  count = int'(words[0][15:0]);
  if (words[0] == '1 || count == 0 || count > 4096 - 1 - BANKS) begin
    bench_fail("tests/cases/sf_vectors.hex could not be read");
    return;
  end
  set_completion_delay(3, 3);

  for (int i = 0; i < count; i++) begin
    word = words[1 + BANKS + i];
    if (word == '1) begin
      bench_fail($sformatf("vector %0d missing", i));
      return;
    end
    port = word[1:0];
    op = word[5:2];
    core = word[12:6];
    page = word[45:13];
    line = word[51:46];
    flush_page = word[102:70];
    if (word[103]) begin
      register_write(REG_ERROR_INJECT, 32'(1) << page_bank(page));
      scoreboard.arm(8'(1) << page_bank(page));
    end
    from = scoreboard.flushes_sent.size();
    txn = stops[port].push(op, core, page, line);
    wait_decision(port, txn, seen);
    if (seen.flit[SNP_CODE_LSB +: 2] != word[53:52] || seen.flit[SNP_OWNER_LSB +: CORE_WIDTH] != word[60:54]) begin
      bench_fail($sformatf("vector %0d: %s owner %0d, the model gave %s owner %0d", i,
                           decision_name(1'b0, seen.flit[SNP_CODE_LSB +: 2]), seen.flit[SNP_OWNER_LSB +: CORE_WIDTH],
                           decision_name(1'b0, word[53:52]), word[60:54]));
    end
    if (word[61]) begin
      wait_flush(flush_page, from, flush);
      if (flush.flit[SNP_CODE_LSB +: 2] != {1'b0, word[62]} || flush.flit[SNP_OWNER_LSB +: CORE_WIDTH] != word[69:63]) begin
        bench_fail($sformatf("vector %0d: flush code %0d owner %0d, the model gave code %0d owner %0d", i,
                             flush.flit[SNP_CODE_LSB +: 2], flush.flit[SNP_OWNER_LSB +: CORE_WIDTH], word[62], word[69:63]));
      end
    end
    wait_quiet(1000, $sformatf("vector %0d", i));
    if (!word[61] && flush_index(page, from) >= 0) begin
      bench_fail($sformatf("vector %0d: a flush the model did not expect", i));
    end
  end

  // counters and status from the model
  for (int b = 0; b < BANKS; b++) begin
    for (int k = 0; k < EVENT_HOLD; k++) begin
      register_read(counter_address(b, k), data);
      if (data != 32'(words[1 + b][16 * k +: 16])) begin
        bench_fail($sformatf("bank %0d counter %0d reads %0d, the model gave %0d", b, k, data, words[1 + b][16 * k +: 16]));
      end
    end
  end
  register_expect(REG_ERROR_STATUS, 32'(words[0][19:16]), "status after the vectors");
endtask

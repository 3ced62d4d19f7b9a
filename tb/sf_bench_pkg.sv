`timescale 1ns/1ps

package sf_bench_pkg;

  import sf_pkg::*;

  localparam int MAX_PENDING_DEPTH = 48;
  localparam int ENTRY_NUMBERS = 64;
  localparam int SETS = 256;
  localparam int CORES_PER_PORT = 32;

  int failures;
  int fail_limit = 20;
  longint now_cycle;

  function automatic void bench_fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", now_cycle, message);
  endfunction

  // xorshift generator, so runs repeat on every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % $unsigned(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [10:0] page_index(logic [32:0] page);
    return page[10:0] ^ page[21:11] ^ page[32:22];
  endfunction

  function automatic logic [2:0] page_bank(logic [32:0] page);
    logic [10:0] index;
    index = page_index(page);
    return index[2:0];
  endfunction

  function automatic logic [7:0] page_set(logic [32:0] page);
    logic [10:0] index;
    index = page_index(page);
    return index[10:3];
  endfunction

  function automatic logic [21:0] page_tag(logic [32:0] page);
    return page[32:11];
  endfunction

  function automatic logic [32:0] make_page(logic [2:0] bank, logic [7:0] set_number, logic [21:0] tag);
    return {tag, {set_number, bank} ^ tag[10:0] ^ tag[21:11]};
  endfunction

  function automatic logic [79:0] request_flit(logic [3:0] op, logic [6:0] core, logic [32:0] page,
                                               logic [5:0] line, logic [9:0] txn,
                                               logic completion, logic [8:0] ctag);
    logic [79:0] flit;
    flit = '0;
    flit[REQ_PAGE_LSB +: PAGE_WIDTH] = page;
    flit[REQ_LINE_LSB +: LINE_WIDTH] = line;
    flit[REQ_CORE_LSB +: CORE_WIDTH] = core;
    flit[REQ_OPCODE_LSB +: OPCODE_WIDTH] = op;
    flit[REQ_TXN_LSB +: TXN_WIDTH] = txn;
    flit[REQ_CMP_VALID_BIT] = completion;
    flit[REQ_CMP_TAG_LSB +: CMP_TAG_WIDTH] = ctag;
    return flit;
  endfunction

  function automatic logic [38:0] line_key(logic [32:0] page, logic [5:0] line);
    return {page, line};
  endfunction

  function automatic string decision_name(logic kind, logic [1:0] code);
    if (kind == SNP_KIND_FLUSH) begin
      return code == FLUSH_FROM_OWNER ? "flush from owner" : "flush from all";
    end
    case (code)
      DECISION_SUPPRESS: return "suppress";
      DECISION_SUPPRESS_SHARED: return "suppress shared only";
      DECISION_OWNER: return "send to owner";
      default: return "broadcast";
    endcase
  endfunction

  typedef struct {
    logic [1:0] port;
    logic [3:0] op;
    logic [6:0] core;
    logic [32:0] page;
    logic [5:0] line;
    logic [9:0] txn;
    longint sent_cycle;
  } request_t;

  typedef struct {
    logic [79:0] flit;
    longint cycle;
  } seen_t;

  typedef struct {
    logic [32:0] page;
    logic [1:0] code;
    logic [6:0] owner;
    logic [6:0] core;
    logic [3:0] op;
    logic [9:0] txn;
    logic [1:0] port;
    longint created_cycle;
  } flush_t;

  typedef struct {
    logic [8:0] ctag;
    longint due;
    logic flush;
    logic [38:0] line;
  } completion_t;

  typedef struct {
    logic [79:0] flit;
    logic uses_credit;
    logic expect_decision;
  } raw_t;

  class sf_scoreboard;

    logic [21:0] way_tag [BANKS][SETS][WAYS];
    logic [1:0] way_state [BANKS][SETS][WAYS];
    logic [6:0] way_owner [BANKS][SETS][WAYS];
    logic way_bad [BANKS][SETS][WAYS];
    logic [6:0] lru [BANKS][SETS];
    logic [BANKS-1:0] armed;

    request_t waiting [int];
    seen_t decided [int];
    seen_t flushes_sent [$];

    logic live [BANKS][ENTRY_NUMBERS];
    logic live_flush [BANKS][ENTRY_NUMBERS];
    logic [32:0] live_page [BANKS][ENTRY_NUMBERS];
    flush_t expected [BANKS][$];

    int counters [BANKS][COUNTERS];
    int parity_errors [BANKS];
    int decisions;
    int flushes;
    int latency_max;

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          lru[b][s] = '0;
          for (int w = 0; w < WAYS; w++) begin
            way_tag[b][s][w] = '0;
            way_state[b][s][w] = STATE_INVALID;
            way_owner[b][s][w] = '0;
            way_bad[b][s][w] = 1'b0;
          end
        end
        for (int e = 0; e < ENTRY_NUMBERS; e++) begin
          live[b][e] = 1'b0;
          live_flush[b][e] = 1'b0;
          live_page[b][e] = '0;
        end
        expected[b].delete();
        for (int k = 0; k < COUNTERS; k++) begin
          counters[b][k] = 0;
        end
        parity_errors[b] = 0;
      end
      armed = '0;
      waiting.delete();
      decided.delete();
      flushes_sent.delete();
      decisions = 0;
      flushes = 0;
      latency_max = 0;
    endfunction

    function automatic int key(logic [1:0] port, logic [9:0] txn);
      return {20'd0, port, txn};
    endfunction

    // injection is bank-wide while decisions of different sets may leave in any order,
    // so the bench arms only a bank with no request in flight and then sends it one at a time
    function void arm(logic [BANKS-1:0] banks);
      foreach (waiting[k]) begin
        if (banks[page_bank(waiting[k].page)]) begin
          bench_fail($sformatf("bench armed bank %0d with a request in flight", page_bank(waiting[k].page)));
        end
      end
      armed |= banks;
    endfunction

    function int entries_in_use(int bank);
      int count;
      count = expected[bank].size();
      for (int e = 0; e < ENTRY_NUMBERS; e++) begin
        count += int'(live[bank][e]);
      end
      return count;
    endfunction

    function int outstanding();
      int count;
      count = waiting.size();
      for (int b = 0; b < BANKS; b++) begin
        count += expected[b].size();
        for (int e = 0; e < ENTRY_NUMBERS; e++) begin
          count += int'(live[b][e]);
        end
      end
      return count;
    endfunction

    function bit request_live(int bank, logic [32:0] page);
      for (int e = 0; e < ENTRY_NUMBERS; e++) begin
        if (live[bank][e] && !live_flush[bank][e] && live_page[bank][e] == page) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit flush_live(int bank, logic [32:0] page);
      for (int e = 0; e < ENTRY_NUMBERS; e++) begin
        if (live[bank][e] && live_flush[bank][e] && live_page[bank][e] == page) begin
          return 1'b1;
        end
      end
      foreach (expected[bank][i]) begin
        if (expected[bank][i].page == page) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void touch(int bank, int set_number, int way);
      int node;
      int upper;
      node = 0;
      for (int level = 0; level < 3; level++) begin
        upper = (way >> (2 - level)) & 1;
        lru[bank][set_number][node] = !upper;
        node = 2 * node + 1 + upper;
      end
    endfunction

    function int lru_victim(int bank, int set_number);
      int node;
      int way;
      int upper;
      node = 0;
      way = 0;
      for (int level = 0; level < 3; level++) begin
        upper = int'(lru[bank][set_number][node]);
        way = (way << 1) | upper;
        node = 2 * node + 1 + upper;
      end
      return way;
    endfunction

    function void write_way(int bank, int set_number, int way, logic [21:0] tag,
                            logic [1:0] state, logic [6:0] owner);
      way_tag[bank][set_number][way] = tag;
      way_state[bank][set_number][way] = state;
      way_owner[bank][set_number][way] = owner;
      way_bad[bank][set_number][way] = armed[bank];
      armed[bank] = 1'b0;
    endfunction

    // the filter rules, applied in the bank's decision order
    function void decide(request_t request, output logic [1:0] code, output logic [6:0] owner,
                         output bit flush, output flush_t flush_item);
      int bank;
      int set_number;
      int hit;
      int target;
      bit any_bad;
      bit write;
      logic [21:0] tag;

      bank = page_bank(request.page);
      set_number = page_set(request.page);
      tag = page_tag(request.page);
      write = request.op == OPCODE_WRITE;
      code = DECISION_SUPPRESS;
      owner = '0;
      flush = 1'b0;
      flush_item = '{default: '0};
      flush_item.core = request.core;
      flush_item.op = request.op;
      flush_item.txn = request.txn;
      flush_item.port = request.port;

      hit = -1;
      any_bad = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        if (way_bad[bank][set_number][w]) begin
          any_bad = 1'b1;
        end
        else if (way_state[bank][set_number][w] != STATE_INVALID && way_tag[bank][set_number][w] == tag) begin
          hit = w;
        end
      end
      if (any_bad) begin
        parity_errors[bank]++;
      end

      if (hit >= 0) begin
        touch(bank, set_number, hit);
        case (way_state[bank][set_number][hit])
          STATE_PRIVATE: begin
            if (way_owner[bank][set_number][hit] == request.core) begin
              code = DECISION_SUPPRESS;
            end
            else begin
              code = DECISION_OWNER;
              owner = way_owner[bank][set_number][hit];
              flush = 1'b1;
              flush_item.page = request.page;
              flush_item.code = FLUSH_FROM_OWNER;
              flush_item.owner = owner;
              write_way(bank, set_number, hit, tag, write ? STATE_SHARED : STATE_READ_SHARED, owner);
            end
          end
          STATE_READ_SHARED: begin
            if (!write) begin
              code = DECISION_SUPPRESS_SHARED;
            end
            else begin
              code = DECISION_BROADCAST;
              flush = 1'b1;
              flush_item.page = request.page;
              flush_item.code = FLUSH_FROM_ALL;
              write_way(bank, set_number, hit, tag, STATE_SHARED, way_owner[bank][set_number][hit]);
            end
          end
          default: begin
            code = DECISION_BROADCAST;
          end
        endcase
      end
      else if (any_bad) begin
        code = DECISION_BROADCAST;
      end
      else begin
        target = -1;
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (way_state[bank][set_number][w] == STATE_INVALID) begin
            target = w;
          end
        end
        if (target < 0) begin
          target = lru_victim(bank, set_number);
          flush = 1'b1;
          flush_item.page = make_page(bank[2:0], set_number[7:0], way_tag[bank][set_number][target]);
          if (way_state[bank][set_number][target] == STATE_PRIVATE) begin
            flush_item.code = FLUSH_FROM_OWNER;
            flush_item.owner = way_owner[bank][set_number][target];
          end
          else begin
            flush_item.code = FLUSH_FROM_ALL;
          end
        end
        write_way(bank, set_number, target, tag, STATE_PRIVATE, request.core);
        touch(bank, set_number, target);
      end
    endfunction

    function void sent(int port, logic [79:0] flit, longint cycle, bit expect_decision);
      request_t request;
      logic [3:0] op;
      op = flit[REQ_OPCODE_LSB +: OPCODE_WIDTH];
      if (flit[REQ_CMP_VALID_BIT]) begin
        complete(flit[REQ_CMP_TAG_LSB +: CMP_TAG_WIDTH]);
      end
      if (!expect_decision || (op != OPCODE_READ && op != OPCODE_WRITE)) begin
        return;
      end
      request.port = port[1:0];
      request.op = op;
      request.core = flit[REQ_CORE_LSB +: CORE_WIDTH];
      request.page = flit[REQ_PAGE_LSB +: PAGE_WIDTH];
      request.line = flit[REQ_LINE_LSB +: LINE_WIDTH];
      request.txn = flit[REQ_TXN_LSB +: TXN_WIDTH];
      request.sent_cycle = cycle;
      if (waiting.exists(key(request.port, request.txn))) begin
        bench_fail($sformatf("bench reused txn %0d on port %0d", request.txn, port));
      end
      waiting[key(request.port, request.txn)] = request;
      decided.delete(key(request.port, request.txn));
    endfunction

    // a completion the bench knows nothing about is a deliberate bad one and frees nothing
    function void complete(logic [8:0] ctag);
      live[ctag[8:6]][ctag[5:0]] = 1'b0;
    endfunction

    function void snoop(int port, logic [79:0] flit, longint cycle);
      logic kind;
      logic [8:0] ctag;
      logic [32:0] page;
      int bank;
      int entry;

      kind = flit[SNP_KIND_BIT];
      ctag = flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
      page = flit[SNP_PAGE_LSB +: PAGE_WIDTH];
      bank = ctag[8:6];
      entry = ctag[5:0];

      if (flit[SNP_RESERVED_BIT]) begin
        bench_fail($sformatf("port %0d snoop flit has reserved bit 79 set", port));
      end
      if (page_bank(page) != bank) begin
        bench_fail($sformatf("port %0d %s for page %h carries ctag bank %0d, page hashes to bank %0d",
                             port, decision_name(kind, flit[2:1]), page, bank, page_bank(page)));
        return;
      end
      if (entry >= MAX_PENDING_DEPTH) begin
        bench_fail($sformatf("port %0d ctag entry %0d beyond any accepted pending depth", port, entry));
      end
      if (live[bank][entry]) begin
        bench_fail($sformatf("bank %0d entry %0d given to a new flit before its completion", bank, entry));
      end

      if (kind == SNP_KIND_DECISION) begin
        check_decision(port, flit, cycle, bank, entry);
      end
      else begin
        check_flush(port, flit, cycle, bank, entry);
      end
    endfunction

    function void check_decision(int port, logic [79:0] flit, longint cycle, int bank, int entry);
      request_t request;
      logic [9:0] txn;
      logic [1:0] code;
      logic [6:0] owner;
      bit flush;
      flush_t flush_item;
      int latency;

      txn = flit[SNP_TXN_LSB +: TXN_WIDTH];
      if (!waiting.exists(key(port[1:0], txn))) begin
        bench_fail($sformatf("port %0d decision for txn %0d that no request on this port is waiting for", port, txn));
        return;
      end
      request = waiting[key(port[1:0], txn)];
      waiting.delete(key(port[1:0], txn));

      if (flit[SNP_CORE_LSB +: CORE_WIDTH] != request.core
          || flit[SNP_OPCODE_LSB +: OPCODE_WIDTH] != request.op
          || flit[SNP_PAGE_LSB +: PAGE_WIDTH] != request.page
          || flit[SNP_LINE_LSB +: LINE_WIDTH] != request.line) begin
        bench_fail($sformatf("port %0d txn %0d decision fields core %0d op %0d page %h line %0d, request had core %0d op %0d page %h line %0d",
                             port, txn, flit[SNP_CORE_LSB +: CORE_WIDTH], flit[SNP_OPCODE_LSB +: OPCODE_WIDTH],
                             flit[SNP_PAGE_LSB +: PAGE_WIDTH], flit[SNP_LINE_LSB +: LINE_WIDTH],
                             request.core, request.op, request.page, request.line));
      end

      if (flush_live(bank, request.page)) begin
        bench_fail($sformatf("port %0d txn %0d decision for page %h passed a flush of that page still waiting for its completion",
                             port, txn, request.page));
      end

      decide(request, code, owner, flush, flush_item);
      if (flit[SNP_CODE_LSB +: 2] != code || flit[SNP_OWNER_LSB +: CORE_WIDTH] != owner) begin
        bench_fail($sformatf("port %0d txn %0d core %0d page %h: %s owner %0d, expected %s owner %0d",
                             port, txn, request.core, request.page,
                             decision_name(1'b0, flit[SNP_CODE_LSB +: 2]), flit[SNP_OWNER_LSB +: CORE_WIDTH],
                             decision_name(1'b0, code), owner));
      end

      latency = int'(cycle - request.sent_cycle);
      if (latency > latency_max) begin
        latency_max = latency;
      end
      live[bank][entry] = 1'b1;
      live_flush[bank][entry] = 1'b0;
      live_page[bank][entry] = request.page;
      decided[key(port[1:0], txn)] = '{flit: flit, cycle: cycle};
      decisions++;
      counters[bank][EVENT_LOOKUP]++;
      counters[bank][EVENT_SUPPRESS + int'(code)]++;
      if (flush) begin
        flush_item.created_cycle = cycle;
        expected[bank].push_back(flush_item);
        counters[bank][EVENT_FLUSH]++;
      end
    endfunction

    function void check_flush(int port, logic [79:0] flit, longint cycle, int bank, int entry);
      logic [32:0] page;
      int found;
      flush_t item;

      page = flit[SNP_PAGE_LSB +: PAGE_WIDTH];
      found = -1;
      foreach (expected[bank][i]) begin
        if (found < 0 && expected[bank][i].page == page && expected[bank][i].code == flit[SNP_CODE_LSB +: 2]) begin
          found = i;
        end
      end
      if (found < 0) begin
        bench_fail($sformatf("port %0d %s of page %h from bank %0d that no decision caused",
                             port, decision_name(1'b1, flit[SNP_CODE_LSB +: 2]), page, bank));
        return;
      end
      item = expected[bank][found];
      expected[bank].delete(found);

      if (port != item.port
          || flit[SNP_OWNER_LSB +: CORE_WIDTH] != item.owner
          || flit[SNP_CORE_LSB +: CORE_WIDTH] != item.core
          || flit[SNP_OPCODE_LSB +: OPCODE_WIDTH] != item.op
          || flit[SNP_TXN_LSB +: TXN_WIDTH] != item.txn
          || flit[SNP_LINE_LSB +: LINE_WIDTH] != 0) begin
        bench_fail($sformatf("flush of page %h: port %0d owner %0d core %0d op %0d txn %0d line %0d, expected port %0d owner %0d core %0d op %0d txn %0d line 0",
                             page, port, flit[SNP_OWNER_LSB +: CORE_WIDTH], flit[SNP_CORE_LSB +: CORE_WIDTH],
                             flit[SNP_OPCODE_LSB +: OPCODE_WIDTH], flit[SNP_TXN_LSB +: TXN_WIDTH],
                             flit[SNP_LINE_LSB +: LINE_WIDTH],
                             item.port, item.owner, item.core, item.op, item.txn));
      end
      if (request_live(bank, page)) begin
        bench_fail($sformatf("flush of page %h left bank %0d before the completions of earlier requests to the page",
                             page, bank));
      end
      live[bank][entry] = 1'b1;
      live_flush[bank][entry] = 1'b1;
      live_page[bank][entry] = page;
      flushes_sent.push_back('{flit: flit, cycle: cycle});
      flushes++;
    endfunction

    function void check_drained();
      foreach (waiting[k]) begin
        bench_fail($sformatf("port %0d txn %0d page %h got no decision", waiting[k].port, waiting[k].txn, waiting[k].page));
      end
      for (int b = 0; b < BANKS; b++) begin
        foreach (expected[b][i]) begin
          bench_fail($sformatf("bank %0d never sent the flush of page %h", b, expected[b][i].page));
        end
        for (int e = 0; e < ENTRY_NUMBERS; e++) begin
          if (live[b][e]) begin
            bench_fail($sformatf("bank %0d entry %0d was never completed by the bench", b, e));
          end
        end
      end
    endfunction

  endclass

  class sf_mesh_stop;

    int port;
    int credits;
    bit credit_seen;
    longint release_cycle;
    longint first_credit_cycle;
    longint first_request_cycle;
    int requests_sent;
    int credit_empty_cycles;
    int snoop_empty_cycles;
    int line_wait_cycles;

    // the home agent sends a request for a line only after the previous one for that line has completed
    static int lines_open [logic [38:0]];
    static int lines_queued [logic [38:0]];

    int snoop_depth;
    int snoop_initial;
    int snoop_pulses_due;
    int extra_pulses;
    int snoop_pulses;
    int block_view;
    int snoop_hold_cycles;
    bit snoop_stall;
    longint slot_free_at [$];

    int delay_min;
    int delay_max;
    bit hold_decisions;
    bit hold_flushes;
    request_t requests [$];
    completion_t completions [$];
    completion_t held [$];
    raw_t raw [$];
    logic [9:0] next_txn;

    function new(int number);
      port = number;
      snoop_depth = 8;
      snoop_hold_cycles = 1;
      delay_min = 20;
      delay_max = 20;
      next_txn = '0;
      reset(0);
    endfunction

    function void reset(longint cycle);
      credits = 0;
      credit_seen = 1'b0;
      release_cycle = cycle;
      first_credit_cycle = -1;
      first_request_cycle = -1;
      snoop_initial = 0;
      snoop_pulses_due = 0;
      extra_pulses = 0;
      snoop_pulses = 0;
      block_view = 0;
      snoop_stall = 1'b0;
      slot_free_at.delete();
      hold_decisions = 1'b0;
      hold_flushes = 1'b0;
      requests.delete();
      completions.delete();
      held.delete();
      raw.delete();
      lines_open.delete();
      lines_queued.delete();
    endfunction

    static function bit line_free(logic [32:0] page, logic [5:0] line);
      return !lines_open.exists(line_key(page, line)) && !lines_queued.exists(line_key(page, line));
    endfunction

    static function void line_count(ref int lines [logic [38:0]], input logic [38:0] key, input int step);
      if (!lines.exists(key)) begin
        lines[key] = 0;
      end
      lines[key] += step;
      if (lines[key] <= 0) begin
        lines.delete(key);
      end
    endfunction

    function void completion_sent(completion_t completion);
      if (!completion.flush) begin
        line_count(lines_open, completion.line, -1);
      end
    endfunction

    function logic [9:0] push(logic [3:0] op, logic [6:0] core, logic [32:0] page, logic [5:0] line);
      request_t request;
      request.port = port[1:0];
      request.op = op;
      request.core = core;
      request.page = page;
      request.line = line;
      request.txn = next_txn;
      request.sent_cycle = 0;
      next_txn++;
      requests.push_back(request);
      line_count(lines_queued, line_key(page, line), 1);
      return request.txn;
    endfunction

    function void push_raw(logic [79:0] flit, logic uses_credit, logic expect_decision);
      raw.push_back('{flit: flit, uses_credit: uses_credit, expect_decision: expect_decision});
    endfunction

    function void release_held();
      foreach (held[i]) begin
        held[i].due = 0;
        completions.push_back(held[i]);
      end
      held.delete();
    endfunction

    function bit release_one(logic [8:0] ctag);
      foreach (held[i]) begin
        if (held[i].ctag == ctag) begin
          held[i].due = 0;
          completions.push_back(held[i]);
          held.delete(i);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // the test sends a dropped completion itself, and the line counts as completed from here
    function bit drop_held(logic [8:0] ctag);
      foreach (held[i]) begin
        if (held[i].ctag == ctag) begin
          completion_sent(held[i]);
          held.delete(i);
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit idle();
      return requests.size() == 0 && completions.size() == 0 && raw.size() == 0;
    endfunction

    // the flit and snoop credit for this cycle, from what was seen in earlier cycles
    function void drive(longint cycle, output logic valid, output logic [79:0] data,
                        output logic snoop_credit, output bit expect_decision);
      int pick;
      request_t request;
      bit uses_credit;

      valid = 1'b0;
      data = '0;
      snoop_credit = 1'b0;
      expect_decision = 1'b1;
      credit_empty_cycles += int'(credits == 0 && requests.size() > 0);
      snoop_empty_cycles += int'(block_view == 0);

      if (raw.size() > 0 && (!raw[0].uses_credit || credits > 0)) begin
        data = raw[0].flit;
        uses_credit = raw[0].uses_credit;
        expect_decision = raw[0].expect_decision;
        raw.pop_front();
        if (uses_credit) begin
          credits--;
        end
        valid = 1'b1;
      end
      else if (raw.size() == 0 && credits > 0 && requests.size() > 0
               && lines_open.exists(line_key(requests[0].page, requests[0].line))) begin
        line_wait_cycles++;
      end
      else if (raw.size() == 0 && credits > 0 && requests.size() > 0) begin
        request = requests.pop_front();
        line_count(lines_queued, line_key(request.page, request.line), -1);
        line_count(lines_open, line_key(request.page, request.line), 1);
        data = request_flit(request.op, request.core, request.page, request.line, request.txn, 1'b0, '0);
        credits--;
        requests_sent++;
        if (first_request_cycle < 0) begin
          first_request_cycle = cycle;
        end
        valid = 1'b1;
      end

      if (!data[REQ_CMP_VALID_BIT]) begin
        pick = -1;
        foreach (completions[i]) begin
          if (completions[i].due <= cycle && (pick < 0 || completions[i].due < completions[pick].due)) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          data[REQ_CMP_VALID_BIT] = 1'b1;
          data[REQ_CMP_TAG_LSB +: CMP_TAG_WIDTH] = completions[pick].ctag;
          completion_sent(completions[pick]);
          completions.delete(pick);
          valid = 1'b1;
        end
      end

      while (slot_free_at.size() > 0 && slot_free_at[0] <= cycle && !snoop_stall) begin
        void'(slot_free_at.pop_front());
        snoop_pulses_due++;
      end
      if (credit_seen && (snoop_initial > 0 || snoop_pulses_due > 0 || extra_pulses > 0)) begin
        snoop_credit = 1'b1;
        snoop_pulses++;
        if (snoop_initial > 0) begin
          snoop_initial--;
        end
        else if (snoop_pulses_due > 0) begin
          snoop_pulses_due--;
        end
        else begin
          extra_pulses--;
        end
        block_view = block_view + 1 > SNOOP_CREDIT_MAX ? SNOOP_CREDIT_MAX : block_view + 1;
      end
    endfunction

    function void observe_snoop(longint cycle, logic snoop_valid, logic [79:0] snoop_data);
      completion_t completion;
      int delay;

      if (!snoop_valid) begin
        return;
      end
      block_view--;
      if (block_view < 0) begin
        bench_fail($sformatf("snoop port %0d sent a flit without a credit in hand", port));
        block_view = 0;
      end
      slot_free_at.push_back(cycle + snoop_hold_cycles);
      delay = delay_min == delay_max ? delay_min : random_range(delay_min, delay_max);
      completion.ctag = snoop_data[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH];
      completion.flush = snoop_data[SNP_KIND_BIT];
      completion.line = line_key(snoop_data[SNP_PAGE_LSB +: PAGE_WIDTH], snoop_data[SNP_LINE_LSB +: LINE_WIDTH]);
      completion.due = cycle + delay;
      if ((completion.flush && hold_flushes) || (!completion.flush && hold_decisions)) begin
        held.push_back(completion);
      end
      else begin
        completions.push_back(completion);
      end
    endfunction

    function void observe_credit(longint cycle, logic credit);
      if (!credit) begin
        return;
      end
      credits++;
      if (credits > PORT_FIFO_DEPTH) begin
        bench_fail($sformatf("request port %0d: the block gave %0d credits for an %0d-entry FIFO",
                             port, credits, PORT_FIFO_DEPTH));
      end
      if (!credit_seen) begin
        credit_seen = 1'b1;
        first_credit_cycle = cycle;
        snoop_initial = snoop_depth;
      end
    endfunction

  endclass

endpackage

`timescale 1ns/1ps

module sf_top_tb;

  import sf_pkg::*;
  import sf_bench_pkg::*;

  localparam logic [3:0] RING_NODE = 4'd6;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real MESH_RESET_NS = 32.0;
  localparam real RING_RESET_NS = 30.0;
  localparam int FIRST_CREDIT_CYCLES = 280;
  localparam int NOISE_CYCLES = 200;

  localparam int RING_OK = 0;
  localparam int RING_ERROR = 1;
  localparam int RING_LOST = 2;
  localparam int RING_DROPPED = 3;

  logic clk_mesh = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_mesh_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic req_valid [PORTS];
  logic [FLIT_WIDTH-1:0] req_data [PORTS];
  logic req_credit [PORTS];
  logic snp_valid [PORTS];
  logic [FLIT_WIDTH-1:0] snp_data [PORTS];
  logic snp_credit [PORTS];

  logic ring_in_valid = 1'b0;
  logic [RING_WIDTH-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_WIDTH-1:0] ring_out_data;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_data[p] = '0;
      snp_credit[p] = 1'b0;
    end
  end

  sf_top dut (
    .clk_mesh       (clk_mesh),
    .clk_ring       (clk_ring),
    .rst_mesh_n     (rst_mesh_n),
    .rst_ring_n     (rst_ring_n),
    .req0_valid     (req_valid[0]),
    .req0_data      (req_data[0]),
    .req0_credit    (req_credit[0]),
    .req1_valid     (req_valid[1]),
    .req1_data      (req_data[1]),
    .req1_credit    (req_credit[1]),
    .req2_valid     (req_valid[2]),
    .req2_data      (req_data[2]),
    .req2_credit    (req_credit[2]),
    .req3_valid     (req_valid[3]),
    .req3_data      (req_data[3]),
    .req3_credit    (req_credit[3]),
    .snp0_valid     (snp_valid[0]),
    .snp0_data      (snp_data[0]),
    .snp0_credit    (snp_credit[0]),
    .snp1_valid     (snp_valid[1]),
    .snp1_data      (snp_data[1]),
    .snp1_credit    (snp_credit[1]),
    .snp2_valid     (snp_valid[2]),
    .snp2_data      (snp_data[2]),
    .snp2_credit    (snp_credit[2]),
    .snp3_valid     (snp_valid[3]),
    .snp3_data      (snp_data[3]),
    .snp3_credit    (snp_credit[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (RING_NODE),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // clocks
  real mesh_period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", mesh_period_ns));
    forever begin
      #(mesh_period_ns / 2.0) clk_mesh = ~clk_mesh;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
    end
  end

  sf_scoreboard scoreboard = new();
  sf_mesh_stop stops [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      stops[p] = new(p);
    end
  end

  // mesh ports are sampled at the falling edge and driven for the next rising edge
  longint cycle;
  int mesh_reset_edges = 0;
  bit mesh_in_reset = 1'b1;
  bit noise_enable;
  realtime mesh_rise_time;
  longint mesh_release_cycle;
  bit first_credit_late [PORTS];

  always @(posedge clk_mesh) begin
    mesh_reset_edges = rst_mesh_n ? 0 : mesh_reset_edges + 1;
  end

  always @(posedge rst_mesh_n) begin
    mesh_rise_time = $realtime;
  end

  function automatic void drive_idle_or_noise();
    logic [79:0] flit;
    for (int p = 0; p < PORTS; p++) begin
      if (noise_enable) begin
        flit = {random_word(), random_word(), random_word()};
        if (random_below(2) == 1) begin
          flit[REQ_OPCODE_LSB +: OPCODE_WIDTH] = 4'(random_range(1, 2));
        end
        req_valid[p] = random_below(2) == 1;
        req_data[p] = flit;
        snp_credit[p] = random_below(2) == 1;
      end
      else begin
        req_valid[p] = 1'b0;
        req_data[p] = '0;
        snp_credit[p] = 1'b0;
      end
    end
  endfunction

  always @(negedge clk_mesh) begin
    logic valid;
    logic [79:0] data;
    logic credit;
    bit expect_decision;
    longint since;

    cycle++;
    now_cycle = cycle;

    if (!rst_mesh_n || mesh_reset_edges > 0) begin
      if (!mesh_in_reset) begin
        mesh_in_reset = 1'b1;
        scoreboard.reset();
        for (int p = 0; p < PORTS; p++) begin
          stops[p].reset(cycle);
        end
      end
      if (mesh_reset_edges >= 3) begin
        for (int p = 0; p < PORTS; p++) begin
          if (req_credit[p]) begin
            bench_fail($sformatf("request port %0d returned a credit during rst_mesh_n", p));
          end
          if (snp_valid[p]) begin
            bench_fail($sformatf("snoop port %0d sent a flit during rst_mesh_n", p));
          end
        end
      end
      drive_idle_or_noise();
    end
    else begin
      if (mesh_in_reset) begin
        mesh_in_reset = 1'b0;
        mesh_release_cycle = cycle;
        for (int p = 0; p < PORTS; p++) begin
          first_credit_late[p] = 1'b0;
        end
      end
      since = cycle - mesh_release_cycle;

      if (since < NOISE_CYCLES) begin
        for (int p = 0; p < PORTS; p++) begin
          if (req_credit[p]) begin
            bench_fail($sformatf("request port %0d gave a credit %0d cycles after reset, before the RAM clear could end", p, since));
          end
          if (snp_valid[p]) begin
            bench_fail($sformatf("snoop port %0d sent a flit before the first request credit", p));
          end
        end
        drive_idle_or_noise();
      end
      else begin
        for (int p = 0; p < PORTS; p++) begin
          if (!stops[p].credit_seen && !first_credit_late[p]
              && ($realtime - mesh_rise_time) > (FIRST_CREDIT_CYCLES + 1) * mesh_period_ns) begin
            first_credit_late[p] = 1'b1;
            bench_fail($sformatf("request port %0d: no credit within %0d cycles of rst_mesh_n rising", p, FIRST_CREDIT_CYCLES));
          end
        end

        // decisions and flushes of this cycle
        for (int p = 0; p < PORTS; p++) begin
          if (snp_valid[p]) begin
            scoreboard.snoop(p, snp_data[p], cycle);
          end
          stops[p].observe_snoop(cycle, snp_valid[p], snp_data[p]);
        end

        // flits of this cycle
        for (int p = 0; p < PORTS; p++) begin
          stops[p].drive(cycle, valid, data, credit, expect_decision);
          req_valid[p] = valid;
          req_data[p] = data;
          snp_credit[p] = credit;
          if (valid) begin
            scoreboard.sent(p, data, cycle, expect_decision);
          end
        end

        // credits of this cycle, used from the next one
        for (int p = 0; p < PORTS; p++) begin
          stops[p].observe_credit(cycle, req_credit[p]);
        end
      end
    end

    if (failures > fail_limit) begin
      $display("too many failures, stopping");
      finish_run();
    end
  end

  // the ring flit driven in one cycle is taken at the next rising edge
  typedef struct {
    logic valid;
    logic [RING_WIDTH-1:0] data;
    int id;
  } ring_slot_t;

  typedef struct {
    logic [RING_WIDTH-1:0] flit;
    int id;
  } ring_open_t;

  longint ring_cycle;
  int ring_edges_since_release;
  int ring_reset_edges = 1;
  bit ring_accept_edge;
  ring_slot_t ring_previous = '{valid: 1'b0, data: '0, id: -1};
  ring_open_t ring_open [$];
  logic [RING_WIDTH-1:0] ring_tx_flit [$];
  int ring_tx_id [$];
  int ring_status [int];
  logic [31:0] ring_read_data [int];
  int ring_next_id;
  bit ring_background;
  bit ring_trace = $test$plusargs("ring_trace");
  int ring_forwarded;
  int ring_busy_responses;
  bit ring_own_slot [int];
  realtime ring_edge_time;
  realtime ring_take_time [int];
  realtime ring_response_time [int];

  always @(posedge clk_ring) begin
    ring_edge_time = $realtime;
    if (!rst_ring_n) begin
      ring_edges_since_release = 0;
      ring_reset_edges++;
    end
    else begin
      ring_edges_since_release++;
      ring_reset_edges = 0;
    end
    ring_accept_edge = rst_ring_n && ring_edges_since_release >= 3;
  end

  function automatic logic [RING_WIDTH-1:0] ring_flit(logic write, logic [15:0] address, logic [31:0] data, logic [3:0] node);
    logic [RING_WIDTH-1:0] flit;
    flit = '0;
    flit[RING_DATA_LSB +: 32] = data;
    flit[RING_ADDRESS_LSB +: 16] = address;
    flit[RING_NODE_LSB +: 4] = node;
    flit[RING_WRITE_BIT] = write;
    return flit;
  endfunction

  function automatic logic [RING_WIDTH-1:0] background_flit();
    logic [RING_WIDTH-1:0] flit;
    logic [3:0] node;
    node = 4'(random_below(16));
    flit = {random_word(), random_word()};
    flit[63:55] = '0;
    if (node == RING_NODE) begin
      flit[RING_RESPONSE_BIT] = 1'b1;
    end
    flit[RING_NODE_LSB +: 4] = node;
    return flit;
  endfunction

  function automatic void ring_response(logic [RING_WIDTH-1:0] flit);
    int found;
    found = -1;
    if (!flit[RING_RESPONSE_BIT] || flit[RING_NODE_LSB +: 4] != RING_NODE) begin
      bench_fail($sformatf("ring_out carried %h in a slot that held no flit to forward", flit));
      return;
    end
    foreach (ring_open[i]) begin
      if (found < 0 && ring_open[i].flit[52:32] == flit[52:32]) begin
        found = i;
      end
    end
    if (found < 0) begin
      bench_fail($sformatf("ring response %h matches no access in progress", flit));
      return;
    end
    ring_response_to(flit, found);
  endfunction

  function automatic void ring_response_to(logic [RING_WIDTH-1:0] flit, int found);
    ring_open_t access;
    access = ring_open[found];
    ring_open.delete(found);
    if (flit[63:55] != 0) begin
      bench_fail($sformatf("ring response %h has reserved bits set", flit));
    end
    if (!flit[RING_ERROR_BIT] && flit[RING_WRITE_BIT] && flit[31:0] != 0) begin
      bench_fail($sformatf("ring write response %h carries data", flit));
    end
    if (flit[RING_ERROR_BIT] && flit[31:0] != 0) begin
      bench_fail($sformatf("ring error response %h carries data", flit));
    end
    if (access.id >= 0) begin
      ring_status[access.id] = flit[RING_ERROR_BIT] ? RING_ERROR : RING_OK;
      ring_read_data[access.id] = flit[31:0];
      ring_response_time[access.id] = ring_edge_time;
    end
  endfunction

  always @(negedge clk_ring) begin
    ring_slot_t previous;
    bit own_request;
    bit busy;

    ring_cycle++;
    previous = ring_previous;
    if (ring_trace && (previous.valid || ring_out_valid)) begin
      $display("ring %0d: in %b %h out %b %h accept %b", ring_cycle, previous.valid, previous.data,
               ring_out_valid, ring_out_data, ring_accept_edge);
    end

    if (!rst_ring_n || ring_reset_edges > 0) begin
      if (ring_reset_edges >= 2 && ring_out_valid) begin
        bench_fail("ring_out_valid high during rst_ring_n");
      end
      foreach (ring_open[i]) begin
        if (ring_open[i].id >= 0) begin
          ring_status[ring_open[i].id] = RING_DROPPED;
        end
      end
      ring_open.delete();
      if (previous.valid && previous.id >= 0) begin
        ring_status[previous.id] = RING_LOST;
      end
    end
    else begin
      own_request = previous.valid && !previous.data[RING_RESPONSE_BIT] && previous.data[RING_NODE_LSB +: 4] == RING_NODE;
      if (previous.valid && !ring_accept_edge) begin
        if (previous.id >= 0) begin
          ring_status[previous.id] = RING_LOST;
        end
        if (ring_out_valid && ring_out_data == previous.data) begin
          bench_fail($sformatf("ring flit %h offered before the third edge after rst_ring_n was forwarded", previous.data));
        end
        else if (ring_out_valid) begin
          ring_response(ring_out_data);
        end
      end
      else if (previous.valid && !own_request) begin
        if (!ring_out_valid || ring_out_data != previous.data) begin
          bench_fail($sformatf("ring flit %h for node %0d was not forwarded one cycle later (ring_out %b %h)",
                               previous.data, previous.data[RING_NODE_LSB +: 4], ring_out_valid, ring_out_data));
        end
        ring_forwarded++;
      end
      else begin
        // an answer in the request's own slot is either busy or an access that ends at once
        busy = 1'b0;
        if (own_request) begin
          busy = ring_out_valid
                 && ring_out_data[RING_RESPONSE_BIT]
                 && ring_out_data[52:32] == previous.data[52:32];
          if (busy && ring_open.size() > 0) begin
            ring_busy_responses++;
          end
        end
        if (own_request) begin
          ring_open.push_back('{flit: previous.data, id: previous.id});
          if (previous.id >= 0) begin
            ring_take_time[previous.id] = ring_edge_time;
          end
        end
        if (busy) begin
          if (previous.id >= 0) begin
            ring_own_slot[previous.id] = 1'b1;
          end
          ring_response_to(ring_out_data, ring_open.size() - 1);
        end
        else if (ring_out_valid) begin
          ring_response(ring_out_data);
        end
      end
    end

    if (ring_tx_flit.size() > 0) begin
      ring_previous = '{valid: 1'b1, data: ring_tx_flit.pop_front(), id: ring_tx_id.pop_front()};
    end
    else if (ring_background && random_below(2) == 1) begin
      ring_previous = '{valid: 1'b1, data: background_flit(), id: -1};
    end
    else begin
      ring_previous = '{valid: 1'b0, data: '0, id: -1};
    end
    ring_in_valid = ring_previous.valid;
    ring_in_data = ring_previous.data;
  end

  task automatic ring_send(logic [RING_WIDTH-1:0] flit, output int id);
    id = ring_next_id++;
    ring_tx_flit.push_back(flit);
    ring_tx_id.push_back(id);
  endtask

  task automatic ring_wait(int id, output logic [31:0] read_data, output int status);
    int waited;
    waited = 0;
    while (!ring_status.exists(id)) begin
      @(negedge clk_ring);
      waited++;
      if (waited > 400) begin
        bench_fail($sformatf("ring access %0d got no response in 400 ring cycles", id));
        status = RING_LOST;
        read_data = '0;
        return;
      end
    end
    status = ring_status[id];
    read_data = ring_read_data.exists(id) ? ring_read_data[id] : '0;
  endtask

  task automatic ring_access(logic write, logic [15:0] address, logic [31:0] data,
                             output logic [31:0] read_data, output int status);
    int id;
    ring_send(ring_flit(write, address, write ? data : 32'd0, RING_NODE), id);
    ring_wait(id, read_data, status);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    int status;
    ring_access(1'b0, address, '0, data, status);
    if (status != RING_OK) begin
      bench_fail($sformatf("ring read of %h answered with status %0d", address, status));
    end
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    int status;
    ring_access(1'b1, address, data, unused, status);
    if (status != RING_OK) begin
      bench_fail($sformatf("ring write of %h answered with status %0d", address, status));
    end
  endtask

  task automatic register_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      bench_fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic expect_ring_error(logic write, logic [15:0] address, string what);
    logic [31:0] data;
    int status;
    int id;
    ring_send(ring_flit(write, address, write ? 32'h1234_5678 : 32'd0, RING_NODE), id);
    ring_wait(id, data, status);
    if (status != RING_ERROR) begin
      bench_fail($sformatf("%s: access to %h answered with status %0d, expected the error bit", what, address, status));
    end
    else if (!ring_own_slot.exists(id)) begin
      bench_fail($sformatf("%s: error response to %h did not come in the request's own slot", what, address));
    end
  endtask

  function automatic logic [15:0] counter_address(int bank, int number);
    return REG_COUNTER_BASE + 16'(32 * bank + 4 * number);
  endfunction

  // run control
  string test_name;
  int unsigned seed;

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    end
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_mesh);
  endtask

  task automatic wait_credits();
    longint start;
    start = cycle;
    while (1) begin
      bit ready;
      ready = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        if (!stops[p].credit_seen || stops[p].snoop_initial != 0) begin
          ready = 1'b0;
        end
      end
      if (ready && !mesh_in_reset) begin
        break;
      end
      if (cycle - start > 2000) begin
        for (int p = 0; p < PORTS; p++) begin
          $display("port %0d: %0d credits, first credit in cycle %0d, %0d initial snoop credits left",
                   p, stops[p].credits, stops[p].first_credit_cycle, stops[p].snoop_initial);
        end
        bench_fail("the block did not give its request credits after reset");
        finish_run();
      end
      @(negedge clk_mesh);
    end
  endtask

  task automatic power_up();
    noise_enable = 1'b0;
    rst_mesh_n = 1'b0;
    rst_ring_n = 1'b0;
    #40;
    rst_ring_n = 1'b1;
    rst_mesh_n = 1'b1;
    wait_credits();
  endtask

  task automatic mesh_reset(real length_ns);
    rst_mesh_n = 1'b0;
    #(length_ns);
    rst_mesh_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  function automatic int held_completions();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      count += stops[p].held.size();
    end
    return count;
  endfunction

  task automatic wait_quiet(int limit, string what);
    longint start;
    bit quiet;
    start = cycle;
    while (1) begin
      quiet = scoreboard.outstanding() == 0;
      for (int p = 0; p < PORTS; p++) begin
        quiet = quiet && stops[p].idle() && stops[p].credits == PORT_FIFO_DEPTH;
      end
      if (quiet) begin
        break;
      end
      if (cycle - start > limit) begin
        bench_fail($sformatf("%s: the block did not drain in %0d cycles (%0d items outstanding)",
                             what, limit, scoreboard.outstanding()));
        scoreboard.check_drained();
        finish_run();
      end
      @(negedge clk_mesh);
    end
  endtask

  // a line is picked that has no request open, as the home agent would send another line meanwhile
  function automatic logic [9:0] issue(int port, logic [3:0] op, logic [6:0] core, logic [32:0] page);
    logic [5:0] line;
    line = 6'(random_below(64));
    for (int i = 0; i < 64 && !sf_mesh_stop::line_free(page, line); i++) begin
      line = 6'(random_below(64));
    end
    return stops[port].push(op, core, page, line);
  endfunction

  task automatic wait_decision(int port, logic [9:0] txn, output seen_t seen);
    int key;
    longint start;
    key = {20'd0, port[1:0], txn};
    start = cycle;
    while (!scoreboard.decided.exists(key)) begin
      if (cycle - start > 3000) begin
        bench_fail($sformatf("port %0d txn %0d: no decision in 3000 cycles", port, txn));
        finish_run();
      end
      @(negedge clk_mesh);
    end
    seen = scoreboard.decided[key];
  endtask

  task automatic expect_decision(int port, logic [3:0] op, logic [6:0] core, logic [32:0] page,
                                 logic [1:0] code, logic [6:0] owner, string what, output seen_t seen);
    logic [9:0] txn;
    txn = issue(port, op, core, page);
    wait_decision(port, txn, seen);
    if (seen.flit[SNP_CODE_LSB +: 2] != code || seen.flit[SNP_OWNER_LSB +: CORE_WIDTH] != owner) begin
      bench_fail($sformatf("%s: %s owner %0d, expected %s owner %0d", what,
                           decision_name(1'b0, seen.flit[SNP_CODE_LSB +: 2]), seen.flit[SNP_OWNER_LSB +: CORE_WIDTH],
                           decision_name(1'b0, code), owner));
    end
  endtask

  function automatic int flush_index(logic [32:0] page, int from);
    for (int i = from; i < scoreboard.flushes_sent.size(); i++) begin
      if (scoreboard.flushes_sent[i].flit[SNP_PAGE_LSB +: PAGE_WIDTH] == page) begin
        return i;
      end
    end
    return -1;
  endfunction

  task automatic wait_flush(logic [32:0] page, int from, output seen_t seen);
    longint start;
    int index;
    start = cycle;
    index = flush_index(page, from);
    while (index < 0) begin
      if (cycle - start > 3000) begin
        bench_fail($sformatf("no flush of page %h in 3000 cycles", page));
        finish_run();
      end
      @(negedge clk_mesh);
      index = flush_index(page, from);
    end
    seen = scoreboard.flushes_sent[index];
  endtask

  task automatic expect_flush(logic [32:0] page, int from, logic [1:0] code, logic [6:0] owner, string what);
    seen_t seen;
    wait_flush(page, from, seen);
    if (seen.flit[SNP_CODE_LSB +: 2] != code || seen.flit[SNP_OWNER_LSB +: CORE_WIDTH] != owner) begin
      bench_fail($sformatf("%s: %s owner %0d, expected %s owner %0d", what,
                           decision_name(1'b1, seen.flit[SNP_CODE_LSB +: 2]), seen.flit[SNP_OWNER_LSB +: CORE_WIDTH],
                           decision_name(1'b1, code), owner));
    end
  endtask

  function automatic logic [6:0] port_core(int port, int number);
    return 7'(CORES_PER_PORT * port + number);
  endfunction

  function automatic logic [32:0] random_page();
    return {random_word(), random_word()};
  endfunction

  function automatic logic [32:0] page_in(int bank, int set_number);
    return make_page(bank[2:0], set_number[7:0], 22'(random_word()));
  endfunction

  function automatic logic [3:0] random_op(int write_percent);
    return random_below(100) < write_percent ? OPCODE_WRITE : OPCODE_READ;
  endfunction

  // random traffic from a page pool and a few cores per port
  logic [32:0] pool [$];
  bit traffic_running = 1'b1;

  task automatic random_traffic(int requests, int cores_per_port, int write_percent, int avoid_bank);
    int issued;
    logic [32:0] page;
    issued = 0;
    while (issued < requests && traffic_running) begin
      for (int p = 0; p < PORTS; p++) begin
        if (stops[p].requests.size() < 2 && issued < requests && random_below(4) != 0) begin
          page = pool[random_below(pool.size())];
          if (avoid_bank < 0 || page_bank(page) != avoid_bank) begin
            void'(issue(p, random_op(write_percent), port_core(p, random_below(cores_per_port)), page));
            issued++;
          end
        end
      end
      @(negedge clk_mesh);
    end
  endtask

  task automatic build_pool(int spread, int crowded_sets, int pages_per_crowded_set);
    int bank;
    int set_number;
    pool.delete();
    for (int i = 0; i < spread; i++) begin
      pool.push_back(random_page());
    end
    for (int s = 0; s < crowded_sets; s++) begin
      bank = random_below(BANKS);
      set_number = random_below(SETS);
      for (int i = 0; i < pages_per_crowded_set; i++) begin
        pool.push_back(page_in(bank, set_number));
      end
    end
  endtask

  task automatic set_completion_delay(int low, int high);
    for (int p = 0; p < PORTS; p++) begin
      stops[p].delay_min = low;
      stops[p].delay_max = high;
    end
  endtask

  task automatic check_counters(string what, bit check_hold, int bank_with_hold, int hold_floor);
    logic [31:0] data;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < EVENT_HOLD; k++) begin
        register_read(counter_address(b, k), data);
        if (data != 32'(scoreboard.counters[b][k])) begin
          bench_fail($sformatf("%s: bank %0d counter %0d reads %0d, the bench counted %0d",
                               what, b, k, data, scoreboard.counters[b][k]));
        end
      end
      if (check_hold && b == bank_with_hold) begin
        register_read(counter_address(b, EVENT_HOLD), data);
        if (data < 32'(hold_floor)) begin
          bench_fail($sformatf("%s: bank %0d hold counter reads %0d after a hold of at least %0d cycles",
                               what, b, data, hold_floor));
        end
      end
    end
  endtask

  `include "sf_top_tb_tests.svh"

  initial begin
    int limit_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    limit_us = 200;
    fork
      begin
        #(limit_us * 1000.0);
        bench_fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "states": test_states();
      "victims": test_victims();
      "credits": test_credits();
      "errors": test_errors();
      "ring": test_ring();
      "reset_mesh": test_reset_mesh();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "random": test_random();
      "vectors": test_vectors();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    scoreboard.check_drained();
    finish_run();
  end

endmodule

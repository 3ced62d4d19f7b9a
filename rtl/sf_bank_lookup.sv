module sf_bank_lookup
  import sf_pkg::*;
#(
  parameter int PENDING_DEPTH = 40
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          scan_enable,
  input  logic                          advance,
  input  logic                          request_valid,
  input  logic                          admit,
  input  logic [BANK_REQ_WIDTH-1:0]     request,
  input  logic [ENTRY_BITS-1:0]         allocated_entry,
  input  logic [PENDING_DEPTH-1:0]      set_vector,
  input  logic [PENDING_DEPTH-1:0]      free_vector,
  input  logic [WAYS*ENTRY_WIDTH-1:0]   tag_read_data,
  input  logic [63:0]                   lru_read_data,
  output logic                          read_valid,
  output logic [SET_BITS-1:0]           read_set,
  output logic                          compare_valid,
  output logic [SET_BITS-1:0]           compare_set,
  output logic                          result_valid,
  output logic [SET_BITS-1:0]           result_set,
  output logic                          result_tag_write,
  output logic [1:0]                    result_word,
  output logic                          result_upper,
  output logic [63:0]                   result_write_data,
  output logic                          result_lru_write,
  output logic [WAYS-2:0]               result_lru,
  output logic                          result_flush,
  output logic                          result_parity,
  output logic [BANK_DEC_WIDTH-1:0]     result_decision,
  output logic [58:0]                   result_flush_record,
  output logic [PENDING_DEPTH-1:0]      result_wait
);

  // b2 registers
  logic [BANK_REQ_WIDTH-1:0] read_request;
  logic [ENTRY_BITS-1:0]     read_entry;
  logic [PENDING_DEPTH-1:0]  read_vector;
  logic                      read_clock;

  sf_clock_gate u_read_gate (
    .clock(clock),
    .enable(advance && request_valid),
    .test_enable(scan_enable),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_request <= request;
    read_entry <= allocated_entry;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= admit;
    end
  end

  // A flush waits for the request entries of its set that were in the table
  // when its request was admitted. That covers every earlier request for the
  // flushed page, the victim's included, without a second page match in B4.
  always_ff @(posedge clock) begin
    if (advance) begin
      read_vector <= set_vector & ~free_vector;
    end else begin
      read_vector <= read_vector & ~free_vector;
    end
  end

  assign read_set = read_request[BANK_REQ_SET_LSB +: SET_BITS];

  // lru field and victim
  logic [WAYS-2:0] read_lru;

  assign read_lru = lru_read_data[16*read_set[1:0] +: WAYS-1];

  // b3 registers
  logic [BANK_REQ_WIDTH-1:0]    compare_request;
  logic [ENTRY_BITS-1:0]        compare_entry;
  logic [PENDING_DEPTH-1:0]     compare_vector;
  logic [WAYS*ENTRY_WIDTH-1:0]  compare_ways;
  logic [WAYS-2:0]              compare_lru;
  logic [2:0]                   compare_victim;
  logic                         compare_clock;

  sf_clock_gate u_compare_gate (
    .clock(clock),
    .enable(advance && read_valid),
    .test_enable(scan_enable),
    .gated_clock(compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_request <= read_request;
    compare_entry <= read_entry;
    compare_ways <= tag_read_data;
    compare_lru <= read_lru;
    compare_victim <= victim_of(read_lru);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else if (advance) begin
      compare_valid <= read_valid;
    end
  end

  assign compare_set = compare_request[BANK_REQ_SET_LSB +: SET_BITS];

  // b3 request fields
  logic [TAG_BITS-1:0]   tag;
  logic [CORE_WIDTH-1:0] core;
  logic                  write;

  assign tag = compare_request[BANK_REQ_TAG_LSB +: TAG_BITS];
  assign core = compare_request[BANK_REQ_CORE_LSB +: CORE_WIDTH];
  assign write = compare_request[BANK_REQ_WRITE_BIT];

  // way status
  logic [WAYS-1:0]         bad;
  logic [WAYS-1:0]         hit;
  logic [WAYS-1:0]         empty;
  logic [ENTRY_WIDTH-1:0]  way_entry [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [1:0] state;

    assign way_entry[w] = compare_ways[w*ENTRY_WIDTH +: ENTRY_WIDTH];
    assign state = way_entry[w][ENTRY_STATE_LSB +: 2];
    assign bad[w] = ^way_entry[w];
    assign hit[w] = !bad[w] && state != STATE_INVALID && way_entry[w][ENTRY_TAG_LSB +: TAG_BITS] == tag;
    assign empty[w] = !bad[w] && state == STATE_INVALID;
  end

  // hit way
  logic                   any_hit;
  logic [2:0]             hit_way;
  logic [ENTRY_WIDTH-1:0] hit_entry;

  always_comb begin
    hit_way = '0;
    hit_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (hit[w]) begin
        hit_way = hit_way | 3'(w);
        hit_entry = hit_entry | way_entry[w];
      end
    end
  end

  assign any_hit = hit != '0;

  // first empty way
  logic       any_empty;
  logic [2:0] empty_way;

  always_comb begin
    empty_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (empty[w]) begin
        empty_way = 3'(w);
      end
    end
  end

  assign any_empty = empty != '0;

  // decision and next state
  logic [1:0]             hit_state;
  logic [CORE_WIDTH-1:0]  hit_owner;
  logic [TAG_BITS-1:0]    victim_tag;
  logic [1:0]             victim_state;
  logic [CORE_WIDTH-1:0]  victim_owner;
  logic                   any_bad;

  assign hit_state = hit_entry[ENTRY_STATE_LSB +: 2];
  assign hit_owner = hit_entry[ENTRY_OWNER_LSB +: CORE_WIDTH];
  assign victim_tag = way_entry[compare_victim][ENTRY_TAG_LSB +: TAG_BITS];
  assign victim_state = way_entry[compare_victim][ENTRY_STATE_LSB +: 2];
  assign victim_owner = way_entry[compare_victim][ENTRY_OWNER_LSB +: CORE_WIDTH];
  assign any_bad = bad != '0;

  logic [1:0]             code;
  logic [CORE_WIDTH-1:0]  decision_owner;
  logic                   tag_write;
  logic                   lru_write;
  logic [2:0]             way;
  logic [1:0]             next_state;
  logic [CORE_WIDTH-1:0]  next_owner;
  logic                   flush;
  logic                   flush_owner_only;
  logic [TAG_BITS-1:0]    flush_tag;
  logic [CORE_WIDTH-1:0]  flush_owner;
  logic                   downgrade;

  always_comb begin
    code = DECISION_SUPPRESS;
    decision_owner = '0;
    tag_write = 1'b0;
    lru_write = 1'b1;
    way = hit_way;
    next_state = hit_state;
    next_owner = hit_owner;
    flush = 1'b0;
    flush_owner_only = 1'b0;
    flush_tag = tag;
    flush_owner = '0;
    downgrade = 1'b0;

    if (any_hit) begin
      case (hit_state)
        STATE_PRIVATE: begin
          if (hit_owner != core) begin
            code = DECISION_OWNER;
            decision_owner = hit_owner;
            tag_write = 1'b1;
            next_state = write ? STATE_SHARED : STATE_READ_SHARED;
            flush = 1'b1;
            flush_owner_only = 1'b1;
            flush_owner = hit_owner;
            downgrade = 1'b1;
          end
        end
        STATE_READ_SHARED: begin
          if (write) begin
            code = DECISION_BROADCAST;
            tag_write = 1'b1;
            next_state = STATE_SHARED;
            flush = 1'b1;
            downgrade = 1'b1;
          end else begin
            code = DECISION_SUPPRESS_SHARED;
          end
        end
        default: begin
          code = DECISION_BROADCAST;
        end
      endcase
    end else if (any_bad) begin
      code = DECISION_BROADCAST;
      lru_write = 1'b0;
    end else begin
      tag_write = 1'b1;
      way = any_empty ? empty_way : compare_victim;
      next_state = STATE_PRIVATE;
      next_owner = core;
      if (!any_empty) begin
        flush = 1'b1;
        flush_tag = victim_tag;
        if (victim_state == STATE_PRIVATE) begin
          flush_owner_only = 1'b1;
          flush_owner = victim_owner;
        end
      end
    end
  end

  // write-back word
  logic [ENTRY_WIDTH-2:0] new_fields;
  logic [ENTRY_WIDTH-1:0] new_entry;
  logic [ENTRY_WIDTH-1:0] other_entry;

  assign new_fields = {next_owner, next_state, tag};
  assign new_entry = {^new_fields, new_fields};
  assign other_entry = way_entry[{way[2:1], !way[0]}];

  // own entry joins the wait when the flush is for the request's own page
  logic [PENDING_DEPTH-1:0] own;

  assign own = PENDING_DEPTH'(downgrade) << compare_entry;

  // b4 registers
  logic result_clock;

  sf_clock_gate u_result_gate (
    .clock(clock),
    .enable(advance && compare_valid),
    .test_enable(scan_enable),
    .gated_clock(result_clock)
  );

  logic [BANK_REQ_WIDTH-1:0] result_request;
  logic [ENTRY_BITS-1:0]     result_entry;
  logic [1:0]                result_code;
  logic [CORE_WIDTH-1:0]     result_owner;
  logic                      result_flush_owner_only;
  logic [TAG_BITS-1:0]       result_flush_tag;
  logic [CORE_WIDTH-1:0]     result_flush_owner;

  always_ff @(posedge result_clock) begin
    result_request <= compare_request;
    result_entry <= compare_entry;
    result_code <= code;
    result_owner <= decision_owner;
    result_tag_write <= tag_write;
    result_word <= way[2:1];
    result_upper <= way[0];
    result_write_data <= way[0] ? {new_entry, other_entry} : {other_entry, new_entry};
    result_lru_write <= lru_write;
    result_lru <= touch(compare_lru, way);
    result_flush <= flush;
    result_flush_owner_only <= flush_owner_only;
    result_flush_tag <= flush_tag;
    result_flush_owner <= flush_owner;
    result_parity <= any_bad;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (advance) begin
      result_valid <= compare_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (advance) begin
      compare_vector <= read_vector & ~free_vector;
      result_wait <= (compare_vector | own) & ~free_vector;
    end else begin
      compare_vector <= compare_vector & ~free_vector;
      result_wait <= result_wait & ~free_vector;
    end
  end

  // b4 flit fields
  logic [CORE_WIDTH-1:0] result_core;
  logic                  result_write;
  logic [TXN_WIDTH-1:0]  result_txn;
  logic [TAG_BITS-1:0]   result_tag;
  logic [LINE_WIDTH-1:0] result_line;
  logic [PORT_BITS-1:0]  result_port;

  assign result_set = result_request[BANK_REQ_SET_LSB +: SET_BITS];
  assign result_core = result_request[BANK_REQ_CORE_LSB +: CORE_WIDTH];
  assign result_write = result_request[BANK_REQ_WRITE_BIT];
  assign result_txn = result_request[BANK_REQ_TXN_LSB +: TXN_WIDTH];
  assign result_tag = result_request[BANK_REQ_TAG_LSB +: TAG_BITS];
  assign result_line = result_request[BANK_REQ_LINE_LSB +: LINE_WIDTH];
  assign result_port = result_request[BANK_REQ_PORT_LSB +: PORT_BITS];

  assign result_decision = {result_port, result_entry, result_line, result_set, result_tag, result_owner,
                            result_txn, result_write, result_core, result_code, SNP_KIND_DECISION};

  // a flush flit's dec_data fields without kind, line and entry
  assign result_flush_record = {result_port, result_set, result_flush_tag, result_flush_owner, result_txn,
                                result_write, result_core,
                                result_flush_owner_only ? FLUSH_FROM_OWNER : FLUSH_FROM_ALL};

  // Tree pseudo-LRU over 8 ways. Node n has children 2n+1 (lower half) and
  // 2n+2 (upper half), and a bit of 0 points the victim search at the lower half.
  function automatic logic [2:0] victim_of(input logic [WAYS-2:0] bits);
    logic [2:0] result;
    result[2] = bits[0];
    result[1] = result[2] ? bits[2] : bits[1];
    result[0] = bits[3 + {result[2], result[1]}];
    return result;
  endfunction

  function automatic logic [WAYS-2:0] touch(input logic [WAYS-2:0] bits, input logic [2:0] target);
    logic [WAYS-2:0] result;
    result = bits;
    result[0] = !target[2];
    result[1 + target[2]] = !target[1];
    result[3 + target[2:1]] = !target[0];
    return result;
  endfunction

endmodule

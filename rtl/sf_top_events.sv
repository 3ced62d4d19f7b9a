module sf_top_events
  import sf_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,
  input  logic [BANKS-1:0][EVENTS-1:0]           bank_events,
  input  logic [PORTS-1:0][CMP_TAG_WIDTH-1:0]    lane_tag,
  input  logic [PORTS-1:0]                       fifo_overflow,
  input  logic [PORTS-1:0]                       snoop_overflow,
  input  logic [PORTS-1:0]                       reserved,
  input  logic [BANKS-1:0]                       inject_in,
  output logic [BANKS-1:0][COUNTERS-1:0]         counted,
  output logic [BANKS-1:0]                       parity_error,
  output logic                                   bad_completion,
  output logic [PORT_BITS-1:0]                   bad_port,
  output logic [CMP_TAG_WIDTH-1:0]               bad_tag,
  output logic [PORTS-1:0]                       credit_overflow,
  output logic [PORTS-1:0]                       reserved_opcode,
  output logic [BANKS-1:0]                       injected,
  output logic [BANKS-1:0]                       inject_out
);

  logic [COMPLETION_EVENT_DELAY:0][PORTS-1:0][CMP_TAG_WIDTH-1:0]  history_tag;
  logic [BANKS-1:0][EVENTS-1:0]         events_captured;
  logic [PORTS-1:0]                     overflow_captured;
  logic [PORTS-1:0]                     reserved_captured;
  logic [PORTS-1:0][CMP_TAG_WIDTH-1:0]  delayed_tag;
  logic [PORTS-1:0][BANK_BITS-1:0]      delayed_bank;
  logic [PORTS-1:0][BANKS-1:0]          bad_by_bank;
  logic [PORTS-1:0]                     bad_lane;
  logic [PORTS-1:0]                     lane_first;
  logic [PORT_BITS-1:0]                 pick_port;
  logic [CMP_TAG_WIDTH-1:0]             pick_tag;
  logic [BANKS-1:0][COUNTERS-1:0]       counted_next;
  logic [BANKS-1:0]                     parity_next;
  logic [BANKS-1:0]                     injected_next;

  // completion tags delayed to line up with the bank's bad-completion bits
  always_ff @(posedge clock) begin
    history_tag[0] <= lane_tag;
    for (int d = 1; d <= COMPLETION_EVENT_DELAY; d++) begin
      history_tag[d] <= history_tag[d-1];
    end
  end

  // first stage near the spine centre
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      events_captured <= '0;
      overflow_captured <= '0;
      reserved_captured <= '0;
      inject_out <= '0;
    end else begin
      events_captured <= bank_events;
      overflow_captured <= fifo_overflow;
      reserved_captured <= reserved;
      inject_out <= inject_in;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign parity_next[b] = events_captured[b][EVENT_PARITY];
    assign injected_next[b] = events_captured[b][EVENT_INJECTED];
    assign counted_next[b] = events_captured[b][COUNTERS-1:0];
  end

  // bad lanes, a lane's bit raised only by the bank its tag names
  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bad_by_bank[p][b] = events_captured[b][EVENT_BAD_COMPLETION_LSB + p];
    end

    assign delayed_tag[p] = history_tag[COMPLETION_EVENT_DELAY][p];
    assign delayed_bank[p] = delayed_tag[p][ENTRY_BITS +: BANK_BITS];
    assign bad_lane[p] = |bad_by_bank[p];
  end

  // lowest bank first, then lowest port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lane_first[p] = bad_lane[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q < p) begin
          lane_first[p] = lane_first[p] && !(bad_lane[q] && (delayed_bank[q] <= delayed_bank[p]));
        end else if (q > p) begin
          lane_first[p] = lane_first[p] && !(bad_lane[q] && (delayed_bank[q] < delayed_bank[p]));
        end
      end
    end
    pick_port = '0;
    pick_tag = '0;
    for (int p = 0; p < PORTS; p++) begin
      pick_port = pick_port | (PORT_BITS'(p) & {PORT_BITS{lane_first[p]}});
      pick_tag = pick_tag | (delayed_tag[p] & {CMP_TAG_WIDTH{lane_first[p]}});
    end
  end

  // second stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      counted <= '0;
      parity_error <= '0;
      bad_completion <= 1'b0;
      credit_overflow <= '0;
      reserved_opcode <= '0;
      injected <= '0;
    end else begin
      counted <= counted_next;
      parity_error <= parity_next;
      bad_completion <= |bad_lane;
      credit_overflow <= overflow_captured | snoop_overflow;
      reserved_opcode <= reserved_captured;
      injected <= injected_next;
    end
  end

  always_ff @(posedge clock) begin
    bad_port <= pick_port;
    bad_tag <= pick_tag;
  end

endmodule

module sf_top_decision_buffer
  import sf_pkg::*;
(
  input  logic                                     clock,
  input  logic                                     reset_n,
  input  logic                                     scan_en,
  input  logic                                     bank_ready,
  input  logic                                     decision_valid,
  input  logic [BANK_DEC_WIDTH-1:0]                decision_data,
  input  logic [PORTS-1:0]                         take,
  output logic [PORTS-1:0]                         offer,
  output logic [PORTS-1:0][BANK_DEC_PORT_LSB-1:0]  offer_fields,
  output logic                                     credit
);

  localparam int DEPTH = SPINE_DECISION_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [PORTS-1:0]                          incoming_port;
  logic [SET_BITS-1:0]                       incoming_set;
  logic [DEPTH-1:0]                          occupied;
  logic [DEPTH-1:0]                          occupied_next;
  logic [PORTS-1:0]                          slot_port [DEPTH];
  logic [BANK_DEC_PORT_LSB-1:0]              slot_fields [DEPTH];
  logic [DEPTH-1:0]                          older [DEPTH];
  logic [DEPTH-1:0]                          set_older [DEPTH];
  logic [DEPTH-1:0]                          ready;
  logic [DEPTH-1:0]                          candidate [PORTS];
  logic [DEPTH-1:0]                          pick [PORTS];
  logic [DEPTH-1:0]                          leave;
  logic [DEPTH-1:0]                          free_first;
  logic [DEPTH-1:0]                          write;
  logic [DEPTH-1:0]                          set_match;
  logic                                      empty;
  logic                                      bypass;
  logic                                      push;
  logic [COUNT_BITS-1:0]                     departures;
  logic [COUNT_BITS-1:0]                     owed;
  logic                                      credit_next;
  logic                                      started;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      incoming_port[p] = decision_valid && (decision_data[BANK_DEC_PORT_LSB +: PORT_BITS] == PORT_BITS'(p));
    end
  end

  assign incoming_set = decision_data[BANK_DEC_SET_LSB +: SET_BITS];

  // an entry is ready once no older entry of its set remains
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready[i] = occupied[i] && !(|(set_older[i] & occupied));
    end
  end

  // oldest ready entry for each port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        candidate[p][i] = ready[i] && slot_port[i][p];
      end
      for (int i = 0; i < DEPTH; i++) begin
        pick[p][i] = candidate[p][i] && !(|(older[i] & candidate[p]));
      end
    end
  end

  // offers, the incoming decision bypassing an empty buffer
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      offer[p] = empty ? incoming_port[p] : (|candidate[p]);
      offer_fields[p] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        offer_fields[p] = offer_fields[p] | (slot_fields[i] & {BANK_DEC_PORT_LSB{pick[p][i]}});
      end
      if (empty) begin
        offer_fields[p] = decision_data[BANK_DEC_PORT_LSB-1:0];
      end
    end
  end

  // departures and the slot for a new entry
  always_comb begin
    leave = '0;
    for (int p = 0; p < PORTS; p++) begin
      leave = leave | (pick[p] & {DEPTH{take[p]}});
    end
  end

  assign bypass = empty && (|(take & incoming_port));
  assign push = decision_valid && !bypass;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free_first[i] = !occupied[i];
      for (int j = 0; j < i; j++) begin
        free_first[i] = free_first[i] && occupied[j];
      end
      write[i] = push && free_first[i];
      set_match[i] = (slot_fields[i][BANK_DEC_SET_LSB +: SET_BITS] == incoming_set);
    end
  end

  assign occupied_next = (occupied & ~leave) | write;

  // empty is kept in its own flop because it steers every offer
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      occupied <= '0;
      empty <= 1'b1;
    end else begin
      occupied <= occupied_next;
      empty <= !(|occupied_next);
    end
  end

  // age and set order, a row written with its entry and a column cleared when its slot is reused
  always_ff @(posedge clock) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (write[i]) begin
          older[i][j] <= occupied[j];
          set_older[i][j] <= occupied[j] && set_match[j];
        end else if (write[j]) begin
          older[i][j] <= 1'b0;
          set_older[i][j] <= 1'b0;
        end
      end
    end
  end

  // slot storage
  // The first free slot takes the partition's decision outputs every cycle, and only a push marks it
  // occupied. The clock gates then see registers alone, because their clock runs well ahead of the
  // registers' and the partition's outputs arrive late in the cycle.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                          gated_clock;
    logic [PORTS-1:0]              port_held;
    logic [BANK_DEC_PORT_LSB-1:0]  fields_held;

    sf_clock_gate u_gate (
      .clock       (clock),
      .enable      (free_first[i]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      port_held <= incoming_port;
      fields_held <= decision_data[BANK_DEC_PORT_LSB-1:0];
    end

    assign slot_port[i] = port_held;
    assign slot_fields[i] = fields_held;
  end

  // decision credits, first sent once the bank has left its RAM clear
  always_comb begin
    departures = COUNT_BITS'(bypass);
    for (int i = 0; i < DEPTH; i++) begin
      departures = departures + COUNT_BITS'(leave[i]);
    end
  end

  // a departure returns its credit in the next cycle when none is owed
  assign credit_next = (owed != 0) || (|leave) || bypass;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      started <= 1'b0;
      owed <= '0;
      credit <= 1'b0;
    end else begin
      started <= started || bank_ready;
      if (bank_ready && !started) begin
        owed <= COUNT_BITS'(DEPTH);
      end else begin
        owed <= owed + departures - COUNT_BITS'(credit_next);
      end
      credit <= credit_next;
    end
  end

endmodule

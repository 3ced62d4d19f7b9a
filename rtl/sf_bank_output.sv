module sf_bank_output
  import sf_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset,
  input  logic                      scan_enable,
  input  logic                      dec_credit,
  input  logic                      staging_valid,
  input  logic [BANK_DEC_WIDTH-1:0] staging_item,
  input  logic                      decision_valid,
  input  logic [BANK_DEC_WIDTH-1:0] decision_item,
  output logic                      full,
  output logic                      staging_taken,
  output logic                      dec_valid,
  output logic [BANK_DEC_WIDTH-1:0] dec_data
);

  localparam int SLOT_BITS = $clog2(BANK_OUTPUT_DEPTH);

  logic [SLOT_BITS:0]          count;
  logic [SLOT_BITS-1:0]        head;
  logic [SLOT_BITS-1:0]        tail;
  logic [BANK_DEC_WIDTH-1:0]   slots [BANK_OUTPUT_DEPTH];
  logic [BANK_DEC_WIDTH-1:0]   incoming;
  logic                        incoming_valid;
  logic                        send;
  logic                        direct;
  logic                        enqueue;
  logic                        dequeue;

  // decision credits
  logic       credit_pulse;
  logic [2:0] credits;

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_pulse <= 1'b0;
      credits <= '0;
    end else begin
      credit_pulse <= dec_credit;
      credits <= credits + 3'(credit_pulse) - 3'(send);
    end
  end

  // A waiting flush goes ahead of B4, which holds while staging_valid is high.
  assign full = count == (SLOT_BITS + 1)'(BANK_OUTPUT_DEPTH);
  assign staging_taken = staging_valid && !full;
  assign incoming_valid = staging_taken || decision_valid;
  assign incoming = staging_valid ? staging_item : decision_item;
  assign send = credits != 0 && (count != 0 || incoming_valid);
  assign direct = send && count == 0;
  assign enqueue = incoming_valid && !direct;
  assign dequeue = send && count != 0;

  // queue slots
  for (genvar i = 0; i < BANK_OUTPUT_DEPTH; i++) begin : g_slot
    logic slot_write;
    logic slot_clock;

    assign slot_write = enqueue && tail == SLOT_BITS'(i);

    sf_clock_gate u_gate (
      .clock(clock),
      .enable(slot_write),
      .test_enable(scan_enable),
      .gated_clock(slot_clock)
    );

    logic [BANK_DEC_WIDTH-1:0] slot;

    always_ff @(posedge slot_clock) begin
      slot <= incoming;
    end

    assign slots[i] = slot;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      count <= count + (SLOT_BITS + 1)'(enqueue) - (SLOT_BITS + 1)'(dequeue);
      head <= head + SLOT_BITS'(dequeue);
      tail <= tail + SLOT_BITS'(enqueue);
    end
  end

  // output register
  logic output_clock;

  sf_clock_gate u_output_gate (
    .clock(clock),
    .enable(send),
    .test_enable(scan_enable),
    .gated_clock(output_clock)
  );

  always_ff @(posedge output_clock) begin
    dec_data <= count != 0 ? slots[head] : incoming;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= send;
    end
  end

endmodule

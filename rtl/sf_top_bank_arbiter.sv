module sf_top_bank_arbiter
  import sf_pkg::*;
(
  input  logic             clock,
  input  logic             reset_n,
  input  logic [PORTS-1:0] head_request,
  input  logic [PORTS-1:0] window_request,
  input  logic             credit_in,
  input  logic [PORTS-1:0] issued,
  output logic [PORTS-1:0] grant
);

  logic [2:0]       credits;
  logic             has_credit;
  logic [PORTS-1:0] candidate;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] masked_first;
  logic [PORTS-1:0] candidate_first;
  logic [PORTS-1:0] after_last;

  // ports whose oldest entry targets this bank go first
  assign has_credit = (credits != 0);
  assign candidate = window_request & (head_request | {PORTS{~|head_request}}) & {PORTS{has_credit}};

  // round robin
  assign masked = candidate & after_last;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      masked_first[p] = masked[p];
      candidate_first[p] = candidate[p];
      for (int q = 0; q < p; q++) begin
        masked_first[p] = masked_first[p] && !masked[q];
        candidate_first[p] = candidate_first[p] && !candidate[q];
      end
    end
  end

  assign grant = masked_first | (candidate_first & {PORTS{~|masked}});

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      after_last <= '0;
    end else if (|issued) begin
      for (int p = 0; p < PORTS; p++) begin
        after_last[p] <= |(issued & PORTS'((1 << p) - 1));
      end
    end
  end

  // input-queue credits
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credits <= '0;
    end else begin
      credits <= credits + 3'(credit_in) - 3'(|issued);
    end
  end

endmodule

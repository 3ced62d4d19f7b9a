module sf_top_snoop_port
  import sf_pkg::*;
(
  input  logic                                      clock,
  input  logic                                      reset_n,
  input  logic                                      enabled,
  input  logic                                      credit_in,
  input  logic [BANKS-1:0]                          request,
  input  logic [BANKS-1:0][BANK_DEC_PORT_LSB-1:0]   head_fields,
  output logic [BANKS-1:0]                          grant,
  output logic                                      snoop_valid,
  output logic [FLIT_WIDTH-1:0]                     snoop_data,
  output logic                                      overflow
);

  logic                          credit_captured;
  logic [3:0]                    credits;
  logic [BANKS-1:0]              candidate;
  logic [BANKS-1:0]              masked;
  logic [BANKS-1:0]              masked_first;
  logic [BANKS-1:0]              candidate_first;
  logic [BANKS-1:0]              after_last;
  logic [BANK_DEC_PORT_LSB-1:0]  fields;
  logic [BANK_BITS-1:0]          bank;
  logic                          sent;
  logic                          is_flush;
  logic [1:0]                    code;
  logic                          owner_named;
  logic [TAG_BITS-1:0]           tag;
  logic [PAGE_WIDTH-1:0]         page;
  logic [FLIT_WIDTH-1:0]         flit;

  // round robin over the banks whose head is for this port
  assign candidate = request & {BANKS{credits != 0}};
  assign masked = candidate & after_last;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      masked_first[b] = masked[b];
      candidate_first[b] = candidate[b];
      for (int c = 0; c < b; c++) begin
        masked_first[b] = masked_first[b] && !masked[c];
        candidate_first[b] = candidate_first[b] && !candidate[c];
      end
    end
  end

  assign grant = masked_first | (candidate_first & {BANKS{~|masked}});
  assign sent = |grant;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      after_last <= '0;
    end else if (sent) begin
      for (int b = 0; b < BANKS; b++) begin
        after_last[b] <= |(grant & BANKS'((1 << b) - 1));
      end
    end
  end

  // decision crossbar
  always_comb begin
    fields = '0;
    bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      fields = fields | (head_fields[b] & {BANK_DEC_PORT_LSB{grant[b]}});
      bank = bank | (BANK_BITS'(b) & {BANK_BITS{grant[b]}});
    end
  end

  // page rebuilt from tag, set and bank
  assign tag = fields[BANK_DEC_TAG_LSB +: TAG_BITS];
  assign page[32:11] = tag;
  assign page[10:0] = {fields[BANK_DEC_SET_LSB +: SET_BITS], bank} ^ tag[10:0] ^ tag[21:11];

  // snoop flit
  assign is_flush = fields[BANK_DEC_KIND_BIT];
  assign code = fields[BANK_DEC_CODE_LSB +: 2];
  assign owner_named = is_flush ? (code == FLUSH_FROM_OWNER) : (code == DECISION_OWNER);

  assign flit[SNP_KIND_BIT] = is_flush;
  assign flit[SNP_CODE_LSB +: 2] = code;
  assign flit[SNP_CORE_LSB +: CORE_WIDTH] = fields[BANK_DEC_CORE_LSB +: CORE_WIDTH];
  assign flit[SNP_OPCODE_LSB +: OPCODE_WIDTH] = fields[BANK_DEC_WRITE_BIT] ? OPCODE_WRITE : OPCODE_READ;
  assign flit[SNP_TXN_LSB +: TXN_WIDTH] = fields[BANK_DEC_TXN_LSB +: TXN_WIDTH];
  assign flit[SNP_OWNER_LSB +: CORE_WIDTH] = fields[BANK_DEC_OWNER_LSB +: CORE_WIDTH] & {CORE_WIDTH{owner_named}};
  assign flit[SNP_PAGE_LSB +: PAGE_WIDTH] = page;
  assign flit[SNP_LINE_LSB +: LINE_WIDTH] = fields[BANK_DEC_LINE_LSB +: LINE_WIDTH] & {LINE_WIDTH{!is_flush}};
  assign flit[SNP_CMP_TAG_LSB +: CMP_TAG_WIDTH] = {bank, fields[BANK_DEC_ENTRY_LSB +: ENTRY_BITS]};
  assign flit[SNP_RESERVED_BIT] = 1'b0;

  // output register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= sent;
    end
  end

  always_ff @(posedge clock) begin
    snoop_data <= flit;
  end

  // snoop credits, counted only once the port has issued its first request credit
  // The count at its limit and the credit pulse are judged here, and the send of the same cycle a
  // cycle later from snoop_valid, so the overflow flag never waits for the arbitration. The count
  // takes the send only as the select of two sums that are ready early.
  logic       at_limit;
  logic       limit_reached;
  logic [3:0] credits_kept;
  logic [3:0] credits_spent;

  assign at_limit = credit_captured && (credits == 4'(SNOOP_CREDIT_MAX));
  assign credits_kept = credits + 4'(credit_captured && !at_limit);
  assign credits_spent = credits - 4'(!credit_captured);
  assign overflow = limit_reached && !snoop_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      credit_captured <= 1'b0;
      credits <= '0;
      limit_reached <= 1'b0;
    end else begin
      credit_captured <= credit_in && enabled;
      credits <= sent ? credits_spent : credits_kept;
      limit_reached <= at_limit;
    end
  end

endmodule

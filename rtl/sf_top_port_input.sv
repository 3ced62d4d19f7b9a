module sf_top_port_input
  import sf_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         enabled,
  input  logic                         flit_valid,
  // bits 79:70 are reserved and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_WIDTH-1:0]        flit_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         request_valid,
  output logic                         reserved_valid,
  output logic [BANKS-1:0]             request_bank,
  output logic [BANK_REQ_PORT_LSB-1:0] request_fields,
  output logic                         completion_valid,
  output logic [CMP_TAG_WIDTH-1:0]     completion_tag
);

  logic [PAGE_WIDTH-1:0]   page;
  logic [OPCODE_WIDTH-1:0] opcode;
  logic [10:0]             index;
  logic                    is_request;
  logic                    is_reserved;
  logic [BANKS-1:0]        bank_decoded;
  logic [BANK_REQ_PORT_LSB-1:0] fields;

  assign page = flit_data[REQ_PAGE_LSB +: PAGE_WIDTH];
  assign opcode = flit_data[REQ_OPCODE_LSB +: OPCODE_WIDTH];

  // opcode decode
  assign is_request = (opcode == OPCODE_READ) || (opcode == OPCODE_WRITE);
  assign is_reserved = (opcode[3:2] != 2'b00) || (opcode[1:0] == 2'b11);

  // page hash
  assign index = page[10:0] ^ page[21:11] ^ page[32:22];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_decoded[b] = (index[2:0] == BANK_BITS'(b));
    end
  end

  // bank request layout
  assign fields[BANK_REQ_TAG_LSB +: TAG_BITS] = page[32:11];
  assign fields[BANK_REQ_SET_LSB +: SET_BITS] = index[10:3];
  assign fields[BANK_REQ_LINE_LSB +: LINE_WIDTH] = flit_data[REQ_LINE_LSB +: LINE_WIDTH];
  assign fields[BANK_REQ_CORE_LSB +: CORE_WIDTH] = flit_data[REQ_CORE_LSB +: CORE_WIDTH];
  assign fields[BANK_REQ_WRITE_BIT] = opcode[1];
  assign fields[BANK_REQ_TXN_LSB +: TXN_WIDTH] = flit_data[REQ_TXN_LSB +: TXN_WIDTH];

  // input register
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      reserved_valid <= 1'b0;
      completion_valid <= 1'b0;
    end else begin
      request_valid <= flit_valid && enabled && is_request;
      reserved_valid <= flit_valid && enabled && is_reserved;
      completion_valid <= flit_valid && enabled && flit_data[REQ_CMP_VALID_BIT];
    end
  end

  // the bank bits are zero unless a request is held, so the window needs no valid bit
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_bank <= '0;
    end else begin
      request_bank <= bank_decoded & {BANKS{flit_valid && enabled && is_request}};
    end
  end

  always_ff @(posedge clock) begin
    request_fields <= fields;
    completion_tag <= flit_data[REQ_CMP_TAG_LSB +: CMP_TAG_WIDTH];
  end

endmodule

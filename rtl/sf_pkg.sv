package sf_pkg;

  // mesh flits
  localparam int FLIT_WIDTH = 80;
  localparam int PAGE_WIDTH = 33;
  localparam int LINE_WIDTH = 6;
  localparam int CORE_WIDTH = 7;
  localparam int OPCODE_WIDTH = 4;
  localparam int TXN_WIDTH = 10;
  localparam int CMP_TAG_WIDTH = 9;

  localparam logic [3:0] OPCODE_NONE = 4'd0;
  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;

  // request flit fields, least significant bit first
  localparam int REQ_PAGE_LSB = 0;
  localparam int REQ_LINE_LSB = 33;
  localparam int REQ_CORE_LSB = 39;
  localparam int REQ_OPCODE_LSB = 46;
  localparam int REQ_TXN_LSB = 50;
  localparam int REQ_CMP_VALID_BIT = 60;
  localparam int REQ_CMP_TAG_LSB = 61;
  localparam int REQ_RESERVED_LSB = 70;

  // snoop flit fields
  localparam int SNP_KIND_BIT = 0;
  localparam int SNP_CODE_LSB = 1;
  localparam int SNP_CORE_LSB = 3;
  localparam int SNP_OPCODE_LSB = 10;
  localparam int SNP_TXN_LSB = 14;
  localparam int SNP_OWNER_LSB = 24;
  localparam int SNP_PAGE_LSB = 31;
  localparam int SNP_LINE_LSB = 64;
  localparam int SNP_CMP_TAG_LSB = 70;
  localparam int SNP_RESERVED_BIT = 79;

  localparam logic SNP_KIND_DECISION = 1'b0;
  localparam logic SNP_KIND_FLUSH = 1'b1;

  localparam logic [1:0] DECISION_SUPPRESS = 2'd0;
  localparam logic [1:0] DECISION_SUPPRESS_SHARED = 2'd1;
  localparam logic [1:0] DECISION_OWNER = 2'd2;
  localparam logic [1:0] DECISION_BROADCAST = 2'd3;

  localparam logic [1:0] FLUSH_FROM_OWNER = 2'd0;
  localparam logic [1:0] FLUSH_FROM_ALL = 2'd1;

  // page hash and filter geometry
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 22;
  localparam int WAYS = 8;
  localparam int PORTS = 4;
  localparam int PORT_BITS = 2;
  localparam int ENTRY_BITS = 6;

  // page state encoding in a filter entry
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_PRIVATE = 2'd1;
  localparam logic [1:0] STATE_READ_SHARED = 2'd2;
  localparam logic [1:0] STATE_SHARED = 2'd3;

  // filter entry: tag, state, owner, parity over bits 30:0
  localparam int ENTRY_WIDTH = 32;
  localparam int ENTRY_TAG_LSB = 0;
  localparam int ENTRY_STATE_LSB = 22;
  localparam int ENTRY_OWNER_LSB = 24;
  localparam int ENTRY_PARITY_BIT = 31;

  // request from the spine to a bank
  localparam int BANK_REQ_TAG_LSB = 0;
  localparam int BANK_REQ_SET_LSB = 22;
  localparam int BANK_REQ_LINE_LSB = 30;
  localparam int BANK_REQ_CORE_LSB = 36;
  localparam int BANK_REQ_WRITE_BIT = 43;
  localparam int BANK_REQ_TXN_LSB = 44;
  localparam int BANK_REQ_PORT_LSB = 54;
  localparam int BANK_REQ_WIDTH = 56;

  // decision or flush from a bank to the spine
  localparam int BANK_DEC_KIND_BIT = 0;
  localparam int BANK_DEC_CODE_LSB = 1;
  localparam int BANK_DEC_CORE_LSB = 3;
  localparam int BANK_DEC_WRITE_BIT = 10;
  localparam int BANK_DEC_TXN_LSB = 11;
  localparam int BANK_DEC_OWNER_LSB = 21;
  localparam int BANK_DEC_TAG_LSB = 28;
  localparam int BANK_DEC_SET_LSB = 50;
  localparam int BANK_DEC_LINE_LSB = 58;
  localparam int BANK_DEC_ENTRY_LSB = 64;
  localparam int BANK_DEC_PORT_LSB = 70;
  localparam int BANK_DEC_WIDTH = 72;

  // bank event pulses, one bit each
  localparam int EVENT_LOOKUP = 0;
  localparam int EVENT_SUPPRESS = 1;
  localparam int EVENT_SUPPRESS_SHARED = 2;
  localparam int EVENT_OWNER = 3;
  localparam int EVENT_BROADCAST = 4;
  localparam int EVENT_FLUSH = 5;
  localparam int EVENT_HOLD = 6;
  localparam int EVENT_PARITY = 7;
  localparam int EVENT_BAD_COMPLETION_LSB = 8;
  localparam int EVENT_INJECTED = 12;
  localparam int EVENTS = 13;
  localparam int COMPLETION_EVENT_DELAY = 2;

  // credits and queues
  localparam int PORT_FIFO_DEPTH = 8;
  localparam int BANK_INPUT_DEPTH = 4;
  localparam int BANK_OUTPUT_DEPTH = 4;
  localparam int SPINE_DECISION_DEPTH = 4;
  localparam int SNOOP_CREDIT_MAX = 15;

  // scan
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 9;

  // register ring
  localparam int RING_WIDTH = 64;
  localparam int RING_DATA_LSB = 0;
  localparam int RING_ADDRESS_LSB = 32;
  localparam int RING_NODE_LSB = 48;
  localparam int RING_WRITE_BIT = 52;
  localparam int RING_RESPONSE_BIT = 53;
  localparam int RING_ERROR_BIT = 54;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_ERROR_STATUS = 16'h0004;
  localparam logic [15:0] REG_ERROR_FIRST = 16'h0008;
  localparam logic [15:0] REG_ERROR_INJECT = 16'h000c;
  localparam logic [15:0] REG_COUNTER_BASE = 16'h0100;
  localparam logic [31:0] ID_VALUE = 32'h5346_0001;

  localparam int COUNTERS = 7;

  localparam int ERROR_PARITY = 0;
  localparam int ERROR_CREDIT_OVERFLOW = 1;
  localparam int ERROR_BAD_COMPLETION = 2;
  localparam int ERROR_RESERVED_OPCODE = 3;

  // RAM clear after reset
  localparam int CLEAR_CYCLES = 256;

endpackage

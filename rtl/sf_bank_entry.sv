module sf_bank_entry
  import sf_pkg::*;
#(
  parameter int PENDING_DEPTH = 40,
  parameter int RECORD_WIDTH = 59
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     scan_enable,
  input  logic [TAG_BITS-1:0]      lookup_tag,
  input  logic [SET_BITS-1:0]      lookup_set,
  input  logic                     allocate,
  input  logic                     allocate_flush,
  input  logic                     write,
  input  logic                     load_wait,
  input  logic [RECORD_WIDTH-1:0]  write_record,
  input  logic [PENDING_DEPTH-1:0] write_wait,
  input  logic                     free,
  input  logic [PENDING_DEPTH-1:0] free_vector,
  input  logic                     stage,
  input  logic                     send,
  output logic                     valid,
  output logic                     flush_match,
  output logic                     request_in_set,
  output logic                     ready,
  output logic                     completable,
  output logic [RECORD_WIDTH-1:0]  record
);

  // the record holds a flush flit's fields at their dec_data positions less one
  localparam int RECORD_TAG_LSB = BANK_DEC_TAG_LSB - 1;
  localparam int RECORD_SET_LSB = BANK_DEC_SET_LSB - 1;

  logic                     flush;
  logic                     staged;
  logic                     sent;
  logic [PENDING_DEPTH-1:0] waiting;

  // The record is written whenever this entry is next in line and B1 or B4
  // offers an item, held or not, so the match and hold stay off the clock
  // gate's enable. A record matters only while the entry is valid.
  logic record_clock;

  sf_clock_gate u_gate (
    .clock(clock),
    .enable(write),
    .test_enable(scan_enable),
    .gated_clock(record_clock)
  );

  always_ff @(posedge record_clock) begin
    record <= write_record;
  end

  // state
  always_ff @(posedge clock) begin
    if (reset) begin
      valid <= 1'b0;
    end else if (allocate) begin
      valid <= 1'b1;
    end else if (free) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (allocate) begin
      flush <= allocate_flush;
      staged <= 1'b0;
      sent <= 1'b0;
    end else begin
      staged <= staged || stage;
      sent <= sent || send;
    end
  end

  // The wait is loaded only for a flush, so the admission hold does not
  // reach the wait bits of every entry.
  always_ff @(posedge clock) begin
    if (load_wait) begin
      waiting <= write_wait & ~free_vector;
    end else begin
      waiting <= waiting & ~free_vector;
    end
  end

  // match
  logic set_equal;
  logic tag_equal;

  assign set_equal = record[RECORD_SET_LSB +: SET_BITS] == lookup_set;
  assign tag_equal = record[RECORD_TAG_LSB +: TAG_BITS] == lookup_tag;
  assign flush_match = valid && flush && set_equal && tag_equal;
  assign request_in_set = valid && !flush && set_equal;

  assign ready = valid && flush && !staged && waiting == '0;
  assign completable = valid && (!flush || sent);

endmodule
